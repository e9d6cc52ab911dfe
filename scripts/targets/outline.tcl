# Outline and utilization of one database

source [file join [file dirname [info script]] read_design.tcl]

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {name box} [list core $core die $die] {
  set width [ord::dbu_to_microns [$box dx]]
  set height [ord::dbu_to_microns [$box dy]]
  figure ${name}_width_um [format %.3f $width] um
  figure ${name}_height_um [format %.3f $height] um
  figure ${name}_area_um2 [format %.1f [expr {$width * $height}]] um2
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  error "no core area in $design"
}

# areas by kind
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_um2 $master]}]
  } elseif {![physical_only $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
figure cell_area_um2 [format %.1f $cell_area] um2
figure tap_area_um2 [format %.1f $tap_area] um2
figure macro_area_um2 [format %.1f $macro_area] um2

# cells and macros over the core, and sign-off's utilisation_pct, which counts the taps as well
figure utilization_cells_macros_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] %
figure utilisation_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] %
