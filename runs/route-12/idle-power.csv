key,figure,unit,limit,verdict,database,commit
power_clock_slew_max_ps,87.0,ps,<= 320.0,pass,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_full_annotated_pct,100.00,%,>= 95.0,pass,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_full_leakage_mw,1.7918,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_full_clock_mw,13.1563,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_full_logic_mw,14.5384,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_full_stdcell_mw,29.4866,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_full_macro_mw,57.6833,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_idle_annotated_pct,100.00,%,>= 95.0,pass,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_idle_leakage_mw,2.4171,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_idle_clock_mw,1.0754,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_idle_logic_mw,0.4773,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_idle_stdcell_mw,3.9697,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
power_idle_macro_mw,2.7139,mW,,recorded,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
idle_power_pct,13.46,%,<= 15.0,pass,build/flow10/results/asap7/msch/base/6_final.odb,a0901d6-dirty
