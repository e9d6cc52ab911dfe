key,figure,unit,limit,verdict,database,commit
core_width_um,238.68,um,200 +-10%,miss,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
core_height_um,149.04,um,125 +-10%,miss,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
core_aspect,1.6014,,1.6 +-0.02,pass,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
start_utilization_pct,51.94,%,52 +-2,pass,build/flow/results/asap7/msch/base/2_1_floorplan.odb,f673be6-dirty
utilization_cells_macros_pct,56.5,%,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
utilisation_pct,56.84,%,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
hold_buffer_area_pct,3.218,%,<= 10,pass,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
hold_buffer_count,6600,cells,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
delay_cell_count,0,cells,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
slvt_cells_pct,15.18,%,<= 32,pass,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
slvt_area_pct,12.23,%,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
logic_cells,112252,cells,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_skew_mclk_ps,185.06,ps,<= 80,miss,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_insertion_mclk_ps,613.07,ps,<= 350,miss,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_sinks_mclk,6250,pins,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_skew_fclk_ps,112.36,ps,<= 80,miss,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_insertion_fclk_ps,559.39,ps,<= 350,miss,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_sinks_fclk,8843,pins,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_skew_rclk_ps,14.83,ps,<= 80,pass,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_insertion_rclk_ps,511.64,ps,<= 350,miss,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_sinks_rclk,403,pins,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_skew_tclk_ps,185.06,ps,<= 80,miss,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_insertion_tclk_ps,643.45,ps,<= 350,miss,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
clock_sinks_tclk,15496,pins,,recorded,build/flow/results/asap7/msch/base/4_cts.odb,f673be6-dirty
