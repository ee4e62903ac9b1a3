#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets of its level.

Usage: check_floorplan.py LEVEL PLACED.def, with the level's flow settings in the environment (make exports them).
"""
import os
import re
import sys
from collections import defaultdict


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, nx, ny, sx, sy = (float(v) for v in m.groups())
        rows.append((x / unit, y / unit, (x + nx * sx) / unit, (y + ny * max(sy, 1)) / unit))
    components = {}
    for words in statements(text, "COMPONENTS"):
        place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM", "COVER")]
        where = None
        if place:
            i = place[0]
            where = (float(words[i + 2]) / unit, float(words[i + 3]) / unit, words[i + 5], words[i])
        components[words[1]] = (words[2], where)
    pins = {}
    for words in statements(text, "PINS"):
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED")]
        where = (float(words[place[0] + 2]) / unit, float(words[place[0] + 3]) / unit) if place else None
        net = words[words.index("NET") + 1] if "NET" in words else None
        pins[words[1]] = (layer, where, net)
    nets = {}
    for words in statements(text, "NETS"):
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)", " ".join(words[2:]))
    blockages = []
    match = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if match:
        for m in re.finditer(r"- PLACEMENT[^;]*?RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", match.group(0)):
            blockages.append([float(v) / unit for v in m.groups()])
    special_layers = set(re.findall(r"^\s*(?:\+ ROUTED|NEW)\s+(M\d+)", re.search(
        r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0), re.M)) if "SPECIALNETS" in text else set()
    return unit, die, rows, components, pins, nets, blockages, special_layers


def next_element(net, loads, components, end):
    """The next scan element behind a net, through buffers and inverters only: (instance, output pin) or "end"."""
    seen = set()
    frontier = [net]
    while frontier:
        following = []
        for current in frontier:
            if current == end:
                return "end"
            seen.add(current)
            for inst, pin in loads[current]:
                master = components.get(inst, (None,))[0]
                if master is None:
                    continue
                if pin == "SI":
                    return (inst, "QN")
                if master == "rtu_tile" and pin.startswith("scan_in"):
                    return (inst, pin.replace("scan_in", "scan_out"))
        for current in frontier:
            for inst, pin in loads[current]:
                master = components.get(inst, (None,))[0]
                if master and master.startswith(("BUF", "HB", "INV")) and pin == "A":
                    out = driver_net_of(inst)
                    if out and out not in seen:
                        following.append(out)
        frontier = following
    return None


def box(component, sizes):
    master, (x, y, orient, _) = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    level, path = sys.argv[1], sys.argv[2]
    env = os.environ
    sizes = lef_sizes([env["SC_LEF"]] + env["ADDITIONAL_LEFS"].split())
    unit, die, rows, components, pins, nets, blockages, special_layers = read_def(path)
    faults = []

    macros = {n: c for n, c in components.items() if sizes.get(c[0], (0, 0))[0] > 5 and c[0].startswith(("fake", "rtu_"))}
    unplaced = [n for n, c in components.items() if c[1] is None]
    if unplaced:
        faults.append("%d instances unplaced, such as %s" % (len(unplaced), unplaced[0]))

    # Utilization: cells, taps and macros over the core
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    if macros:
        for name, component in macros.items():
            core = (min(core[0], box(component, sizes)[0]), min(core[1], box(component, sizes)[1]),
                    max(core[2], box(component, sizes)[2]), max(core[3], box(component, sizes)[3]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
               if c[0] in sizes and not c[0].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / core_area
    target = float(env["CORE_UTILIZATION"])
    print("utilization %.1f%% of a %.2f x %.2f um core (target %s)" % (utilization, core[2] - core[0], core[3] - core[1],
                                                                   "%.0f%%" % target if target else "none"))
    if target and abs(utilization - target) > 2.0:
        faults.append("utilization %.1f%% is not within 2 points of %.0f%%" % (utilization, target))

    # Keep-outs: no cell in a macro's halo or a placement blockage
    halo = [float(v) for v in env["MACRO_PLACE_HALO"].split()]
    keep_outs = [list(b) for b in blockages]
    for name, component in macros.items():
        b = box(component, sizes)
        keep_outs.append([b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1]])
    if len(blockages) < len(macros):
        faults.append("%d macros but only %d placement keep-outs" % (len(macros), len(blockages)))
    intruders = 0
    for name, component in components.items():
        if name in macros or component[1] is None or component[0] not in sizes:
            continue
        if component[0].startswith("TAPCELL"):
            continue
        cell = box(component, sizes)
        if any(overlap(cell, k) for k in keep_outs):
            intruders += 1
    if intruders:
        faults.append("%d cells inside macro keep-outs" % intruders)

    # Macro orientation
    for name, component in macros.items():
        names = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
        allowed = [names.get(o, o) for o in env["MACRO_ORIENTATION"].split()]
        orient = component[1][2]
        if level == "rtu_top" and component[0] == "rtu_tile":
            allowed = ["N"] if box(component, sizes)[1] > (die[1] + die[3]) / 2 else ["FS"]
        if orient not in allowed:
            faults.append("macro %s is %s, not %s" % (name, orient, " or ".join(allowed)))
        if component[1][3] not in ("FIXED", "FIRM"):
            faults.append("macro %s is not fixed" % name)

    # Pin sides
    def side(where):
        x, y = where
        gaps = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        return min(gaps, key=gaps.get)

    if level == "rtu_tile":
        rules = [(r".*", {"bottom": "south", "top": "north", "left": "west", "right": "east"}[env["PIN_EDGE"]])]
    else:
        rules = [(r"l1_", "north"), (r"(disp|done|tmax)_", "west"), (r"leaf_", "east"), (r".*", "south")]
    max_layer = int(env["MAX_ROUTING_LAYER"][1:])
    for name, (layer, where, _) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if where is None:
            faults.append("pin %s is not placed" % name)
            continue
        wanted = next(s for pattern, s in rules if re.match(pattern, name))
        if side(where) != wanted:
            faults.append("pin %s is on the %s edge, not %s" % (name, side(where), wanted))
        if layer and int(layer[1:]) > max_layer:
            faults.append("pin %s is on %s, above %s" % (name, layer, env["MAX_ROUTING_LAYER"]))

    # Routing layers and grid
    if (env["MIN_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"]) != tuple(env["ROUTING_LAYERS_PLANNED"].split()):
        faults.append("signal layers %s-%s, planned %s" % (env["MIN_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"],
                                                         "-".join(env["ROUTING_LAYERS_PLANNED"].split())))
    planned = set(env["GRID_LAYERS_PLANNED"].split())
    top_supply = max(int(layer[1:]) for layer in planned)
    if not planned <= special_layers or any(int(layer[1:]) > top_supply for layer in special_layers):
        faults.append("grid on %s, planned straps on %s" % (" ".join(sorted(special_layers)), " ".join(sorted(planned))))

    # Scan chains: from each scan_in port through SI and QN (and buffers) to its scan_out port
    loads = defaultdict(list)
    driver_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
            driver_net[(inst, pin)] = net
    pin_net = {name: net for name, (_, _, net) in pins.items()}
    global driver_net_of
    driver_net_of = lambda inst: driver_net.get((inst, "Y"))
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    chained = set()
    chains = int(env["SCAN_CHAINS"])
    for k in range(chains):
        net = pin_net.get("scan_in[%d]" % k)
        end = pin_net.get("scan_out[%d]" % k)
        length = 0
        for _ in range(len(components) + 1):
            if net is None or net == end:
                break
            step = next_element(net, loads, components, end)
            if step is None or step == "end":
                net = end if step == "end" else None
                break
            if step in chained:
                faults.append("scan chain %d loops at %s" % (k, step[0]))
                break
            chained.add(step)
            length += 1
            net = driver_net.get(step)
        if net is None or net != end or length == 0:
            faults.append("scan chain %d does not reach scan_out[%d]" % (k, k))
        else:
            print("scan chain %d: %d elements" % (k, length))
    missing = scan_flops - {inst for inst, _ in chained}
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    for fault in faults:
        print("FAULT: " + fault)
    if faults:
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
