VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52160 33160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 31810 FS DO 925 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_victim.u_ram0 fakeregfile_64x64 + FIXED ( 20000 1080 ) N ;
    - u_victim.u_ram1 fakeregfile_64x64 + FIXED ( 30000 1080 ) FS ;
    - near_macro BUFx2_ASAP7_75t_L + PLACED ( 28400 1080 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - scan_a SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - scan_b SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - scan_c SDFHx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 15000 0 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 52060 16000 ) N ;
    - fab_txreq_flitv + NET fab_txreq_flitv + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( 0 -12 ) ( 200 12 ) + PLACED ( 52060 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 16000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 17000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 18000 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( plain_flop CLK ) ( scan_a CLK ) ( scan_b CLK ) ( scan_c CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_a SE ) ( scan_b SE ) ( scan_c SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_a SI ) + USE SIGNAL ;
    - qa ( scan_a QN ) ( scan_b SI ) + USE SIGNAL ;
    - qb ( scan_b QN ) ( near_macro A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - qc ( scan_c QN ) ( plain_flop D ) + USE SIGNAL
      + ROUTED M8 ( 8000 1200 ) ( 9000 1200 ) ;
END NETS
END DESIGN
