# Placed figures from one database: area and utilization, Vt mix, worst slack per clock at SS in one mode
# (MSCH_MODE func or shift), and with MSCH_GLOBAL_ROUTE=1 the global-route overflow.

set kit $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MSCH_MODE)
read_db $::env(MSCH_ODB)

source flow/slow_libraries.tcl
read_sdc constraints/msch_$mode.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

puts "msch placed ($mode): [file tail $::env(MSCH_ODB)]"
puts [format "core %.2f x %.2f um, %.0f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts [format "cells %d, %.1f um2; taps %.1f um2; macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts [format "utilization %.1f%% (cells, taps, macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "SLVT %.1f%% of cells" [expr {100.0 * $slvt / max($cells, 1)}]]

# worst slack per clock, setup and hold, at SS
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  foreach side {max min} {
    set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
    if {[llength $paths]} {
      set slack [format "%.1f ps" [get_property [lindex $paths 0] slack]]
    } else {
      set slack "no path"
    }
    puts [format "%-5s %-5s worst slack %s" $clock [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
report_tns
report_wns
check_setup -verbose

# global-route estimate with the flow's layers and adjustment
if {[info exists ::env(MSCH_GLOBAL_ROUTE)] && $::env(MSCH_GLOBAL_ROUTE)} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion -verbose
}
