key,figure,unit,limit,verdict,database,commit
core_width_um,235.44,um,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
core_height_um,147.42,um,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
core_aspect,1.5971,,1.6 +-0.02,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
start_utilization_pct,53.11,%,52 +-2,pass,build/flow/results/asap7/msch/base/2_1_floorplan.odb,5a5fc82-dirty
utilization_cells_macros_pct,57.39,%,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
utilisation_pct,57.63,%,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
goal_die_area_um2,36381.2,um2,<= 36400,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
goal_core_aspect,1.5971,,>= 1.58 <= 1.62,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
hold_buffer_area_pct,5.179,%,<= 10,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
hold_buffer_count,10493,cells,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
delay_cell_count,0,cells,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
slvt_cells_pct,12.549,%,<= 32,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
slvt_area_pct,11.91,%,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
logic_cells,111605,cells,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_skew_mclk_ps,90.42,ps,<= 80,miss,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_insertion_mclk_ps,518.59,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_sinks_mclk,6277,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_skew_fclk_ps,76.08,ps,<= 80,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_insertion_fclk_ps,504.45,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_sinks_fclk,8807,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_skew_rclk_ps,11.12,ps,<= 80,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_insertion_rclk_ps,476.42,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_sinks_rclk,406,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_skew_tclk_ps,90.42,ps,<= 80,miss,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_insertion_tclk_ps,556.08,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
clock_sinks_tclk,15490,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_clock_slew_max_ps,79.9,ps,<= 320.0,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_full_annotated_pct,100.00,%,>= 95.0,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_full_leakage_mw,1.9079,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_full_clock_mw,12.6817,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_full_logic_mw,14.6996,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_full_stdcell_mw,29.2891,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_full_macro_mw,52.9076,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_idle_annotated_pct,100.00,%,>= 95.0,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_idle_leakage_mw,2.5486,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_idle_clock_mw,1.1006,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_idle_logic_mw,0.4997,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_idle_stdcell_mw,4.1489,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
power_idle_macro_mw,2.7139,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
idle_power_pct,14.17,%,<= 15.0,pass,build/flow/results/asap7/msch/base/6_final.odb,5a5fc82-dirty
