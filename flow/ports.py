#!/usr/bin/env python3
# ============================================================================
# ports.py
# Port pins and standards of the packed design, bank table
# ============================================================================
"""Checks the pin, I/O standard and differential termination of every port
of the packed design and of the routed configuration, and writes the bank
table."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pinplan  # noqa: E402

SIDES = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 5: "bottom", 6: "left", 7: "left",
         8: "bottom"}


def fail(message):
    sys.exit(f"ports: {message}")


def fail_on(problems, message):
    for problem in problems:
        print(f"ports: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} {message}")

# ----------------------------------------------------------------------------
# Packed design against the plan
# ----------------------------------------------------------------------------

def check(path):
    if not path.is_file():
        fail(f"missing packed netlist {path}")
    design = json.loads(path.read_text())
    module = next(iter(design["modules"].values()))

    cells = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                cells[bit] = (name, cell)

    planned = {pinplan.port_name(port, bit): (pin, standard, pinplan.termination(direction, standard))
               for port, bit, pin, direction, standard, _ in pinplan.PLAN}
    problems = []
    seen = set()
    for port, info in sorted(module["ports"].items()):
        width = len(info["bits"])
        for index, bit in enumerate(info["bits"]):
            name = port if width == 1 else f"{port}[{index}]"
            seen.add(name)
            if name not in planned:
                problems.append(f"{name}: not in the pin plan")
                continue
            if bit not in cells:
                problems.append(f"{name}: no I/O cell")
                continue
            attributes = cells[bit][1]["attributes"]
            pin, standard, resistor = planned[name]
            location = attributes.get("LOC")
            io_type = attributes.get("IO_TYPE")
            # nextpnr marks a string attribute with a trailing space
            termination = attributes.get("DIFFRESISTOR", "").strip() or None
            if location != pin:
                problems.append(f"{name}: on pin {location or 'none'}, planned {pin}")
            if io_type != standard:
                problems.append(f"{name}: standard {io_type or 'none'}, planned {standard}")
            if termination != resistor:
                problems.append(f"{name}: DIFFRESISTOR {termination or 'none'}, planned {resistor or 'none'}")
            if not attributes.get("BEL"):
                problems.append(f"{name}: I/O cell not placed")
            if location == pin and io_type == standard and termination == resistor:
                print(f"{name:24} {location:5} {io_type:9} {termination or '-'}")
    for name in sorted(set(planned) - seen):
        problems.append(f"{name}: planned but not a port of the design")

    fail_on(problems, "port bits off their plan")
    print(f"ports: {len(seen)} port bits on their planned pins, standards and terminations")

# ----------------------------------------------------------------------------
# Termination in the routed configuration
# ----------------------------------------------------------------------------

def config(path):
    if not path.is_file():
        fail(f"missing configuration {path}")
    tiles = {}
    tile = None
    for line in path.read_text().splitlines():
        if line.startswith(".tile "):
            tile = tiles.setdefault(line.split()[1].split(":")[0], {})
        elif line.startswith("enum: ") and tile is not None:
            _, setting, value = line.split()
            tile[setting] = value

    # nextpnr writes the buffer settings of the A pin of a left or right
    # pair into the tile one row below the pin
    package, _, _ = pinplan.load_database()
    planned = 0
    problems = []
    for port, bit, pin, direction, standard, _ in pinplan.PLAN:
        resistor = pinplan.termination(direction, standard)
        if resistor is None:
            continue
        planned += 1
        site = package[pin]
        name = f"MIB_R{site['row'] + 1}C{site['col']}"
        value = tiles.get(name, {}).get(f"PIO{site['pio']}.DIFFRESISTOR")
        if value != resistor:
            problems.append(f"{pinplan.port_name(port, bit)}: {name} PIO{site['pio']}.DIFFRESISTOR "
                            f"{value or 'not set'}, planned {resistor}")
        else:
            print(f"{pinplan.port_name(port, bit):24} {pin:5} {name} PIO{site['pio']}.DIFFRESISTOR {value}")
    enabled = sum(1 for settings in tiles.values() for setting, value in settings.items()
                  if setting.endswith(".DIFFRESISTOR") and value != "OFF")
    if enabled != planned:
        problems.append(f"{enabled} buffers with a differential resistor, {planned} planned")

    fail_on(problems, f"terminations off their plan in {path}")
    print(f"ports: {planned} differential inputs terminated in the configuration, no others")

# ----------------------------------------------------------------------------
# Bank table
# ----------------------------------------------------------------------------

def banks(path):
    package, metadata, site_pins = pinplan.load_database()
    bonded = {}
    for pin, site in package.items():
        bank = metadata[(site["row"], site["col"], site["pio"])]["bank"]
        bonded[bank] = bonded.get(bank, 0) + 1

    usage = {}
    for port, bit, pin, direction, standard, _ in pinplan.PLAN:
        site = package[pin]
        bank = metadata[(site["row"], site["col"], site["pio"])]["bank"]
        entry = usage.setdefault(bank, {"single": 0, "pairs": 0, "standards": set(), "in": 0, "out": 0})
        if standard == "LVDS":
            entry["pairs"] += 1
        else:
            entry["single"] += 1
        entry["standards"].add(standard)
        entry["in" if direction == "in" else "out"] += 1

    header = ["Bank", "Side", "VCCIO", "Standards", "Single-ended", "LVDS pairs", "Pins used", "Bonded"]
    rows = []
    for bank in sorted(bonded):
        entry = usage.get(bank)
        if entry is None:
            rows.append([str(bank), SIDES.get(bank, "-"), "-", "unused", "0", "0", "0", str(bonded[bank])])
            continue
        used = entry["single"] + 2 * entry["pairs"]
        rows.append([str(bank), SIDES.get(bank, "-"), "2.5 V", ", ".join(sorted(entry["standards"])),
                     str(entry["single"]), str(entry["pairs"]), str(used), str(bonded[bank])])

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
    ruler = ".. " + "=" * 76
    text = [ruler, f".. {path.name}", ".. Bank table, generated by flow/ports.py", ruler, "",
            rule, line(header), rule] + [line(row) for row in rows] + [rule]
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=("check", "config", "banks"))
    parser.add_argument("path", type=Path)
    arguments = parser.parse_args()
    if arguments.stage == "check":
        check(arguments.path)
    elif arguments.stage == "config":
        config(arguments.path)
    else:
        banks(arguments.path)


if __name__ == "__main__":
    main()
