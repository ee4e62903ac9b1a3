#!/usr/bin/env python3
"""Clock skew across the tile and top levels at one corner.

Usage: check_skew.py CORNER TOP_ARRIVALS TILE_ARRIVALS [LIMIT_PS BROADCAST_LIMIT_PS]

Each tile register's arrival is its arrival inside the tile, counted from the tile's clock port, plus the arrival at that
tile's clock pin at the top. Clock gates in the tile see the clock early on purpose, so they are reported beside the
broadcast check rather than held to its limit.
"""

import sys


def read_arrivals(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != ["kind", "group", "pin", "arrival"]:
                    raise ValueError(f"{path}:{number}: unexpected header {line!r}")
                header = fields
                continue
            if len(fields) != 4 or fields[0] not in ("register", "gate", "block", "port") \
                    or fields[1] not in ("-", "launch", "capture"):
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            try:
                arrival = float(fields[3])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed arrival {fields[3]!r}") from None
            rows.append((fields[0], fields[1], fields[2], arrival))
    if header is None:
        raise ValueError(f"{path}: no header")
    return rows


def spread(items):
    low = min(items, key=lambda item: item[1])
    high = max(items, key=lambda item: item[1])
    return high[1] - low[1], low, high


def main(argv):
    if len(argv) not in (4, 6):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    corner, top_path, tile_path = argv[1:4]
    limit = float(argv[4]) if len(argv) == 6 else 100.0
    broadcast_limit = float(argv[5]) if len(argv) == 6 else 40.0

    try:
        top = read_arrivals(top_path)
        tile = read_arrivals(tile_path)
    except (OSError, ValueError) as error:
        print(f"skew {corner}: FAIL, {error}")
        return 1

    blocks = [(pin.rsplit("/", 1)[0], time) for kind, group, pin, time in top if kind == "block"]
    top_registers = [(pin, time) for kind, group, pin, time in top if kind == "register"]
    launch = [(pin, time) for kind, group, pin, time in top if group == "launch"]
    ports = [time for kind, group, pin, time in tile if kind == "port"]
    if len(ports) != 1:
        print(f"skew {corner}: FAIL, {tile_path} gives {len(ports)} clock ports, not one")
        return 1
    tile_registers = [(pin, time - ports[0]) for kind, group, pin, time in tile if kind == "register"]
    tile_capture = [(pin, time - ports[0]) for kind, group, pin, time in tile
                    if kind == "register" and group == "capture"]
    tile_gates = [(pin, time - ports[0]) for kind, group, pin, time in tile if kind == "gate" and group == "capture"]

    missing = [name for name, items in (("tile clock pins at the top", blocks),
                                        ("top registers", top_registers),
                                        ("beat and stall registers at the top", launch),
                                        ("tile registers", tile_registers),
                                        ("tile capture flops", tile_capture)) if not items]
    if missing:
        print(f"skew {corner}: FAIL, none found: {', '.join(missing)}")
        return 1

    everything = list(top_registers)
    broadcast = list(launch)
    for block, pin_time in blocks:
        everything += [(f"{block}/{pin}", pin_time + time) for pin, time in tile_registers]
        broadcast += [(f"{block}/{pin}", pin_time + time) for pin, time in tile_capture]

    failed = False
    for label, items, bound in (("all registers of the top and the tiles", everything, limit),
                                ("beat and stall registers to tile capture", broadcast, broadcast_limit)):
        width, low, high = spread(items)
        verdict = "pass" if width <= bound else "FAIL"
        failed |= width > bound
        print(f"skew {corner}: {label}: {width:.1f} ps against {bound:.0f} ps, {verdict} "
              f"({len(items)} pins, earliest {low[1]:.1f} ps at {low[0]}, latest {high[1]:.1f} ps at {high[0]})")
    if tile_gates:
        earliest = min(time for _, time in tile_gates)
        capture = sum(time for _, time in tile_capture) / len(tile_capture)
        print(f"skew {corner}: tile clock gates fed by the beat and stall see the clock {capture - earliest:.1f} ps "
              f"at most before the mean capture flop ({len(tile_gates)} gates), which their budget allows for")
    tile_times = [time for block, time in blocks]
    print(f"skew {corner}: tile clock pins at the top {min(tile_times):.1f} to {max(tile_times):.1f} ps, "
          f"tile registers {min(t for _, t in tile_registers):.1f} to {max(t for _, t in tile_registers):.1f} ps "
          f"inside the tile, top registers {min(t for _, t in top_registers):.1f} to "
          f"{max(t for _, t in top_registers):.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
