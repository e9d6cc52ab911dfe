key,figure,unit,limit,verdict,database,commit
core_width_um,236.52,um,200 +-10%,miss,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
core_height_um,147.96,um,125 +-10%,miss,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
core_aspect,1.5985,,1.6 +-0.02,pass,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
start_utilization_pct,52.26,%,52 +-2,pass,build/flow2/results/asap7/msch/base/2_1_floorplan.odb,d9b5b0e-dirty
utilization_cells_macros_pct,56.1,%,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
utilisation_pct,56.43,%,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
hold_buffer_area_pct,1.6,%,<= 10,pass,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
hold_buffer_count,3178,cells,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
delay_cell_count,0,cells,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
slvt_cells_pct,15.699,%,<= 32,pass,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
slvt_area_pct,12.52,%,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
logic_cells,106410,cells,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_skew_mclk_ps,66.71,ps,<= 80,pass,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_insertion_mclk_ps,396.34,ps,<= 350,miss,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_sinks_mclk,6252,pins,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_skew_fclk_ps,79.23,ps,<= 80,pass,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_insertion_fclk_ps,435.87,ps,<= 350,miss,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_sinks_fclk,8851,pins,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_skew_rclk_ps,31.39,ps,<= 80,pass,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_insertion_rclk_ps,371.2,ps,<= 350,miss,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_sinks_rclk,405,pins,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_skew_tclk_ps,143.07,ps,<= 80,miss,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_insertion_tclk_ps,466.55,ps,<= 350,miss,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
clock_sinks_tclk,15508,pins,,recorded,build/flow2/results/asap7/msch/base/4_cts_hold_only.odb,d9b5b0e-dirty
