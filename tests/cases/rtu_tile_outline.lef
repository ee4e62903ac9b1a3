# Written by tests/cases/gen_target_cases.py
VERSION 5.8 ;
MACRO rtu_tile
  CLASS BLOCK ;
  SIZE 105.570 BY 116.910 ;
END rtu_tile
END LIBRARY
