# msch functional mode (ps, fF)

# clocks
create_clock -name mclk -period 1111 [get_ports mclk]
create_clock -name fclk -period 1250 [get_ports fclk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 35 [get_clocks {mclk fclk}]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks {mclk fclk rclk}]

# test controls low: functional clocks through the clock muxes
set_case_analysis 0 [get_ports test_mode]
# test controls low: capture path of the scan flops, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# test controls low: scan inputs held low in functional operation
set_case_analysis 0 [get_ports scan_in*]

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

# initiator ports, north edge, fclk
set fabric [at_mean_arrival fclk]
set initiator_inputs [get_ports -filter "direction == input" {dec_* dsp_* gpu_* cpu_*}]
set initiator_outputs [get_ports -filter "direction == output" {dec_* dsp_* gpu_* cpu_*}]
set_input_delay {*}$fabric -max 560 $initiator_inputs
set_input_delay {*}$fabric -min 30 $initiator_inputs
set_output_delay {*}$fabric -max 560 $initiator_outputs
set_output_delay {*}$fabric -min 0 $initiator_outputs

# back-end port, south edge, mclk
set memory [at_mean_arrival mclk]
set backend_inputs [get_ports -filter "direction == input" be_*]
set backend_outputs [get_ports -filter "direction == output" be_*]
set_input_delay {*}$memory -max 440 $backend_inputs
set_input_delay {*}$memory -min 25 $backend_inputs
set_output_delay {*}$memory -max 440 $backend_outputs
set_output_delay {*}$memory -min 0 $backend_outputs

# register port, west edge, rclk
set register [at_mean_arrival rclk]
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan outputs, west edge: gated low by scan_en in functional operation
set_output_delay {*}$register -max 5000 [get_ports scan_out*]
set_output_delay {*}$register -min 0 [get_ports scan_out*]

# Each reset asserts asynchronously and is released by a synchronizer in every domain it reaches. Bound the
# path to the fastest clock period and drop the removal check, which the synchronizer makes irrelevant.
set resets [get_ports {mclk_rst_n fclk_rst_n rclk_rst_n}]
# resets: bounded by the mclk period
set_max_delay 1111 -ignore_clock_latency -from $resets
# resets: removal covered by the synchronizers
set_false_path -hold -from $resets

# Crossings. The three clocks are asynchronous, and every crossing passes a two-flop synchronizer, a Gray
# pointer or the register-copy handshake. Each is bounded by the faster period and has no hold check.
# mclk to fclk: reorder-buffer retire pointer, drain and peer-run flags
set_max_delay 1111 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks fclk]
# mclk to fclk: synchronized, no hold relation
set_false_path -hold -from [get_clocks mclk] -to [get_clocks fclk]
# fclk to mclk: command FIFO Gray pointers and words, write-buffer slots, peer-run flags
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks mclk]
# fclk to mclk: synchronized, no hold relation
set_false_path -hold -from [get_clocks fclk] -to [get_clocks mclk]
# rclk to mclk: register copy and its request toggle
set_max_delay 1111 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks mclk]
# rclk to mclk: synchronized, no hold relation
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]
# mclk to rclk: register-copy acknowledge
set_max_delay 1111 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks rclk]
# mclk to rclk: synchronized, no hold relation
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]
# rclk to fclk: register copy and its request toggle
set_max_delay 1250 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks fclk]
# rclk to fclk: synchronized, no hold relation
set_false_path -hold -from [get_clocks rclk] -to [get_clocks fclk]
# fclk to rclk: register-copy acknowledge
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks rclk]
# fclk to rclk: synchronized, no hold relation
set_false_path -hold -from [get_clocks fclk] -to [get_clocks rclk]
