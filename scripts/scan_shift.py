#!/usr/bin/env python3
"""Scan shift check of a stitched netlist: trace every chain, then shift a pattern through all of them in
simulation and compare each scan output with its input after exactly the chain's length."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
TILE = "rtu_tile"
FABRIC_CHAIN = 15


class ScanError(Exception):
    pass


class Level:
    """Nets of one module with their loads and drivers."""

    def __init__(self, module, cell_ports=None):
        self.module = module
        self.cell_ports = cell_ports or {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.canonical = find
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                net = find(net)
                if self.output_pin(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_of = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.port_of[find(bit)] = bit
                if direction == "input":
                    self.driver[find(bit)] = (None, bit)

    def output_pin(self, cell, pin):
        if cell in self.cell_ports:
            return self.cell_ports[cell].get(pin.split("[")[0]) == "output"
        if cell.startswith("fake"):
            return pin.startswith("rd")
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")

    def pin_net(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        return None if net is None else self.canonical(net)


def follow_buffers(level, net):
    """Loads reached from a net through buffers and inverters, each with its inversion."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversion = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in level.port_of and level.module.ports.get(level.port_of[net].split("[")[0]) == "output":
            reached.append(((None, level.port_of[net]), inversion))
        for instance, pin in level.loads[net]:
            cell = level.module.instances[instance][0]
            if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = level.pin_net(instance, "Y")
                if output is not None:
                    pending.append((output, inversion ^ (1 if INVERTER.match(cell) else 0)))
            else:
                reached.append(((instance, pin), inversion))
    return reached


def source_port(level, net, limit=1024, depth=None):
    """The input port that drives a net through buffers, inverters and clock gates: a clock or the scan enable. The
    limit only stops a loop: repair after placement strings scan_en through more than 64 buffers. The number of
    cells passed is appended to depth, when given, for a port that was reached."""
    for cells in range(limit):
        driver = level.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance is None:
            if depth is not None:
                depth.append(cells)
            return pin
        cell = level.module.instances[instance][0]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = level.pin_net(instance, "A")
        elif CLOCK_GATE.match(cell):
            net = level.pin_net(instance, "CLK")
        else:
            return f"{cell} {instance}"
        if net is None:
            return None
    return None


def trace_chains(level, chains, tile_chains=None):
    """Chains from scan_in[k] to scan_out[k]: elements, length in flops, inversion and clock domain."""
    module = level.module
    traced = []
    used = set()
    for k in range(chains):
        net = level.canonical(f"scan_in[{k}]")
        elements = []
        length = 0
        inversion = 0
        domains = set()
        while True:
            candidates = []
            for (instance, pin), path_inversion in follow_buffers(level, net):
                if instance is None:
                    if pin == f"scan_out[{k}]":
                        candidates.append(("out", None, path_inversion))
                    elif pin.startswith("scan_out["):
                        candidates.append(("wrong out", pin, path_inversion))
                    continue
                cell = module.instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    candidates.append(("flop", instance, path_inversion))
                elif cell == TILE and pin.startswith("scan_in["):
                    candidates.append(("tile", (instance, int(pin[8:-1])), path_inversion))
            if len(candidates) != 1:
                where = elements[-1] if elements else f"scan_in[{k}]"
                found = ", ".join(f"{kind} {name}" for kind, name, _ in candidates) or "nothing"
                raise ScanError(f"chain {k} after {len(elements)} elements ({where}): {found}")
            kind, element, path_inversion = candidates[0]
            inversion ^= path_inversion
            if kind == "wrong out":
                raise ScanError(f"chain {k} ends at {element}")
            if kind == "out":
                break
            if element in used:
                raise ScanError(f"chain {k} meets {element} a second time")
            used.add(element)
            elements.append(element)
            if kind == "flop":
                length += 1
                inversion ^= 1
                domains.add(source_port(level, level.pin_net(element, "CLK")))
                net = level.pin_net(element, "QN")
            else:
                instance, tile_chain = element
                tile_length, tile_inversion = tile_chains[tile_chain]
                length += tile_length
                inversion ^= tile_inversion
                domains.add(source_port(level, level.pin_net(instance, "clk")))
                net = level.pin_net(instance, f"scan_out[{tile_chain}]")
            if net is None:
                raise ScanError(f"chain {k}: {element} has no output net")
        if len(domains) != 1 or None in domains or any(" " in str(domain) for domain in domains):
            raise ScanError(f"chain {k} is in clock domains {sorted(map(str, domains))}")
        traced.append({"chain": k, "elements": elements, "length": length, "invert": inversion,
                       "clock": domains.pop()})
    return traced, used


def check_structure(level, used, tile_chains=None):
    """Faults of a traced level: a scan flop or tile chain on no chain, a flop that is not a scan flop (the reset
    synchronizers aside), or a scan enable that does not come from scan_en."""
    problems = []
    deepest = (-1, "")
    for name, (cell, pins) in level.module.instances.items():
        if SCAN_FLOP.match(cell) and name not in used:
            problems.append(f"scan flop {name} is on no chain")
        elif OTHER_FLOP.match(cell) and not SCAN_FLOP.match(cell) and "reset" not in name:
            problems.append(f"flop {name} ({cell}) is not a scan flop")
        elif cell == TILE:
            for k in range(len(tile_chains)):
                if (name, k) not in used:
                    problems.append(f"chain {k} of {name} is on no chain")
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell) or cell == TILE:
            pin = "scan_en" if cell == TILE else "SE"
            depth = []
            root = source_port(level, level.pin_net(name, pin), depth=depth)
            if root != "scan_en":
                problems.append(f"{name}.{pin} comes from {root or 'no port'}, not scan_en")
            elif depth[0] > deepest[0]:
                deepest = (depth[0], f"{name}.{pin}")
    if deepest[1]:
        print(f"scan shift: scan_en reaches {deepest[1]} through {deepest[0]} cells, the most at this level")
    return problems


def write_bench_parameters(path, level_name, traced):
    lengths = ", ".join(str(chain["length"]) for chain in traced)
    inverts = ", ".join(str(chain["invert"]) for chain in traced)
    fabric = ", ".join("1" if chain["clock"] == "hclk" else "0" for chain in traced)
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/scan_shift.py from the traced chains of {level_name}\n")
        if level_name == "rtu_top":
            handle.write("`define SCAN_LEVEL_TOP\n")
        handle.write(f"localparam int CHAINS = {len(traced)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        handle.write(f"localparam bit FABRIC [CHAINS] = '{{{fabric}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--tile-netlist", help="stitched netlist of the tile, for the top")
    parser.add_argument("--library", action="append", default=[], help="cell and macro models")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", help="simulator command, given a file list with -f")
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Chains from the netlist; a chain that cannot be traced ends the check, other faults are listed and the
    # simulation still runs, so that it shows what they do
    try:
        tile_modules = netlist.read(arguments.tile_netlist or arguments.netlist)
        tile = Level(tile_modules[TILE])
        tile_traced, tile_used = trace_chains(tile, 8)
        problems = check_structure(tile, tile_used)
        if arguments.level == "tile":
            level_name, traced = TILE, tile_traced
        else:
            widths = {TILE: {port: abs(msb - lsb) + 1 for port, (msb, lsb) in tile.module.widths.items()}}
            top = Level(netlist.read(arguments.netlist, widths)["rtu_top"], {TILE: tile.module.ports})
            tile_chains = [(chain["length"], chain["invert"]) for chain in tile_traced]
            traced, used = trace_chains(top, 16, tile_chains)
            problems += check_structure(top, used, tile_chains)
            level_name = "rtu_top"

            # Chain 15 holds the fabric flops and the others the compute flops, as the interface specifies
            for chain in traced:
                expected = "hclk" if chain["chain"] == FABRIC_CHAIN else "clk"
                if chain["clock"] != expected:
                    problems.append(f"chain {chain['chain']} is clocked by {chain['clock']}, not {expected}")
    except (ScanError, netlist.NetlistError, KeyError) as error:
        print(f"scan shift: FAIL: {error}")
        return 1

    print(f"{'chain':>5} {'clock':>6} {'elements':>8} {'flops':>6} {'inverted':>8}")
    for chain in traced:
        print(f"{chain['chain']:>5} {chain['clock']:>6} {len(chain['elements']):>8} {chain['length']:>6} "
              f"{'yes' if chain['invert'] else 'no':>8}")
    print(f"scan shift: {level_name}, {len(traced)} chains, {sum(c['length'] for c in traced)} flops traced")
    for problem in problems[:20]:
        print(f"scan shift: fault: {problem}")
    if len(problems) > 20:
        print(f"scan shift: {len(problems) - 20} more faults")
    if arguments.trace_only:
        return 1 if problems else 0

    # Bench parameters and file list
    write_bench_parameters(os.path.join(arguments.out, "scan_chains.svh"), level_name, traced)
    files = [f"+incdir+{os.path.abspath(arguments.out)}"]
    files += [f"-v {os.path.abspath(path)}" for path in arguments.library]
    netlists = [arguments.netlist] + ([arguments.tile_netlist] if arguments.level == "top" else [])
    files += [os.path.abspath(path) for path in netlists]
    files.append(os.path.abspath(arguments.bench))
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Simulation: the bench prints one line per chain and a verdict
    if not arguments.simulator:
        print("scan shift: FAIL: no simulator command given")
        return 1
    log_path = os.path.join(arguments.out, "simulation.log")
    command = shlex.split(arguments.simulator) + ["-f", file_list]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    passed = [line for line in lines if re.match(r"^CHAIN \d+ PASS", line)]
    failed = [line for line in lines if re.match(r"^CHAIN \d+ FAIL", line)]
    for line in passed + failed:
        print(line)
    verdict = "SCAN SHIFT PASS" in lines
    if result.returncode != 0 or failed or len(passed) != len(traced) or not verdict or problems:
        for line in lines[-15:]:
            print(f"  | {line}")
        print(f"scan shift: FAIL ({len(passed)} of {len(traced)} chains passed, {len(problems)} structure faults, "
              f"exit {result.returncode}, log {log_path})")
        return 1
    print(f"scan shift: PASS, {len(traced)} chains of {level_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
