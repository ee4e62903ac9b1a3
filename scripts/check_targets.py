#!/usr/bin/env python3
"""Holds the layouts to the size, channel, threshold-voltage and tile insertion targets that sign-off does not measure."""
import argparse
import os
import re
import sys

TILES = 8
TILE_ROWS = 2
MAX_CHANNEL_UM = 12.0
MAX_SLVT_PCT = 28.0
PLACED_CELLS_TARGET = 216000
PLACED_CELLS_TOLERANCE_PCT = 10.0
# The tile's share of the L1 output budget (review finding S6)
MAX_TILE_INSERTION_PS = 150.0

# Cells that count: standard cells with logic, without fill, decap, taps and end caps
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL", "ENDCAP")
CELL_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
SLVT_SUFFIX = "_ASAP7_75t_SL"


def components(path):
    """Each component of a DEF as (name, master, x, y, orientation), in microns; None where unplaced."""
    if not os.path.isfile(path):
        raise SystemExit("FAULT: no layout %s" % path)
    text = open(path).read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not unit or not section:
        raise SystemExit("FAULT: %s has no units or no COMPONENTS section" % path)
    scale = float(unit.group(1))
    found = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit("FAULT: %s: cannot read the component statement '%s'" % (path, " ".join(words[:6])))
        place = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
        if place:
            i = place[0]
            found.append((words[1], words[2], float(words[i + 2]) / scale, float(words[i + 3]) / scale, words[i + 5]))
        else:
            found.append((words[1], words[2], None, None, None))
    if len(found) != int(section.group(1)):
        raise SystemExit("FAULT: %s declares %s components and holds %d" % (path, section.group(1), len(found)))
    return found


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit("FAULT: no LEF %s" % path)
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def cell_counts(path):
    """Logic cells of one level and how many of them are SLVT."""
    cells = 0
    slvt = 0
    unknown = []
    for name, master, x, _, _ in components(path):
        if master.startswith(PHYSICAL_ONLY):
            continue
        if not master.endswith(CELL_SUFFIXES):
            if not master.startswith(("fakeram", "fakeregfile", "rtu_")):
                unknown.append(master)
            continue
        if x is None:
            raise SystemExit("FAULT: %s: cell %s is not placed" % (path, name))
        cells += 1
        if master.endswith(SLVT_SUFFIX):
            slvt += 1
    if unknown:
        raise SystemExit("FAULT: %s: %d instances of masters that are neither cells nor macros, such as %s"
                         % (path, len(unknown), unknown[0]))
    if cells == 0:
        raise SystemExit("FAULT: %s holds no standard cells" % path)
    return cells, slvt


def check_channels(arguments):
    sizes = lef_sizes(arguments.lef)
    tiles = [c for c in components(arguments.top_def) if c[1] == "rtu_tile"]
    if "rtu_tile" not in sizes:
        return ["no SIZE for rtu_tile in %s" % " ".join(arguments.lef)]
    if len(tiles) != TILES:
        return ["%d rtu_tile instances, not %d" % (len(tiles), TILES)]
    unplaced = [c[0] for c in tiles if c[2] is None]
    if unplaced:
        return ["tile %s is not placed" % unplaced[0]]

    width, height = sizes["rtu_tile"]
    rows = {}
    for name, _, x, y, orient in tiles:
        if orient in ("E", "W", "FE", "FW"):
            return ["tile %s is turned (%s)" % (name, orient)]
        rows.setdefault(round(y, 3), []).append((x, name.replace("\\", "")))
    faults = []
    if len(rows) != TILE_ROWS or any(len(row) != TILES // TILE_ROWS for row in rows.values()):
        faults.append("tiles stand in %d rows of %s, not %d rows of %d" % (
            len(rows), "/".join(str(len(row)) for row in rows.values()), TILE_ROWS, TILES // TILE_ROWS))
    widest = 0.0
    for y in sorted(rows, reverse=True):
        row = sorted(rows[y])
        for (left_x, left), (right_x, right) in zip(row, row[1:]):
            gap = right_x - (left_x + width)
            widest = max(widest, gap)
            print("channel %s | %s at y %.3f: %.3f um" % (left, right, y, gap))
            if gap < 0:
                faults.append("tiles %s and %s overlap by %.3f um" % (left, right, -gap))
            elif gap > MAX_CHANNEL_UM:
                faults.append("channel between %s and %s is %.3f um, above %.0f um" % (left, right, gap,
                                                                                        MAX_CHANNEL_UM))
    print("widest channel %.3f um (limit %.0f um), tile %.3f x %.3f um" % (widest, MAX_CHANNEL_UM, width, height))
    return faults


def check_slvt(arguments):
    tile_cells, tile_slvt = cell_counts(arguments.tile_def)
    top_cells, top_slvt = cell_counts(arguments.top_def)
    faults = []
    for level, cells, slvt in (("rtu_tile", tile_cells, tile_slvt), ("rtu_top", top_cells, top_slvt),
                               ("macro (8 tiles and top)", TILES * tile_cells + top_cells,
                                TILES * tile_slvt + top_slvt)):
        share = 100.0 * slvt / cells
        print("SLVT %s: %d of %d cells, %.2f%% (limit %.0f%%)" % (level, slvt, cells, share, MAX_SLVT_PCT))
        if share > MAX_SLVT_PCT:
            faults.append("SLVT share of %s is %.2f%%, above %.0f%%" % (level, share, MAX_SLVT_PCT))
    return faults


def check_cells(arguments):
    tile_cells, _ = cell_counts(arguments.tile_def)
    top_cells, _ = cell_counts(arguments.top_def)
    total = TILES * tile_cells + top_cells
    low = PLACED_CELLS_TARGET * (1 - PLACED_CELLS_TOLERANCE_PCT / 100)
    high = PLACED_CELLS_TARGET * (1 + PLACED_CELLS_TOLERANCE_PCT / 100)
    print("placed cells %d = %d x %d (tile) + %d (top), target %d within %.0f%% (%d to %d), %+.1f%%" % (
        total, TILES, tile_cells, top_cells, PLACED_CELLS_TARGET, PLACED_CELLS_TOLERANCE_PCT, low, high,
        100.0 * (total - PLACED_CELLS_TARGET) / PLACED_CELLS_TARGET))
    if not low <= total <= high:
        return ["%d placed cells, outside %d to %d" % (total, low, high)]
    return []


def check_insertion(arguments):
    """The tile's mean clock arrival at its registers, as its hand-off views give it, against S6's maximum."""
    if not os.path.isfile(arguments.insertion):
        raise SystemExit("FAULT: no insertion delay file %s" % arguments.insertion)
    values = [line.strip() for line in open(arguments.insertion) if line.strip() and not line.startswith("#")]
    if len(values) != 1 or not re.fullmatch(r"\d+(\.\d+)?", values[0]):
        raise SystemExit("FAULT: %s does not hold one delay in ps" % arguments.insertion)
    latency = float(values[0])
    print("tile insertion delay %.1f ps, at most %.0f ps" % (latency, MAX_TILE_INSERTION_PS))
    if latency > MAX_TILE_INSERTION_PS:
        return ["tile insertion delay is %.1f ps, above %.0f ps" % (latency, MAX_TILE_INSERTION_PS)]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    channels = commands.add_parser("channels", help="gaps between neighbouring tiles in each row")
    channels.add_argument("top_def")
    channels.add_argument("lef", nargs="+", help="LEF files with the tile's SIZE")
    for name, text in (("slvt", "SLVT share of each level and of the macro"),
                       ("cells", "placed cells of the macro against the architecture's estimate")):
        command = commands.add_parser(name, help=text)
        command.add_argument("tile_def")
        command.add_argument("top_def")
    insertion = commands.add_parser("insertion", help="the tile's insertion delay for the L1 output budget")
    insertion.add_argument("insertion", help="the tile's DESIGN_insertion_SS.txt from its hand-off views")
    arguments = parser.parse_args()

    faults = {"channels": check_channels, "slvt": check_slvt, "cells": check_cells,
              "insertion": check_insertion}[arguments.command](arguments)
    for fault in faults:
        print("FAULT: " + fault)
    if faults:
        sys.exit(1)
    print("%s target met" % arguments.command)


if __name__ == "__main__":
    main()
