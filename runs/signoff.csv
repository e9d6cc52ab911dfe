name,figure,value
msch,bench_full_load_end_ns,6170
msch,bench_full_load_start_ns,2834
msch,bench_hit_phase_start_ns,451
msch,bench_hit_read_cycles_per_100_bursts,200
msch,bench_idle_end_ns,15002
msch,bench_idle_hit_latency_cycles,3
msch,bench_idle_hit_port_latency_cycles,7
msch,bench_idle_start_ns,6973
msch,cell_area_um2,14911.5
msch,core_area_um2,34708.6
msch,core_aspect,1.59707
msch,die_area_um2,36381.2
msch,excepted_endpoints,4038
msch,exceptions,21
msch,hold_slack_ns,0.005043
msch,max_delays_ns,2.361
msch,period_ns,1.111
msch,power_mw,102.009
msch,setup_slack_ns,0.005514
msch,synth_cells,96121
msch,timed_endpoints,67944
msch,wire_length_um,1.01724e+06
