key,figure,unit,limit,verdict,database,commit
core_width_um,235.44,um,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
core_height_um,147.42,um,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
core_aspect,1.5971,,1.6 +-0.02,pass,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
start_utilization_pct,52.19,%,52 +-2,pass,build/flow10/results/asap7/msch/base/2_1_floorplan.odb,7bd6283-dirty
utilization_cells_macros_pct,56.74,%,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
utilisation_pct,56.98,%,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
goal_die_area_um2,36381.2,um2,<= 36400,pass,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
goal_core_aspect,1.5971,,>= 1.58 <= 1.62,pass,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
hold_buffer_area_pct,5.32,%,<= 10,pass,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
hold_buffer_count,10614,cells,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
delay_cell_count,0,cells,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
slvt_cells_pct,11.082,%,<= 32,pass,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
slvt_area_pct,10.55,%,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
logic_cells,109081,cells,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_skew_mclk_ps,62.17,ps,<= 80,pass,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_insertion_mclk_ps,487.32,ps,<= 350,miss,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_sinks_mclk,6247,pins,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_skew_fclk_ps,51.43,ps,<= 80,pass,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_insertion_fclk_ps,479.39,ps,<= 350,miss,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_sinks_fclk,8803,pins,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_skew_rclk_ps,18.34,ps,<= 80,pass,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_insertion_rclk_ps,455.9,ps,<= 350,miss,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_sinks_rclk,405,pins,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_skew_tclk_ps,62.17,ps,<= 80,pass,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_insertion_tclk_ps,525.66,ps,<= 350,miss,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
clock_sinks_tclk,15455,pins,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,7bd6283-dirty
