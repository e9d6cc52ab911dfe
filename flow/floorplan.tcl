# Floorplan: scan flops first, then the outline from the synthesized area

source $::env(MSCH_ROOT)/flow/scan_swap.tcl
source $::env(MSCH_ROOT)/flow/scan_enable_tree.tcl

# cell and macro area of the scan netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen: pins, macros, the grid and the bumps are placed against it, and the die is at the locked
# limit. The 52% rule that sized it (1.6:1, long edges north and south, height in row pairs, width in 20 sites) is
# computed again for the record. The floorplan stops when the netlist would fill the frozen core beyond the target
# and the 2-point tolerance that the floorplan check and the targets script hold it to.
set core_width $::env(MSCH_CORE_WIDTH)
set core_height $::env(MSCH_CORE_HEIGHT)
set margin $::env(MSCH_CORE_MARGIN)
set utilization $::env(MSCH_UTILIZATION)
set aspect $::env(MSCH_ASPECT)
set row_pair 0.54
set site_step 1.08
set needed_area [expr {($cell_area + $macro_area) / $utilization}]
set needed_height [expr {round(sqrt($needed_area / $aspect) / $row_pair) * $row_pair}]
set needed_width [expr {round($needed_height * $aspect / $site_step) * $site_step}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 902 [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $start_utilization]
utl::info FLW 904 [format "floorplan: %.0f%% utilization needs a core of %.3f x %.3f um" \
  [expr {100 * $utilization}] $needed_width $needed_height]
set utilization_tolerance 2.0
if {$start_utilization > 100 * $utilization + $utilization_tolerance} {
  utl::error FLW 908 [format "floorplan: the netlist fills %.1f%% of the frozen core of %.3f x %.3f um, over %.0f%% + %.0f" \
    $start_utilization $core_width $core_height [expr {100 * $utilization}] $utilization_tolerance]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
