# Static IR estimate on the placed database at SS: 3 mW in each macro, the cells' power from the SDC's clocks with
# the tool's default activity, and bumps 50 um apart for each net with 16 um pads, as flow/bumps.tcl gives to
# sign-off. Sign-off repeats this on the routed layout with the workload's activity.

set kit $::env(FLOW_HOME)/platforms/asap7
read_db $::env(MSCH_ODB)
source flow/slow_libraries.tcl
read_sdc constraints/msch_func.sdc
source $kit/setRC.tcl

# The platform gives M8 and M9 no resistance; sign-off takes 0.401 ohm a square, so 10 ohm/um at 0.04 um.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.5e-1
estimate_parasitics -placement

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power

set_pdnsim_source_settings -bump_dx 25 -bump_dy 50 -bump_size 16 -bump_interval 2
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS
}
