# Written by tests/cases/gen_floorplan_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ray_table fakeram7_64x256 + FIXED ( 20000 10000 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 30000 59904 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 96 )
        + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 0 ) ( 12 96 )
        + PLACED ( 11000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
