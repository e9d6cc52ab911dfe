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
