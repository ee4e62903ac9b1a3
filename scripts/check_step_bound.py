#!/usr/bin/env python3
"""Holds the step monitor's figures from a workload run to the traversal step bound."""
import re
import sys

STEP_BOUND = 18
FIGURES = ("step_packets", "step_stalled_packets", "step_unmatched_frames", "step_open_packets",
           "step_cycles_max", "step_steps_max")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_step_bound.py RUN.log")
    text = open(sys.argv[1]).read()
    figures = {}
    for name, value in re.findall(r"^FIGURE (step_\w+) (\S+)$", text, re.M):
        if not re.fullmatch(r"-?\d+", value):
            raise SystemExit("FAULT: figure %s is not a count: %s" % (name, value))
        figures[name] = int(value)
    faults = []
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        faults.append("the run printed no %s" % ", ".join(missing))
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL|ERROR|\$error|Assertion failed", text):
        faults.append("the workload run did not pass cleanly")
    if not missing:
        print("%d hit packets timed, %d of them stalled on the way; longest %d cycles, %d without the stalled "
              "cycles (bound %d)" % (figures["step_packets"], figures["step_stalled_packets"],
                                     figures["step_cycles_max"], figures["step_steps_max"], STEP_BOUND))
        if figures["step_packets"] == 0:
            faults.append("no packet was timed")
        if figures["step_unmatched_frames"] or figures["step_open_packets"]:
            faults.append("%d frames matched no packet and %d packets never wrote all frames"
                          % (figures["step_unmatched_frames"], figures["step_open_packets"]))
        if figures["step_steps_max"] > STEP_BOUND:
            faults.append("a packet took %d cycles from its node read to its frames written, above %d"
                          % (figures["step_steps_max"], STEP_BOUND))
    for fault in faults:
        print("FAULT: " + fault)
    if faults:
        sys.exit(1)
    print("step bound met")


if __name__ == "__main__":
    main()
