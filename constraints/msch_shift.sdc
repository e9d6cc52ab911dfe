# msch scan shift mode (ps, fF)

# tester clock, reaching every flop through the three clock muxes
create_clock -name tclk -period 10000 [get_ports tclk]
set_clock_uncertainty -setup 35 [get_clocks tclk]
set_clock_uncertainty -hold 10 [get_clocks tclk]

# test mode: tclk through every clock mux
set_case_analysis 1 [get_ports test_mode]
# shift: scan flops take SI, clock gates open
set_case_analysis 1 [get_ports scan_en]
# resets are held high while scan_en is high
set_case_analysis 1 [get_ports {mclk_rst_n fclk_rst_n rclk_rst_n}]
# functional clocks are held low by the tester, the muxes pass tclk
set_case_analysis 0 [get_ports {mclk fclk rclk}]

# drivers and loads
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# register files: typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl

# scan chains, west edge, tclk: the tester drives scan_in and strobes scan_out half a period from the edge
set tester [at_mean_arrival tclk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$tester -max 5000 $scan_inputs
set_input_delay {*}$tester -min 0 $scan_inputs
set_output_delay {*}$tester -max 5000 $scan_outputs
set_output_delay {*}$tester -min 0 $scan_outputs

# every other port is driven and strobed by the tester on tclk in the same way
set held {mclk fclk rclk tclk test_mode scan_en mclk_rst_n fclk_rst_n rclk_rst_n}
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $held && ![string match scan_in* [get_name $port]]} {
    lappend tester_inputs $port
  }
}
set tester_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend tester_outputs $port
  }
}
set_input_delay {*}$tester -max 5000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 5000 $tester_outputs
set_output_delay {*}$tester -min 0 $tester_outputs
