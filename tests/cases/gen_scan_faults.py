#!/usr/bin/env python3
"""Writes a copy of a stitched tile netlist with one scan fault, for the scan shift check to reject.

cut:    the scan input of one flop in the middle of the file is tied low, which cuts its chain in two
enable: the scan enable of that flop is tied low, so it loads its functional input during the shift
"""
import argparse
import os
import re

FLOP = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\()(.*?)(\);)", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=("cut", "enable"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = list(FLOP.finditer(text))
    if not flops:
        raise SystemExit(f"no scan flops in {arguments.netlist}")
    flop = flops[len(flops) // 2]
    pin = "SI" if arguments.fault == "cut" else "SE"
    pins, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()])*\)", f".{pin}(1'b0)", flop.group(3))
    if count != 1:
        raise SystemExit(f"{flop.group(2)} has no {pin} pin")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text[:flop.start(3)] + pins + text[flop.end(3):])
    print(f"{arguments.fault}: {flop.group(2)}.{pin} tied low in {arguments.output}")


if __name__ == "__main__":
    main()
