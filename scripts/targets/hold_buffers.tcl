# Cells added by hold repair, against the standard-cell area

source [file join [file dirname [info script]] read_design.tcl]

# The resizer names every buffer that repair_timing -hold inserts hold<N>, whatever cell it chooses, and the ECO
# stage and the repair on the global route name their own hold chains eco_hold_<N> and grt_hold_<N>
# (flow/hold_chains.tcl). Delay cells (HB1xp67 to HB4xp67) count as well,
# under any name: the flow keeps them out of synthesis and repair, so only a hold fix places them.
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
set delay_cells 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  set by_name [regexp {^(hold|grt_hold_|eco_hold_)[0-9]+$} [$inst getName]]
  set delay [regexp {^HB[0-9]+xp67_} [$master getName]]
  if {$by_name} {
    incr hold_buffers
  }
  if {$delay} {
    incr delay_cells
  }
  if {$by_name || $delay} {
    set hold_area [expr {$hold_area + $area}]
    dict incr masters [$master getName]
  }
}
if {$cell_area <= 0} {
  error "no standard cells in $design"
}

dict for {name count} $masters {
  note [format "hold cells: %6d %s" $count $name]
}
figure hold_buffer_count $hold_buffers cells
figure delay_cell_count $delay_cells cells
figure hold_cell_area_um2 [format %.2f $hold_area] um2
figure cell_area_um2 [format %.2f $cell_area] um2
figure hold_buffer_area_pct [format %.3f [expr {100.0 * $hold_area / $cell_area}]] %
