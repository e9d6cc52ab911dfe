key,figure,unit,limit,verdict,database,commit
core_width_um,235.44,um,200 +-10%,miss,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
core_height_um,147.42,um,125 +-10%,miss,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
core_aspect,1.5971,,1.6 +-0.02,pass,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
start_utilization_pct,52.19,%,52 +-2,pass,build/flow/results/asap7/msch/base/2_1_floorplan.odb,e973169-dirty
utilization_cells_macros_pct,56.17,%,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
utilisation_pct,56.4,%,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
hold_buffer_area_pct,5.295,%,<= 10,pass,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
hold_buffer_count,10420,cells,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
delay_cell_count,0,cells,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
slvt_cells_pct,9.382,%,<= 32,pass,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
slvt_area_pct,8.92,%,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
logic_cells,107419,cells,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_skew_mclk_ps,141.16,ps,<= 80,miss,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_insertion_mclk_ps,466.07,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_sinks_mclk,6247,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_skew_fclk_ps,130.47,ps,<= 80,miss,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_insertion_fclk_ps,457.35,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_sinks_fclk,8803,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_skew_rclk_ps,22.86,ps,<= 80,pass,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_insertion_rclk_ps,375.64,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_sinks_rclk,405,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_skew_tclk_ps,179.33,ps,<= 80,miss,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_insertion_tclk_ps,494.96,ps,<= 350,miss,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
clock_sinks_tclk,15455,pins,,recorded,build/flow/results/asap7/msch/base/6_final.odb,e973169-dirty
power_clock_slew_max_ps,346.7,ps,<= 320.0,miss,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_full_annotated_pct,100.00,%,>= 95.0,pass,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_full_leakage_mw,1.5681,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_full_clock_mw,12.7581,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_full_logic_mw,14.4974,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_full_stdcell_mw,28.8236,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_full_macro_mw,57.6833,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_idle_annotated_pct,100.00,%,>= 95.0,pass,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_idle_leakage_mw,2.0832,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_idle_clock_mw,1.1291,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_idle_logic_mw,0.4759,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_idle_stdcell_mw,3.6882,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
power_idle_macro_mw,2.7139,mW,,recorded,build/flow/results/asap7/msch/base/6_final.odb,2495d60
idle_power_pct,12.80,%,<= 15.0,error,build/flow/results/asap7/msch/base/6_final.odb,2495d60
