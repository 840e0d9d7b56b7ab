#!/usr/bin/env python3
# ============================================================================
# hold_check.py
# Hold check of the routed design from its SDF
# ============================================================================
"""nextpnr-ecp5 reports setup only. This reads the SDF that it writes after
routing, finds the shortest data path from every register output to every
register input with a hold check in the same clock, and reports the worst
hold slack per clock. Clock skew is taken from the clock interconnect delays
of the same SDF, which is the clock model that nextpnr times setup with."""

import heapq
import os
import re
import sys
from collections import defaultdict

TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"

# Clock pins of the fabric, block RAM, multiplier, ALU and I/O registers.
# Every pin that a hold check refers to is taken as a clock pin as well.
CLOCK_PINS = re.compile(r"^(CLK|WCK|CLKA|CLKB|CLK[0-3])$")


def clean(name):
    return name.replace("\\", "")


def parse(path):
    cell_type = None
    instance = None
    cell_types = {}                 # instance -> cell type
    edges = defaultdict(list)       # pin -> [(pin, minimum delay)]
    drivers = {}                    # sink pin -> (source pin, interconnect delay)
    paths = []                      # (source pin, sink pin, minimum delay) within a cell
    hold_checks = []                # (data pin, clock pin, hold time)

    for line in open(path):
        line = line.strip()
        if line.startswith("(CELLTYPE"):
            cell_type = line.split('"')[1]
        elif line.startswith("(INSTANCE"):
            instance = clean(line[len("(INSTANCE"):].rstrip(")").strip())
            cell_types[instance] = cell_type
        elif line.startswith("(INTERCONNECT"):
            match = re.match(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE, line)
            if not match:
                sys.exit(f"hold_check: cannot parse {line}")
            source, sink = clean(match.group(1)), clean(match.group(2))
            delay = float(match.group(3))
            edges[source].append((sink, delay))
            drivers[sink] = (source, delay)
        elif line.startswith("(IOPATH"):
            match = re.match(r"\(IOPATH (?:\((?:posedge|negedge) )?(\w+)\)? (\w+) " + TRIPLE, line)
            if not match:
                sys.exit(f"hold_check: cannot parse {line}")
            paths.append((f"{instance}/{match.group(1)}", f"{instance}/{match.group(2)}",
                          float(match.group(3))))
        elif line.startswith("(SETUPHOLD"):
            match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\w+)\) \((?:posedge|negedge) (\w+)\) "
                             + TRIPLE + " " + TRIPLE, line)
            if not match:
                sys.exit(f"hold_check: cannot parse {line}")
            hold_checks.append((f"{instance}/{match.group(1)}", f"{instance}/{match.group(2)}",
                                float(match.group(8))))
        elif line.startswith(("(SETUP", "(HOLD", "(RECOVERY", "(REMOVAL", "(RECREM", "(WIDTH", "(PERIOD")):
            sys.exit(f"hold_check: unhandled timing check {line}")

    # Clock pins, then the clock-to-output paths that launch from them
    clock_pins = {clock_pin for _, clock_pin, _ in hold_checks}
    for source, _, _ in paths:
        if CLOCK_PINS.match(source.rsplit("/", 1)[1]):
            clock_pins.add(source)
    clock_to_out = []               # (output pin, clock pin, minimum clock-to-output)
    for source, sink, delay in paths:
        if source in clock_pins:
            clock_to_out.append((sink, source, delay))
        else:
            edges[source].append((sink, delay))
    return cell_types, edges, drivers, clock_to_out, hold_checks


def cell_of(pin):
    return pin.rsplit("/", 1)[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_check.py routed.sdf summary.txt")
    if not os.path.isfile(sys.argv[1]):
        sys.exit(f"hold_check: missing SDF {sys.argv[1]}")
    cell_types, edges, drivers, clock_to_out, hold_checks = parse(sys.argv[1])
    if not hold_checks or not clock_to_out:
        sys.exit("hold_check: no register timing found in the SDF")

    # A check on a clock pin without a net cannot be given a clock. nextpnr
    # also writes clock-to-output paths for the unused port of a block RAM,
    # whose clock pin has no net, and those are dropped only when their
    # outputs drive nothing.
    unattributed = sorted({clock_pin for _, clock_pin, _ in hold_checks if clock_pin not in drivers})
    idle = [launch for launch in clock_to_out if launch[1] not in drivers]
    unattributed += sorted({clock_pin for output, clock_pin, _ in idle if output in edges} - set(unattributed))
    if unattributed:
        for clock_pin in unattributed:
            print(f"hold_check: no clock net on {clock_pin} ({cell_types.get(cell_of(clock_pin))})",
                  file=sys.stderr)
        sys.exit(f"hold_check: {len(unattributed)} clock pins with hold checks or launches "
                 "cannot be attributed to a clock")

    # Launch points grouped by clock, with their arrival time
    launches = defaultdict(list)
    for output, clock_pin, delay in clock_to_out:
        if clock_pin not in drivers:
            continue
        source, clock_delay = drivers[clock_pin]
        launches[source].append((output, clock_delay + delay))

    lines = []
    failures = 0
    worst_by_type = {}
    for clock, starts in sorted(launches.items()):
        arrival = {}
        queue = [(time, pin) for pin, time in starts]
        heapq.heapify(queue)
        while queue:
            time, pin = heapq.heappop(queue)
            if pin in arrival:
                continue
            arrival[pin] = time
            for sink, delay in edges.get(pin, ()):
                if sink not in arrival:
                    heapq.heappush(queue, (time + delay, sink))

        worst = None
        checked = 0
        for data_pin, clock_pin, hold in hold_checks:
            source, clock_delay = drivers[clock_pin]
            if source != clock or data_pin not in arrival:
                continue
            checked += 1
            slack = arrival[data_pin] - clock_delay - hold
            if worst is None or slack < worst[0]:
                worst = (slack, data_pin)
            cell_type = cell_types.get(cell_of(data_pin))
            entry = worst_by_type.setdefault(cell_type, [0, None])
            entry[0] += 1
            if entry[1] is None or slack < entry[1][0]:
                entry[1] = (slack, data_pin, clock.split("/")[0])
        if checked == 0:
            continue
        status = "met" if worst[0] >= 0 else "FAILED"
        failures += worst[0] < 0
        lines.append(f"{clock.split('/')[0]:44} {checked:7} checks  worst hold slack "
                     f"{worst[0] / 1000:6.3f} ns at {worst[1]}  {status}")

    if not lines:
        sys.exit("hold_check: no same-clock register paths found")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Worst endpoint of each cell type, for the record
    print()
    if idle:
        print(f"{len(idle)} clock-to-output paths on clock pins without a net, driving nothing, dropped")
    for cell_type, (checked, (slack, data_pin, clock)) in sorted(worst_by_type.items()):
        print(f"{cell_type:12} {checked:7} checks  worst hold slack {slack / 1000:6.3f} ns at {data_pin} ({clock})")
    if failures:
        sys.exit(f"hold_check: {failures} clocks with negative hold slack")


if __name__ == "__main__":
    main()
