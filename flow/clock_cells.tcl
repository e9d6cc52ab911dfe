# Clock muxes and root gates: one cluster at the core centre, placed after the taps and fixed, so that each tree
# is built from the centre and tclk reaches the three muxes with the same delay. The cells stand four sites apart,
# so that the resizer can still upsize one without an overlap; a dont_touch on them would stop the resizer from
# buffering their input nets at all (RSZ-3006).

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# muxes first, then the gates by name
set cluster {}
foreach domain {mclk fclk rclk} {
  foreach part {u_mux u_select_inv} {
    set inst [$block findInst "u_${domain}_mux.$part"]
    if {$inst eq "NULL"} {
      error "clock_cells: no u_${domain}_mux.$part"
    }
    lappend cluster $inst
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list [$inst getName] $inst]
  }
}
if {[llength $gates] == 0} {
  error "clock_cells: no clock gates"
}
foreach entry [lsort -index 0 $gates] {
  lappend cluster [lindex $entry 1]
}

# rows that hold the cluster: the nearest to the centre first, alternating above and below
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
}
set rows [lsort -integer -index 0 $rows]

# occupied spans of a row, from the taps and anything else already placed
proc row_spans {block row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set inst_box [$inst getBBox]
    if {[$inst_box yMax] <= [$box yMin] || [$inst_box yMin] >= [$box yMax]} continue
    lappend spans [list [$inst_box xMin] [$inst_box xMax]]
  }
  return [lsort -integer -index 0 $spans]
}

# Fill each row from the centre eastward, four sites apart and clear of the taps, taking at most eight cells a row.
set site_width [[[lindex [lindex $rows 0] 1] getSite] getWidth]
set placed 0
foreach entry $rows {
  if {$placed == [llength $cluster]} break
  set row [lindex $entry 1]
  set origin_x [[$row getBBox] xMin]
  set spans [row_spans $block $row]
  set x [expr {$origin_x + (($centre_x - 8 * 8 * $site_width - $origin_x) / $site_width) * $site_width}]
  set in_row 0
  while {$placed < [llength $cluster] && $in_row < 8} {
    set inst [lindex $cluster $placed]
    set width [[$inst getMaster] getWidth]
    foreach span $spans {
      lassign $span span_x0 span_x1
      if {$x < $span_x1 && $x + $width > $span_x0} {
        set x [expr {$origin_x + (($span_x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend spans [list $x [expr {$x + $width}]]
    set spans [lsort -integer -index 0 $spans]
    set x [expr {$x + $width + 4 * $site_width}]
    incr placed
    incr in_row
  }
}

utl::info FLW 903 [format "clock_cells: %d muxes and gates at the core centre (%.2f, %.2f)" $placed \
  [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
