# Leaf clusters for the small gated trees
#
# The tree builder clusters sinks only on nets with more than 200 of them. Below that its H-tree splits the sinks by
# count, not by place, so a far sink hangs on a distant leaf: in route-05 two registers of u_regs.mclk_config, 138 um
# east of the rest, shared a BUFx8 leaf with seven western ones and saw 347 ps of slew at SS. Each such net behind a
# clock gate gets its leaf clusters here instead: at most 16 sinks within 40 um, each group behind a buffer at its
# centre, which the tree builder then balances like any other sink.

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set cluster_sinks 16
set cluster_span [ord::microns_to_dbu 40]
set gate_far [ord::microns_to_dbu 60]
set moved 0

proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]}
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clusters 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [clock_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} continue

  # A gate far from its registers moves from the centre cluster to their middle, and the trunk brings the clock to
  # it. u_regs's snapshot gate drove 84 um of wire to registers at the west edge, and its branch came out 100 ps
  # later than the rest of rclk on route-05's placement. On route-06's placement the reorder buffers' write-clock
  # gates, with over 300 registers each, still drove 134 to 140 um to their first buffer and set the latest branch;
  # moving every gate whose registers' middle lies more than 60 um away took the common latency target from 474.4 to
  # 443.0 ps (runs/cts-04, trial f1). A gate of a hundred registers or more moves from 40 um.
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $sinks]}]
  set middle_y [expr {$sum_y / [llength $sinks]}]
  set gate_x [[$gate getBBox] xMin]
  set gate_y [[$gate getBBox] yMin]
  set distance [expr {abs($middle_x - $gate_x) + abs($middle_y - $gate_y)}]
  if {$distance > $gate_far || ([llength $sinks] >= 100 && $distance > $cluster_span)} {
    $gate setPlacementStatus PLACED
    $gate setLocation $middle_x $middle_y
    incr moved
  }
  # the tree builder clusters nets of 200 sinks and more itself
  if {[llength $sinks] >= 200} continue

  # Each group starts at the sink farthest from the centre of those left and takes its nearest neighbours.
  set left $sinks
  set groups {}
  while {[llength $left]} {
    set sum_x 0
    set sum_y 0
    foreach iterm $left {
      lassign [centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $left]}]
    set mean_y [expr {$sum_y / [llength $left]}]
    set seed ""
    set seed_distance -1
    foreach iterm $left {
      lassign [centre $iterm] x y
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$distance > $seed_distance} {
        set seed $iterm
        set seed_distance $distance
      }
    }
    lassign [centre $seed] seed_x seed_y
    set by_distance {}
    foreach iterm $left {
      lassign [centre $iterm] x y
      lappend by_distance [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $iterm]
    }
    set group {}
    foreach pair [lsort -integer -index 0 $by_distance] {
      if {[llength $group] == $cluster_sinks || [lindex $pair 0] > $cluster_span} break
      lappend group [lindex $pair 1]
    }
    lappend groups $group
    set left [lmap iterm $left {expr {$iterm in $group ? [continue] : $iterm}}]
  }

  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name clkcluster_[incr clusters]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 912 "clock_clusters: [$gated getName]: [llength $sinks] sinks in [llength $groups] clusters"
}
utl::info FLW 918 "clock_clusters: $moved clock gates moved to their registers"
global_connect
detailed_placement
