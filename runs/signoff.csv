name,figure,value
msch,bench_full_load_end_ns,6120
msch,bench_full_load_start_ns,2784
msch,bench_hit_phase_start_ns,436
msch,bench_hit_read_cycles_per_100_bursts,200
msch,bench_idle_end_ns,14888
msch,bench_idle_hit_latency_cycles,3
msch,bench_idle_hit_port_latency_cycles,8
msch,bench_idle_start_ns,6860
msch,cell_area_um2,14482
msch,core_area_um2,34995.5
msch,die_area_um2,36675.1
msch,synth_cells,94234
msch,wire_length_um,0
