VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bullfinch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 55620 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank fakeram_256x64 + FIXED ( 2160 10000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 32000 2160 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 34000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 59958 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - a_out ( flop_a QN ) ( flop_b SI ) ;
    - b_out ( flop_b QN ) ( PIN scan_out[0] ) ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ;
END NETS
END DESIGN
