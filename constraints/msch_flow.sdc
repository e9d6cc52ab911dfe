# msch implementation constraints: functional mode with the tester clock and the test controls left free, so
# that placement, repair and the clock tree see the functional and the shift paths in one session.

source $::env(MSCH_ROOT)/constraints/msch_func.sdc

# flow only: test controls free
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]

# tester clock
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 35 [get_clocks tclk]
set_clock_uncertainty -hold 10 [get_clocks tclk]

# Each clock mux passes tclk or its functional clock, never both, so tclk is exclusive with the three
# functional clocks behind the muxes.
set_clock_groups -logically_exclusive -group [get_clocks tclk] -group [get_clocks {mclk fclk rclk}]

# scan enable and scan ports, west edge, tclk
set tester [at_mean_arrival tclk]
set_input_delay {*}$tester -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$tester -min 0 [get_ports {scan_en scan_in*}]
# the functional constraints' scan_out delay against rclk is replaced by the tester's
unset_output_delay [get_ports scan_out*]
set_output_delay {*}$tester -max 5000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# The scan_out gate passes the chain only while scan_en is high. scan_en is held by case analysis in both sign-off
# modes, so its path through the gate to scan_out exists only here, where both port delays take half of tclk.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# In shift every other port is driven and strobed by the tester on tclk, half a period on each side, as the shift
# mode's constraints give them. Here the functional constraints time those ports against their own clocks, so the
# tester's delays are added beside them. Without them the flow never repaired the ports' hold paths into the tclk
# trees, and route-05 missed hold at FF in shift on 922 D inputs behind functional input ports (-26.3 ps).
set tester_free {^(mclk|fclk|rclk|tclk|test_mode|scan_en|mclk_rst_n|fclk_rst_n|rclk_rst_n|scan_in.*|scan_out.*)$}
set tester_inputs {}
foreach port [all_inputs] {
  if {![regexp $tester_free [get_name $port]]} { lappend tester_inputs $port }
}
set tester_outputs {}
foreach port [all_outputs] {
  if {![regexp $tester_free [get_name $port]]} { lappend tester_outputs $port }
}
set_input_delay {*}$tester -max 5000 -add_delay $tester_inputs
set_input_delay {*}$tester -min 0 -add_delay $tester_inputs
set_output_delay {*}$tester -max 5000 -add_delay $tester_outputs
set_output_delay {*}$tester -min 0 -add_delay $tester_outputs
