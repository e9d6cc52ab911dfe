# Timing repair on the global route, run through ORFS's run target. The placement estimate hides the long wires
# that the router puts on M2 and M3: on cts-03's tree setup read 0.9 ps after repair, and -182 ps on its global
# route (route-02), so the repair is done again with the router's parasitics before detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_route.odb 5_1_grt_route.sdc
# The constraints as written on the balanced tree, with its port budgets. Reading the flow's constraints again
# over them stops OpenSTA (ORD-2018 in flow6): every functional port has two input delays with reference pins.
set_propagated_clock [all_clocks]
source $::env(MSCH_ROOT)/flow/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# slew and capacitance, with margins: the global route's parasitics read low, and route-04 had 194 pins over the
# slew limit at SS after detailed routing where this repair had left none
repair_design -slew_margin 10 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# setup, bounded, then hold at both corners. Hold is repaired to 10 ps over the flow's margin: repaired to 0 on
# this route, route-04 missed hold at FF after detailed routing on 2,223 scan inputs in shift (TNS -16.08 ns, 7 ps
# each on average) and on 225 endpoints in func, where the extracted parasitics differ from the global route's.
set grt_hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 10}]
# Setup is repaired with a margin of 7 ps, the gap that remained on route-05's worst P2 path between the corrected
# global-route estimate (-43.0 ps) and the extracted parasitics (-50.7 ps), runs/route-05/estimate-gap.rst.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 7 -repair_tns $::env(MSCH_TNS_END_PERCENT) \
  -max_iterations $::env(MSCH_GRT_REPAIR_ITERATIONS) -verbose
# The hold repair is bounded by the buffers it may place, 2% of the instances (about 2,200), in
# flow/hold_chains.tcl. On flow7's global route it brought TNS from -15.1 ns to -0.17 ns in 3,500 iterations and then
# held WNS at -14.5 ps on scan inputs for 1,800 more while it placed 1,300 buffers; on flow9's it reached -19.8 ps
# and TNS -95 ps with 2,197 buffers and placed 1,800 more in the next 2,300 iterations with no gain. What it leaves
# gets chains of its own.
source $::env(MSCH_ROOT)/flow/hold_chains.tcl
hold_repair_bounded $grt_hold_margin 2
estimate_parasitics -global_routing
hold_chains $grt_hold_margin grt_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
check_placement -verbose

# the router's parasitics, also written for the clock-tree targets
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
report_tns
report_wns
report_worst_slack -min

# supply pins of the new cells
global_connect

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
