key,figure,unit,limit,verdict,database,commit
core_width_um,235.44,um,200 +-10%,miss,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
core_height_um,147.42,um,125 +-10%,miss,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
core_aspect,1.5971,,1.6 +-0.02,pass,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
start_utilization_pct,52.19,%,52 +-2,pass,build/flow3/results/asap7/msch/base/2_1_floorplan.odb,39b5c4f
utilization_cells_macros_pct,54.9,%,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
utilisation_pct,55.14,%,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
hold_buffer_area_pct,2.671,%,<= 10,pass,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
hold_buffer_count,5096,cells,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
delay_cell_count,0,cells,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
slvt_cells_pct,9.696,%,<= 32,pass,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
slvt_area_pct,8.93,%,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
logic_cells,101944,cells,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_skew_mclk_ps,66.6,ps,<= 80,pass,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_insertion_mclk_ps,405.94,ps,<= 350,miss,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_sinks_mclk,6247,pins,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_skew_fclk_ps,89.09,ps,<= 80,miss,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_insertion_fclk_ps,436.42,ps,<= 350,miss,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_sinks_fclk,8803,pins,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_skew_rclk_ps,37.73,ps,<= 80,pass,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_insertion_rclk_ps,377.08,ps,<= 350,miss,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_sinks_rclk,405,pins,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_skew_tclk_ps,143.44,ps,<= 80,miss,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_insertion_tclk_ps,467.73,ps,<= 350,miss,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
clock_sinks_tclk,15455,pins,,recorded,build/flow3/results/asap7/msch/base/4_cts.odb,39b5c4f
