# Written by tests/cases/gen_target_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 101 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 2000 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 2216 2000 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 2432 2000 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 2648 2000 ) N ;
    - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 2864 2000 ) N ;
    - cell_5 INVx1_ASAP7_75t_SL + PLACED ( 3080 2000 ) N ;
    - cell_6 INVx1_ASAP7_75t_SL + PLACED ( 3296 2000 ) N ;
    - cell_7 INVx1_ASAP7_75t_SL + PLACED ( 3512 2000 ) N ;
    - cell_8 INVx1_ASAP7_75t_SL + PLACED ( 3728 2000 ) N ;
    - cell_9 INVx1_ASAP7_75t_SL + PLACED ( 3944 2000 ) N ;
    - cell_10 INVx1_ASAP7_75t_SL + PLACED ( 4160 2000 ) N ;
    - cell_11 INVx1_ASAP7_75t_SL + PLACED ( 4376 2000 ) N ;
    - cell_12 INVx1_ASAP7_75t_SL + PLACED ( 4592 2000 ) N ;
    - cell_13 INVx1_ASAP7_75t_SL + PLACED ( 4808 2000 ) N ;
    - cell_14 INVx1_ASAP7_75t_SL + PLACED ( 5024 2000 ) N ;
    - cell_15 INVx1_ASAP7_75t_SL + PLACED ( 5240 2000 ) N ;
    - cell_16 INVx1_ASAP7_75t_SL + PLACED ( 5456 2000 ) N ;
    - cell_17 INVx1_ASAP7_75t_SL + PLACED ( 5672 2000 ) N ;
    - cell_18 INVx1_ASAP7_75t_SL + PLACED ( 5888 2000 ) N ;
    - cell_19 INVx1_ASAP7_75t_SL + PLACED ( 6104 2000 ) N ;
    - cell_20 INVx1_ASAP7_75t_SL + PLACED ( 6320 2000 ) N ;
    - cell_21 INVx1_ASAP7_75t_SL + PLACED ( 6536 2000 ) N ;
    - cell_22 INVx1_ASAP7_75t_SL + PLACED ( 6752 2000 ) N ;
    - cell_23 INVx1_ASAP7_75t_SL + PLACED ( 6968 2000 ) N ;
    - cell_24 INVx1_ASAP7_75t_SL + PLACED ( 7184 2000 ) N ;
    - cell_25 INVx1_ASAP7_75t_SL + PLACED ( 7400 2000 ) N ;
    - cell_26 INVx1_ASAP7_75t_SL + PLACED ( 7616 2000 ) N ;
    - cell_27 INVx1_ASAP7_75t_SL + PLACED ( 7832 2000 ) N ;
    - cell_28 INVx1_ASAP7_75t_SL + PLACED ( 8048 2000 ) N ;
    - cell_29 INVx1_ASAP7_75t_SL + PLACED ( 8264 2000 ) N ;
    - cell_30 INVx1_ASAP7_75t_L + PLACED ( 8480 2000 ) N ;
    - cell_31 INVx1_ASAP7_75t_L + PLACED ( 8696 2000 ) N ;
    - cell_32 INVx1_ASAP7_75t_L + PLACED ( 8912 2000 ) N ;
    - cell_33 INVx1_ASAP7_75t_L + PLACED ( 9128 2000 ) N ;
    - cell_34 INVx1_ASAP7_75t_L + PLACED ( 9344 2000 ) N ;
    - cell_35 INVx1_ASAP7_75t_L + PLACED ( 9560 2000 ) N ;
    - cell_36 INVx1_ASAP7_75t_L + PLACED ( 9776 2000 ) N ;
    - cell_37 INVx1_ASAP7_75t_L + PLACED ( 9992 2000 ) N ;
    - cell_38 INVx1_ASAP7_75t_L + PLACED ( 10208 2000 ) N ;
    - cell_39 INVx1_ASAP7_75t_L + PLACED ( 10424 2000 ) N ;
    - cell_40 INVx1_ASAP7_75t_L + PLACED ( 10640 2000 ) N ;
    - cell_41 INVx1_ASAP7_75t_L + PLACED ( 10856 2000 ) N ;
    - cell_42 INVx1_ASAP7_75t_L + PLACED ( 11072 2000 ) N ;
    - cell_43 INVx1_ASAP7_75t_L + PLACED ( 11288 2000 ) N ;
    - cell_44 INVx1_ASAP7_75t_L + PLACED ( 11504 2000 ) N ;
    - cell_45 INVx1_ASAP7_75t_L + PLACED ( 11720 2000 ) N ;
    - cell_46 INVx1_ASAP7_75t_L + PLACED ( 11936 2000 ) N ;
    - cell_47 INVx1_ASAP7_75t_L + PLACED ( 12152 2000 ) N ;
    - cell_48 INVx1_ASAP7_75t_L + PLACED ( 12368 2000 ) N ;
    - cell_49 INVx1_ASAP7_75t_L + PLACED ( 12584 2000 ) N ;
    - cell_50 INVx1_ASAP7_75t_L + PLACED ( 2000 2270 ) N ;
    - cell_51 INVx1_ASAP7_75t_L + PLACED ( 2216 2270 ) N ;
    - cell_52 INVx1_ASAP7_75t_L + PLACED ( 2432 2270 ) N ;
    - cell_53 INVx1_ASAP7_75t_L + PLACED ( 2648 2270 ) N ;
    - cell_54 INVx1_ASAP7_75t_L + PLACED ( 2864 2270 ) N ;
    - cell_55 INVx1_ASAP7_75t_L + PLACED ( 3080 2270 ) N ;
    - cell_56 INVx1_ASAP7_75t_L + PLACED ( 3296 2270 ) N ;
    - cell_57 INVx1_ASAP7_75t_L + PLACED ( 3512 2270 ) N ;
    - cell_58 INVx1_ASAP7_75t_L + PLACED ( 3728 2270 ) N ;
    - cell_59 INVx1_ASAP7_75t_L + PLACED ( 3944 2270 ) N ;
    - cell_60 INVx1_ASAP7_75t_L + PLACED ( 4160 2270 ) N ;
    - cell_61 INVx1_ASAP7_75t_L + PLACED ( 4376 2270 ) N ;
    - cell_62 INVx1_ASAP7_75t_L + PLACED ( 4592 2270 ) N ;
    - cell_63 INVx1_ASAP7_75t_L + PLACED ( 4808 2270 ) N ;
    - cell_64 INVx1_ASAP7_75t_L + PLACED ( 5024 2270 ) N ;
    - cell_65 INVx1_ASAP7_75t_L + PLACED ( 5240 2270 ) N ;
    - cell_66 INVx1_ASAP7_75t_L + PLACED ( 5456 2270 ) N ;
    - cell_67 INVx1_ASAP7_75t_L + PLACED ( 5672 2270 ) N ;
    - cell_68 INVx1_ASAP7_75t_L + PLACED ( 5888 2270 ) N ;
    - cell_69 INVx1_ASAP7_75t_L + PLACED ( 6104 2270 ) N ;
    - cell_70 INVx1_ASAP7_75t_L + PLACED ( 6320 2270 ) N ;
    - cell_71 INVx1_ASAP7_75t_L + PLACED ( 6536 2270 ) N ;
    - cell_72 INVx1_ASAP7_75t_L + PLACED ( 6752 2270 ) N ;
    - cell_73 INVx1_ASAP7_75t_L + PLACED ( 6968 2270 ) N ;
    - cell_74 INVx1_ASAP7_75t_L + PLACED ( 7184 2270 ) N ;
    - cell_75 INVx1_ASAP7_75t_L + PLACED ( 7400 2270 ) N ;
    - cell_76 INVx1_ASAP7_75t_L + PLACED ( 7616 2270 ) N ;
    - cell_77 INVx1_ASAP7_75t_L + PLACED ( 7832 2270 ) N ;
    - cell_78 INVx1_ASAP7_75t_L + PLACED ( 8048 2270 ) N ;
    - cell_79 INVx1_ASAP7_75t_L + PLACED ( 8264 2270 ) N ;
    - cell_80 INVx1_ASAP7_75t_L + PLACED ( 8480 2270 ) N ;
    - cell_81 INVx1_ASAP7_75t_L + PLACED ( 8696 2270 ) N ;
    - cell_82 INVx1_ASAP7_75t_L + PLACED ( 8912 2270 ) N ;
    - cell_83 INVx1_ASAP7_75t_L + PLACED ( 9128 2270 ) N ;
    - cell_84 INVx1_ASAP7_75t_L + PLACED ( 9344 2270 ) N ;
    - cell_85 INVx1_ASAP7_75t_L + PLACED ( 9560 2270 ) N ;
    - cell_86 INVx1_ASAP7_75t_L + PLACED ( 9776 2270 ) N ;
    - cell_87 INVx1_ASAP7_75t_L + PLACED ( 9992 2270 ) N ;
    - cell_88 INVx1_ASAP7_75t_L + PLACED ( 10208 2270 ) N ;
    - cell_89 INVx1_ASAP7_75t_L + PLACED ( 10424 2270 ) N ;
    - cell_90 INVx1_ASAP7_75t_L + PLACED ( 10640 2270 ) N ;
    - cell_91 INVx1_ASAP7_75t_L + PLACED ( 10856 2270 ) N ;
    - cell_92 INVx1_ASAP7_75t_L + PLACED ( 11072 2270 ) N ;
    - cell_93 INVx1_ASAP7_75t_L + PLACED ( 11288 2270 ) N ;
    - cell_94 INVx1_ASAP7_75t_L + PLACED ( 11504 2270 ) N ;
    - cell_95 INVx1_ASAP7_75t_L + PLACED ( 11720 2270 ) N ;
    - cell_96 INVx1_ASAP7_75t_L + PLACED ( 11936 2270 ) N ;
    - cell_97 INVx1_ASAP7_75t_L + PLACED ( 12152 2270 ) N ;
    - cell_98 INVx1_ASAP7_75t_L + PLACED ( 12368 2270 ) N ;
    - cell_99 INVx1_ASAP7_75t_L + PLACED ( 12584 2270 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
