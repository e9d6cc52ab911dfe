# Bad case for the scan chain checks of scripts/check_floorplan.py: two chains, the first changing from mclk to fclk without a lockup latch and with one inside fclk, the second through a NAND gate and ending on a synchronizer's first stage, and a scan cell on no chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 12000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- u_mclk_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_fclk_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_queue.u_clock_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- u_backend.state_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- u_port.count_q_0$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- u_port.count_q_1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- scan_lockup_0_0 DLLx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
- u_port.count_q_2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
- u_scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
- u_queue.entry_q_0$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
- u_break NAND2xp5_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
- u_mclk_run_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
- u_picker.grant_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12960 1350 ) FS ;
END COMPONENTS
PINS 9 ;
- tclk + NET tclk + DIRECTION INPUT + USE SIGNAL ;
- mclk + NET mclk + DIRECTION INPUT + USE SIGNAL ;
- fclk + NET fclk + DIRECTION INPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 20 ;
- tclk ( PIN tclk ) ( u_mclk_mux.u_mux A1 ) ( u_fclk_mux.u_mux A1 ) ;
- test_mode ( PIN test_mode ) ( u_mclk_mux.u_mux A2 ) ( u_fclk_mux.u_mux A2 ) ;
- mclk ( PIN mclk ) ( u_mclk_mux.u_mux B1 ) ;
- fclk ( PIN fclk ) ( u_fclk_mux.u_mux B1 ) ;
- mclk_root ( u_mclk_mux.u_mux Y ) ( u_queue.u_clock_gate.u_icg CLK ) ( u_backend.state_q$_DFF_P_ CLK ) ( u_mclk_run_sync.stage1$_DFF_P_ CLK ) ( u_picker.grant_q$_DFF_P_ CLK ) ;
- fclk_root ( u_fclk_mux.u_mux Y ) ( u_port.count_q_0$_DFF_P_ CLK ) ( u_port.count_q_1$_DFF_P_ CLK ) ( scan_lockup_0_0 CLK ) ( u_port.count_q_2$_DFF_P_ CLK ) ;
- mclk_gated ( u_queue.u_clock_gate.u_icg GCLK ) ( u_queue.entry_q_0$_DFF_P_ CLK ) ;
- scan_en ( PIN scan_en ) ( u_queue.u_clock_gate.u_icg SE ) ( u_backend.state_q$_DFF_P_ SE ) ( u_port.count_q_0$_DFF_P_ SE ) ( u_port.count_q_1$_DFF_P_ SE ) ( u_port.count_q_2$_DFF_P_ SE ) ( u_queue.entry_q_0$_DFF_P_ SE ) ( u_mclk_run_sync.stage1$_DFF_P_ SE ) ( u_picker.grant_q$_DFF_P_ SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_backend.state_q$_DFF_P_ SI ) ;
- chain_0_0 ( u_backend.state_q$_DFF_P_ QN ) ( u_port.count_q_0$_DFF_P_ SI ) ;
- chain_0_1 ( u_port.count_q_0$_DFF_P_ QN ) ( u_port.count_q_1$_DFF_P_ SI ) ;
- chain_0_2 ( u_port.count_q_1$_DFF_P_ QN ) ( scan_lockup_0_0 D ) ;
- scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_port.count_q_2$_DFF_P_ SI ) ;
- chain_0_3 ( u_port.count_q_2$_DFF_P_ QN ) ( u_scan_out_buffer A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_scan_out_buffer Y ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_queue.entry_q_0$_DFF_P_ SI ) ;
- chain_1_0 ( u_queue.entry_q_0$_DFF_P_ QN ) ( u_break A ) ;
- chain_1_1 ( u_break Y ) ( u_mclk_run_sync.stage1$_DFF_P_ SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_mclk_run_sync.stage1$_DFF_P_ QN ) ;
- grant_d ( u_picker.grant_q$_DFF_P_ D ) ( u_picker.grant_q$_DFF_P_ SI ) ;
END NETS
END DESIGN
