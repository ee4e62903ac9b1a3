#!/usr/bin/env python3
"""Writes the bad clock arrivals that the skew check must reject (make check-skew-fails)."""

import random

random.seed(7)
HEADER = "kind\tgroup\tpin\tarrival\n"

# Top: registers near 500 ps, the beat register 60 ps early, tile clock pins at 240 ps
with open("tests/cases/skew_bad_top.tsv", "w") as top:
    top.write("# written by gen_skew_cases.py: beat register early, one tile register late\n" + HEADER)
    for index in range(200):
        top.write(f"register\t-\tu_lane_unit.reg_{index}/CLK\t{500 + random.uniform(-10, 10):.2f}\n")
    top.write("register\tlaunch\tu_packet_unit.beat_valid_reg/CLK\t440.00\n")
    for tile in range(8):
        top.write(f"block\t-\tg_tile[{tile}].u_tile/clk\t240.00\n")

# Tile: registers near 270 ps inside the tile, one of them 150 ps late
with open("tests/cases/skew_bad_tile.tsv", "w") as tile:
    tile.write("# written by gen_skew_cases.py: beat register early, one tile register late\n" + HEADER)
    for index in range(200):
        tile.write(f"register\t-\tu_tester.reg_{index}/CLK\t{270 + random.uniform(-10, 10):.2f}\n")
    tile.write("register\tcapture\tu_translate.beat_reg/CLK\t272.00\n")
    tile.write("gate\tcapture\tu_translate.u_gate/CLK\t250.00\n")
    tile.write("port\t-\tclk\t0.00\n")
    tile.write("register\t-\tu_compact.late_reg/CLK\t420.00\n")
