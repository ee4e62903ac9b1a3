#!/usr/bin/env python3
"""Writes gds_missing_cell.def: an inverter and a ray-table SRAM, whose kit has no layout for the SRAM."""
from pathlib import Path

HERE = Path(__file__).resolve().parent

DEF = """# Written by gen_gds_missing_cell.py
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
"""

if __name__ == "__main__":
    (HERE / "gds_missing_cell.def").write_text(DEF)
