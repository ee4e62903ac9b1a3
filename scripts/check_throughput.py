#!/usr/bin/env python3
"""Holds the sustained workload's ray-node tests per cycle to the goal, from runs of the workload on many seeds.

Each log is one run of the bench's workload with +windows=N: it gives TESTS/CYCLES in N windows of 12,500 cycles,
the first of them the steady window. The rate monitor beside the bench adds, for each window, what the gatherer
issued and each lane's mean ready-queue occupancy. A window below LOW tests per cycle is in the low state; a seed
whose windows stay below it from some window to its last has entered the low state there.
"""
import argparse
import re
import sys

GOAL = 3.6
LOW = 1.5
WINDOW_RE = re.compile(r"^window (\d+) of (\d+): (\d+) tests in (\d+) cycles, ([0-9.]+) per cycle$")
PACKETS_RE = re.compile(r"^monitor window (\d+): (\d+) packets, ([0-9.]+) rays each, (\d+) full, (\d+) decision steps, "
                        r"(\d+) stalled cycles$")
QUEUED_RE = re.compile(r"^monitor window (\d+): mean queued rays by lane((?: [0-9.]+){8})$")
IDLE_RE = re.compile(r"^monitor window (\d+): mean idle slots by lane((?: [0-9.]+){8})$")


def read_run(path, windows):
    """Returns the seed, the windows as (tests, cycles) and the monitor's lines by window, or raises a fault."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit("FAULT: cannot read %s: %s" % (path, error))
    lines = text.splitlines()
    seeds = [int(found) for found in re.findall(r"^run workload, seed (\d+)$", text, re.M)]
    if len(seeds) != 1:
        raise SystemExit("FAULT: %s is not one run of the workload" % path)
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"BENCH FAIL|ERROR|\$error|Assertion failed", text):
        raise SystemExit("FAULT: the run in %s did not pass cleanly" % path)
    rates = {}
    monitor = {}
    for line in lines:
        if line.startswith("window "):
            found = WINDOW_RE.match(line)
            if not found:
                raise SystemExit("FAULT: %s: unparsed line: %s" % (path, line))
            index, total, tests, cycles, rate = found.groups()
            if int(total) != windows:
                raise SystemExit("FAULT: %s ran %s windows, not %d" % (path, total, windows))
            tests, cycles = int(tests), int(cycles)
            if not 12400 <= cycles <= 12700:
                raise SystemExit("FAULT: %s: window %s has %d cycles, not about 12,500" % (path, index, cycles))
            if abs(tests / cycles - float(rate)) > 0.0006:
                raise SystemExit("FAULT: %s: window %s gives %s per cycle for %d tests in %d cycles"
                                 % (path, index, rate, tests, cycles))
            rates[int(index)] = (tests, cycles)
        elif line.startswith("monitor window "):
            for kind, pattern in (("packets", PACKETS_RE), ("queued", QUEUED_RE), ("idle", IDLE_RE)):
                found = pattern.match(line)
                if found:
                    values = found.groups()
                    if kind == "packets":
                        figures = (int(values[1]), float(values[2]), int(values[3]), int(values[4]), int(values[5]))
                    else:
                        figures = tuple(float(value) for value in values[1].split())
                    monitor.setdefault(int(values[0]), {})[kind] = figures
                    break
            else:
                raise SystemExit("FAULT: %s: unparsed line: %s" % (path, line))
    missing = [index for index in range(1, windows + 1) if index not in rates]
    if missing:
        raise SystemExit("FAULT: %s has no window %s" % (path, ", ".join(str(index) for index in missing)))
    incomplete = [index for index in range(1, windows + 1) if len(monitor.get(index, {})) != 3]
    if incomplete:
        raise SystemExit("FAULT: %s has no rate monitor lines for window %s"
                         % (path, ", ".join(str(index) for index in incomplete)))
    return seeds[0], [rates[index] for index in range(1, windows + 1)], monitor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", type=int, required=True, help="windows that each run must give")
    parser.add_argument("logs", nargs="+", help="one log for each seed")
    arguments = parser.parse_args()

    runs = {}
    for path in arguments.logs:
        seed, windows, monitor = read_run(path, arguments.windows)
        if seed in runs:
            raise SystemExit("FAULT: seed %d is given twice" % seed)
        runs[seed] = (windows, monitor)

    tests = sum(window[0] for windows, _ in runs.values() for window in windows)
    cycles = sum(window[1] for windows, _ in runs.values() for window in windows)
    sustained = tests / cycles
    print("rates of %d seeds in %d windows of 12,500 cycles (window 1 is the steady window):"
          % (len(runs), arguments.windows))
    entered = {}
    left = []
    state_sums = {"high": [0, 0], "low": [0, 0]}
    for seed in sorted(runs):
        windows, _ = runs[seed]
        rates = [window[0] / window[1] for window in windows]
        print("seed %3d: %s" % (seed, " ".join("%.2f" % rate for rate in rates)))
        for index, rate in enumerate(rates):
            if rate < LOW and any(later >= LOW for later in rates[index + 1:]):
                left.append(seed)
                break
        for index in range(len(rates)):
            if all(rate < LOW for rate in rates[index:]):
                entered[seed] = index + 1
                break
        for window, rate in zip(windows, rates):
            state = "low" if rate < LOW else "high"
            state_sums[state][0] += window[0]
            state_sums[state][1] += window[1]
    first_rates = sorted(windows[0][0] / windows[0][1] for windows, _ in runs.values())
    print("window 1 alone: %.3f to %.3f, mean %.3f" % (first_rates[0], first_rates[-1],
                                                      sum(first_rates) / len(first_rates)))
    for state in ("high", "low"):
        if state_sums[state][1]:
            print("windows %s %.1f: %.3f tests per cycle over %d cycles"
                  % ("at or above" if state == "high" else "below", LOW, state_sums[state][0] / state_sums[state][1],
                     state_sums[state][1]))
    print("low state (below %.1f to the end of the run) reached by %d of %d seeds%s; %d left it"
          % (LOW, len(entered), len(runs),
             ", in window " + ", ".join("%d (seed %d)" % (entered[seed], seed) for seed in sorted(entered,
                                                                                                  key=entered.get))
             if entered else "", len(left)))

    # What the gatherer issued and how the lanes stood, in the last window of the seeds that ended low and of
    # those that did not
    for label, seeds in (("ended in the low state", sorted(entered)),
                         ("ended above it", sorted(seed for seed in runs if seed not in entered))):
        if not seeds:
            continue
        last = [runs[seed][1][arguments.windows] for seed in seeds]
        count = len(last)
        packets, rays, full, steps, stalls = (sum(column) / count
                                              for column in zip(*(item["packets"] for item in last)))
        fullest = [item["queued"].index(max(item["queued"])) for item in last]
        deepest = sum(item["queued"][lane] for item, lane in zip(last, fullest)) / count
        others = sum((sum(item["queued"]) - item["queued"][lane]) / 7 for item, lane in zip(last, fullest)) / count
        deepest_idle = sum(item["idle"][lane] for item, lane in zip(last, fullest)) / count
        other_idle = sum((sum(item["idle"]) - item["idle"][lane]) / 7 for item, lane in zip(last, fullest)) / count
        print("last window, mean of the seeds that %s (%d): %.0f packets of %.2f rays (%.0f full), %.0f decision steps, "
              "%.0f stalled cycles; the fullest lane's queue holds %.1f rays and %.1f of its slots are idle, the "
              "other lanes' %.1f and %.1f" % (label, count, packets, rays, full, steps, stalls, deepest, deepest_idle,
                                              others, other_idle))

    print("sustained: %.3f ray-node tests per cycle, %d tests in %d cycles (goal at least %.1f)"
          % (sustained, tests, cycles, GOAL))
    if sustained < GOAL:
        print("FAULT: the sustained figure %.3f is below the goal %.1f" % (sustained, GOAL))
        sys.exit(1)
    print("sustained throughput goal met")


if __name__ == "__main__":
    main()
