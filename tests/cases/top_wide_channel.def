# Written by tests/cases/gen_target_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 472280 360000 ) ;
COMPONENTS 29 ;
    - g_tile\[0\].u_tile rtu_tile + FIXED ( 8000 235440 ) N ;
    - g_tile\[1\].u_tile rtu_tile + FIXED ( 123570 235440 ) N ;
    - g_tile\[2\].u_tile rtu_tile + FIXED ( 239140 235440 ) N ;
    - g_tile\[3\].u_tile rtu_tile + FIXED ( 358710 235440 ) N ;
    - g_tile\[4\].u_tile rtu_tile + FIXED ( 8000 7830 ) FS ;
    - g_tile\[5\].u_tile rtu_tile + FIXED ( 123570 7830 ) FS ;
    - g_tile\[6\].u_tile rtu_tile + FIXED ( 239140 7830 ) FS ;
    - g_tile\[7\].u_tile rtu_tile + FIXED ( 358710 7830 ) FS ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 20000 130000 ) N ;
    - cell_1 INVx1_ASAP7_75t_L + PLACED ( 20216 130000 ) N ;
    - cell_2 INVx1_ASAP7_75t_L + PLACED ( 20432 130000 ) N ;
    - cell_3 INVx1_ASAP7_75t_L + PLACED ( 20648 130000 ) N ;
    - cell_4 INVx1_ASAP7_75t_L + PLACED ( 20864 130000 ) N ;
    - cell_5 INVx1_ASAP7_75t_L + PLACED ( 21080 130000 ) N ;
    - cell_6 INVx1_ASAP7_75t_L + PLACED ( 21296 130000 ) N ;
    - cell_7 INVx1_ASAP7_75t_L + PLACED ( 21512 130000 ) N ;
    - cell_8 INVx1_ASAP7_75t_L + PLACED ( 21728 130000 ) N ;
    - cell_9 INVx1_ASAP7_75t_L + PLACED ( 21944 130000 ) N ;
    - cell_10 INVx1_ASAP7_75t_L + PLACED ( 22160 130000 ) N ;
    - cell_11 INVx1_ASAP7_75t_L + PLACED ( 22376 130000 ) N ;
    - cell_12 INVx1_ASAP7_75t_L + PLACED ( 22592 130000 ) N ;
    - cell_13 INVx1_ASAP7_75t_L + PLACED ( 22808 130000 ) N ;
    - cell_14 INVx1_ASAP7_75t_L + PLACED ( 23024 130000 ) N ;
    - cell_15 INVx1_ASAP7_75t_L + PLACED ( 23240 130000 ) N ;
    - cell_16 INVx1_ASAP7_75t_L + PLACED ( 23456 130000 ) N ;
    - cell_17 INVx1_ASAP7_75t_L + PLACED ( 23672 130000 ) N ;
    - cell_18 INVx1_ASAP7_75t_L + PLACED ( 23888 130000 ) N ;
    - cell_19 INVx1_ASAP7_75t_L + PLACED ( 24104 130000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 130000 ) N ;
END COMPONENTS
END DESIGN
