VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 17 ;
    - u_rvt INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_big BUFx24_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_latch DHLx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_odd FOOx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - u_delay HB1xp67_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - hold7 HB4xp67_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - u_low_flop SDFLx1_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
    - u_clock_buffer AND2x2_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
    - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 1000 3240 ) N ;
    - u_fast1 INVx1_ASAP7_75t_SL + PLACED ( 2000 3240 ) N ;
    - u_fast2 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 3240 ) N ;
    - u_fast3 BUFx2_ASAP7_75t_SL + PLACED ( 4000 3240 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - u_fill0 FILLER_ASAP7_75t_L + PLACED ( 6000 3240 ) N ;
    - u_fill1 DECAPx10_ASAP7_75t_L + PLACED ( 7000 3240 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 11000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_clock_buffer A ) ;
    - clk_buffered ( u_clock_buffer Y ) ( u_gate CLK ) ;
    - clk_gated ( u_gate GCLK ) ( u_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( u_gate ENA ) ( u_flop SE ) ;
END NETS
END DESIGN
