key,figure,unit,limit,verdict,database,commit
core_width_um,235.44,um,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
core_height_um,147.42,um,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
core_aspect,1.5971,,1.6 +-0.02,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
start_utilization_pct,52.19,%,52 +-2,pass,build/flow10/results/asap7/msch/base/2_1_floorplan.odb,8a32300
utilization_cells_macros_pct,56.81,%,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
utilisation_pct,57.05,%,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
goal_die_area_um2,36381.2,um2,<= 36400,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
goal_core_aspect,1.5971,,>= 1.58 <= 1.62,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
hold_buffer_area_pct,5.469,%,<= 10,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
hold_buffer_count,10931,cells,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
delay_cell_count,0,cells,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
slvt_cells_pct,11.148,%,<= 32,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
slvt_area_pct,10.62,%,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
logic_cells,109404,cells,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_skew_mclk_ps,54.49,ps,<= 80,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_insertion_mclk_ps,479.61,ps,<= 350,miss,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_sinks_mclk,6247,pins,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_skew_fclk_ps,51.31,ps,<= 80,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_insertion_fclk_ps,479.38,ps,<= 350,miss,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_sinks_fclk,8803,pins,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_skew_rclk_ps,18.34,ps,<= 80,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_insertion_rclk_ps,455.8,ps,<= 350,miss,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_sinks_rclk,405,pins,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_skew_tclk_ps,58.82,ps,<= 80,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_insertion_tclk_ps,522.44,ps,<= 350,miss,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
clock_sinks_tclk,15455,pins,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_clock_slew_max_ps,79.7,ps,<= 320.0,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_full_annotated_pct,100.00,%,>= 95.0,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_full_leakage_mw,1.8034,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_full_clock_mw,13.1503,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_full_logic_mw,14.5476,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_full_stdcell_mw,29.5013,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_full_macro_mw,57.6833,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_idle_annotated_pct,100.00,%,>= 95.0,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_idle_leakage_mw,2.4304,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_idle_clock_mw,1.0752,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_idle_logic_mw,0.4776,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_idle_stdcell_mw,3.9832,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
power_idle_macro_mw,2.7139,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
idle_power_pct,13.50,%,<= 15.0,pass,build/flow10/results/asap7/msch/base/6_final.odb,8a32300
