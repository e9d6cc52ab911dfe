# Bad case for the clock-tree target: eight delay cells ahead of one flop's clock pin, a clock gate and a register file clocked through an inverter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- u_delay_1 HB4xp67_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
- u_delay_2 HB4xp67_ASAP7_75t_SL + PLACED ( 8640 2160 ) N ;
- u_delay_3 HB4xp67_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
- u_delay_4 HB4xp67_ASAP7_75t_SL + PLACED ( 17280 2160 ) N ;
- u_delay_5 HB4xp67_ASAP7_75t_SL + PLACED ( 21600 2160 ) N ;
- u_delay_6 HB4xp67_ASAP7_75t_SL + PLACED ( 25920 2160 ) N ;
- u_delay_7 HB4xp67_ASAP7_75t_SL + PLACED ( 30240 2160 ) N ;
- u_delay_8 HB4xp67_ASAP7_75t_SL + PLACED ( 34560 2160 ) N ;
- u_late DFFHQNx1_ASAP7_75t_SL + PLACED ( 34560 2430 ) FS ;
- u_early DFFHQNx1_ASAP7_75t_SL + PLACED ( 4320 2430 ) FS ;
- u_gate ICGx1_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
- u_gated DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2430 ) FS ;
- u_macro_clock INVx2_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
- u_macro fakeregfile_64x64 + FIXED ( 6480 8640 ) N ;
- u_tie TIEHIx1_ASAP7_75t_R + PLACED ( 8640 2700 ) N ;
END COMPONENTS
PINS 3 ;
- mclk + NET mclk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 2300 ) E ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 3000 ) E ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 3600 ) E ;
END PINS
NETS 15 ;
- mclk ( PIN mclk ) ( u_delay_1 A ) ( u_early CLK ) ( u_gate CLK ) ( u_macro_clock A ) + USE CLOCK ;
- clock_1 ( u_delay_1 Y ) ( u_delay_2 A ) + USE CLOCK ;
- clock_2 ( u_delay_2 Y ) ( u_delay_3 A ) + USE CLOCK ;
- clock_3 ( u_delay_3 Y ) ( u_delay_4 A ) + USE CLOCK ;
- clock_4 ( u_delay_4 Y ) ( u_delay_5 A ) + USE CLOCK ;
- clock_5 ( u_delay_5 Y ) ( u_delay_6 A ) + USE CLOCK ;
- clock_6 ( u_delay_6 Y ) ( u_delay_7 A ) + USE CLOCK ;
- clock_7 ( u_delay_7 Y ) ( u_delay_8 A ) + USE CLOCK ;
- clock_8 ( u_delay_8 Y ) ( u_late CLK ) + USE CLOCK ;
- gated_clock ( u_gate GCLK ) ( u_gated CLK ) + USE CLOCK ;
- macro_clock ( u_macro_clock Y ) ( u_macro wclk ) ( u_macro rclk ) + USE CLOCK ;
- d ( PIN d ) ( u_late D ) ( u_gate ENA ) ( u_gate SE ) ( u_gated D ) ;
- late_q ( u_late QN ) ( u_early D ) ;
- q ( u_early QN ) ( PIN q ) ;
- tie_high ( u_tie H ) ( u_macro wen_in ) ( u_macro ren_in ) ;
END NETS
END DESIGN
