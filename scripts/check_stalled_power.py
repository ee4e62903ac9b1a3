#!/usr/bin/env python3
"""Holds the stalled standard-cell power to its share of full load, from sign-off's power reports."""
import argparse
import json
import os
import sys

MAX_STALLED_PCT = 15.0
TILES = 8


def standard_cell_mw(path):
    if not os.path.isfile(path):
        raise SystemExit("FAULT: no power report %s" % path)
    report = json.load(open(path))
    check = report.get("checks", {}).get("power")
    if check is None:
        raise SystemExit("FAULT: %s has no power check" % path)
    if check.get("status") != "pass":
        failing = [item.get("name", "?") + ": " + item.get("text", "") for item in check.get("items", [])
                   if item.get("status") != "pass"]
        raise SystemExit("FAULT: the power check of %s did not pass (%s)" % (path, "; ".join(failing) or
                                                                             check.get("status")))
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw", "workload_ns") if name not in figures]
    if missing:
        raise SystemExit("FAULT: %s gives no %s" % (path, ", ".join(missing)))
    if figures["workload_ns"] <= 0:
        raise SystemExit("FAULT: %s has an empty window" % path)

    # Standard cells: total less macros
    return figures["power_mw"] - figures["macro_power_mw"], figures["workload_ns"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", nargs=2, metavar=("STEADY", "STALLED"), required=True,
                        help="the tile's reports, counted once for each of its eight copies")
    parser.add_argument("--top", nargs=2, metavar=("STEADY", "STALLED"))
    arguments = parser.parse_args()

    levels = [("rtu_tile", TILES, arguments.tile)]
    if arguments.top:
        levels.append(("rtu_top", 1, arguments.top))
    steady_total = 0.0
    stalled_total = 0.0
    for level, copies, (steady_path, stalled_path) in levels:
        steady, steady_ns = standard_cell_mw(steady_path)
        stalled, stalled_ns = standard_cell_mw(stalled_path)
        print("%s: standard cells %.3f mW steady (%.0f ns), %.3f mW stalled (%.0f ns), %.1f%%, %d cop%s" % (
            level, steady, steady_ns, stalled, stalled_ns, 100.0 * stalled / steady if steady > 0 else 0.0, copies,
            "y" if copies == 1 else "ies"))
        steady_total += copies * steady
        stalled_total += copies * stalled
    if steady_total <= 0:
        raise SystemExit("FAULT: no standard-cell power at full load")
    share = 100.0 * stalled_total / steady_total
    scope = "macro" if arguments.top else "tiles alone (no top report given)"
    print("%s: %.3f mW stalled against %.3f mW at full load, %.1f%% (limit %.0f%%)" % (
        scope, stalled_total, steady_total, share, MAX_STALLED_PCT))
    faults = []
    if share > MAX_STALLED_PCT:
        faults.append("stalled standard-cell power is %.1f%% of full load, above %.0f%%" % (share, MAX_STALLED_PCT))
    if not arguments.top:
        faults.append("the top's own standard cells are not counted")
    for fault in faults:
        print("FAULT: " + fault)
    if faults:
        sys.exit(1)
    print("stalled power target met")


if __name__ == "__main__":
    main()
