#!/usr/bin/env python3
"""Writes the bad inputs that the target checks must reject (make targets-reject)."""
import json
from pathlib import Path

HERE = Path(__file__).resolve().parent
STAMP = "Written by tests/cases/gen_target_cases.py"
UNITS = 1000
TILE_WIDTH = 105.57
TILE_HEIGHT = 116.91


def def_file(design, die, components):
    lines = ["# " + STAMP, "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN %s ;" % design,
             "UNITS DISTANCE MICRONS %d ;" % UNITS,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (die[0] * UNITS, die[1] * UNITS),
             "COMPONENTS %d ;" % len(components)]
    for name, master, x, y, orient, status in components:
        lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, round(x * UNITS), round(y * UNITS),
                                                         orient))
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def cells(count, slvt, origin):
    placed = []
    for k in range(count):
        flavour = "SL" if k < slvt else "L"
        placed.append(("cell_%d" % k, "INVx1_ASAP7_75t_%s" % flavour, origin[0] + 0.216 * (k % 50),
                       origin[1] + 0.27 * (k // 50), "N", "PLACED"))
    placed.append(("tap_0", "TAPCELL_ASAP7_75t_R", origin[0], origin[1], "N", "PLACED"))
    return placed


def main():
    # Tiles in two rows of four; the channel between tiles 2 and 3 is 14 um, above the 12 um limit
    channels = [10.0, 10.0, 14.0]
    tiles = []
    for row, (y, orient, first) in enumerate(((235.44, "N", 0), (7.83, "FS", 4))):
        x = 8.0
        for k in range(4):
            tiles.append(("g_tile\\[%d\\].u_tile" % (first + k), "rtu_tile", x, y, orient, "FIXED"))
            if k < 3:
                x += TILE_WIDTH + channels[k]
    die = (x + TILE_WIDTH + 8.0, 360.0)
    (HERE / "top_wide_channel.def").write_text(def_file("rtu_top", die, tiles + cells(20, 0, (20.0, 130.0))))
    (HERE / "rtu_tile_outline.lef").write_text(
        "# " + STAMP + "\nVERSION 5.8 ;\nMACRO rtu_tile\n  CLASS BLOCK ;\n  SIZE %.3f BY %.3f ;\nEND rtu_tile\nEND LIBRARY\n"
        % (TILE_WIDTH, TILE_HEIGHT))

    # A tile with 30 of 100 cells in SLVT, and a top of 900 cells with none: the tile breaks the 28% share, and
    # the macro's 1,700 cells are far from the estimate of 216,000
    (HERE / "tile_slvt_heavy.def").write_text(def_file("rtu_tile", (40.0, 40.0), cells(100, 30, (2.0, 2.0))))
    (HERE / "top_few_cells.def").write_text(def_file("rtu_top", (40.0, 40.0), cells(900, 0, (2.0, 2.0))))

    # A tile whose registers see the clock 238.6 ps after its pin, as the routed tile of r23 does
    (HERE / "tile_insertion_slow.txt").write_text(
        "# %s: mean clock arrival at the registers of clk in ps at SS\n238.6\n" % STAMP)

    # A workload run whose slowest packet took 19 cycles from its node read to its frames written
    figures = [("steady_start_ns", 1409), ("steady_end_ns", 12534), ("step_packets", 6078),
               ("step_stalled_packets", 2632), ("step_unmatched_frames", 0), ("step_open_packets", 0),
               ("step_cycles_max", 1782), ("step_steps_max", 19)]
    (HERE / "step_bound_slow.log").write_text(
        "# " + STAMP + "\nrun workload, seed 1\nBENCH PASS\n" + "".join("FIGURE %s %d\n" % item for item in figures))

    # Sustained workload runs of two seeds in three windows, one of which falls into the low state in its second
    # window: the sustained figure is 2.437, below the goal of 3.6. A third run lacks its second window.
    for name, seed, rates in (("throughput_low_seed1.log", 1, (3.1, 3.2, 3.0)),
                              ("throughput_low_seed2.log", 2, (3.0, 1.2, 1.125)),
                              ("throughput_missing_window.log", 3, (3.1, None, 3.0))):
        lines = ["# " + STAMP, "run workload, seed %d" % seed]
        for index, rate in enumerate(rates, 1):
            if rate is None:
                continue
            tests = round(rate * 12500)
            queued = " 12.7" * 8 if rate > 2 else " 9.9" * 7 + " 17.7"
            idle = " 0.5" * 8 if rate > 2 else " 51.0" * 7 + " 0.1"
            lines += ["monitor window %d: 5000 packets, 7.70 rays each, 4500 full, 6200 decision steps, "
                      "950 stalled cycles" % index,
                      "monitor window %d: mean queued rays by lane%s" % (index, queued),
                      "monitor window %d: mean idle slots by lane%s" % (index, idle),
                      "window %d of 3: %d tests in 12500 cycles, %.3f per cycle" % (index, tests, tests / 12500)]
        lines.append("BENCH PASS")
        (HERE / name).write_text("\n".join(lines) + "\n")

    # Power reports of the two windows in which the stalled standard-cell power is 20% of full load
    for window, total, macro in (("steady", 41.5, 1.5), ("stall", 9.5, 1.5)):
        report = {"written_by": STAMP, "name": "rtu_tile", "verdict": "PARTIAL",
                  "figures": {"power_mw": total, "macro_power_mw": macro, "workload_ns": 11000.0},
                  "checks": {"power": {"status": "pass", "items": [], "figures": {}, "notes": []}}}
        (HERE / ("power_stall_high_%s.json" % window)).write_text(json.dumps(report, indent=1) + "\n")


if __name__ == "__main__":
    main()
