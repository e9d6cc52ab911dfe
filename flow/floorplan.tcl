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

# Core of 1.6:1 at the target utilization, long edges north and south. The height is a whole number of row
# pairs, so that the M1/M2 rails end on the same net at top and bottom, and the width a whole number of 20 sites.
set utilization $::env(MSCH_UTILIZATION)
set aspect $::env(MSCH_ASPECT)
set margin $::env(MSCH_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_pair 0.54
set site_step 1.08
set core_height [expr {round(sqrt($core_area / $aspect) / $row_pair) * $row_pair}]
set core_width [expr {round($core_height * $aspect / $site_step) * $site_step}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 902 [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
