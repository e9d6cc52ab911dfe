name,figure,value
msch,bench_full_load_end_ns,6120
msch,bench_full_load_start_ns,2784
msch,bench_hit_phase_start_ns,436
msch,bench_hit_read_cycles_per_100_bursts,200
msch,bench_idle_end_ns,14888
msch,bench_idle_hit_latency_cycles,3
msch,bench_idle_hit_port_latency_cycles,8
msch,bench_idle_start_ns,6860
msch,cell_area_um2,14569.5
msch,core_area_um2,34708.6
msch,core_aspect,1.59707
msch,die_area_um2,36381.2
msch,excepted_endpoints,4032
msch,exceptions,21
msch,hold_slack_ns,0.005187
msch,max_delays_ns,2.361
msch,period_ns,1.111
msch,power_mw,100.103
msch,setup_slack_ns,0.015802
msch,synth_cells,92927
msch,timed_endpoints,67806
msch,wire_length_um,979446
