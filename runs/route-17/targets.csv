key,figure,unit,limit,verdict,database,commit
core_width_um,235.44,um,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
core_height_um,147.42,um,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
core_aspect,1.5971,,1.6 +-0.02,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
start_utilization_pct,53.16,%,52 +-2,pass,build/flow/results/asap7/msch/base/2_1_floorplan.odb,b204a58
utilization_cells_macros_pct,57.8,%,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
utilisation_pct,58.04,%,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
goal_die_area_um2,36381.2,um2,<= 36400,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
goal_core_aspect,1.5971,,>= 1.58 <= 1.62,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
hold_buffer_area_pct,6.161,%,<= 10,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
hold_buffer_count,12602,cells,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
delay_cell_count,0,cells,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
slvt_cells_pct,12.052,%,<= 32,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
slvt_area_pct,11.51,%,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
logic_cells,113370,cells,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_skew_mclk_ps,62.87,ps,<= 80,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_insertion_mclk_ps,476.91,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_sinks_mclk,6277,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_skew_fclk_ps,42.5,ps,<= 80,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_insertion_fclk_ps,469,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_sinks_fclk,8807,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_skew_rclk_ps,6.13,ps,<= 80,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_insertion_rclk_ps,435.14,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_sinks_rclk,406,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_skew_tclk_ps,62.87,ps,<= 80,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_insertion_tclk_ps,517.75,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,b204a58
clock_sinks_tclk,15490,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_clock_slew_max_ps,79.5,ps,<= 320.0,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_full_annotated_pct,100.00,%,>= 95.0,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_full_leakage_mw,1.8700,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_full_clock_mw,13.0972,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_full_logic_mw,14.6154,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_full_stdcell_mw,29.5826,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_full_macro_mw,55.4161,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_idle_annotated_pct,100.00,%,>= 95.0,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_idle_leakage_mw,2.5098,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_idle_clock_mw,1.1201,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_idle_logic_mw,0.5016,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_idle_stdcell_mw,4.1316,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
power_idle_macro_mw,2.7139,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,b204a58
idle_power_pct,13.97,%,<= 15.0,pass,build/flow/results/asap7/msch/base/6_final.odb,b204a58
