# Written by gen_gds_missing_cell.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_missing_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
    - inverter INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - sram fakeram7_64x256 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
