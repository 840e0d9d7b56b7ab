#!/usr/bin/env python3
# ============================================================================
# ooc_report.py
# Resource and Fmax table of the control core runs
# ============================================================================
import re
import sys

TARGET_MHZ = 67.0
SYNTH_CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
PLACED_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]


def synth_counts(path):
    with open(path) as log:
        text = log.read()

    # Last statistics block of the log, which counts the whole design
    block = text[text.rfind("=== control_core ==="):]
    counts = {}
    for cell in SYNTH_CELLS:
        match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", block, re.MULTILINE)
        if not match:
            sys.exit(f"FAIL no count of {cell} in {path}")
        counts[cell] = int(match.group(1))
    return counts


def placed_counts(text, path):
    counts = {}
    for cell in PLACED_CELLS:
        match = re.search(rf"{cell}:\s+(\d+)/", text)
        if not match:
            sys.exit(f"FAIL no utilisation of {cell} in {path}")
        counts[cell] = int(match.group(1))
    return counts


def main():
    synth = synth_counts(sys.argv[1])
    print("synthesis: " + ", ".join(f"{cell} {synth[cell]}" for cell in SYNTH_CELLS))

    # The last figure of a log is the one after routing
    missed = 0
    for path in sys.argv[2:]:
        with open(path) as file:
            text = file.read()
        figures = re.findall(r"Max frequency for clock '(\w+)': ([0-9.]+) MHz", text)
        if not figures:
            sys.exit(f"FAIL no routed Fmax in {path}")
        placed = placed_counts(text, path)
        name, achieved = figures[-1][0], float(figures[-1][1])
        verdict = "met" if achieved >= TARGET_MHZ else "MISSED"
        if achieved < TARGET_MHZ:
            missed += 1
        print(f"{path}: " + ", ".join(f"{cell} {placed[cell]}" for cell in PLACED_CELLS))
        print(f"{path}: {name} {achieved:.2f} MHz, target {TARGET_MHZ} MHz, {verdict}")
    print(f"core-ooc: {len(sys.argv) - 2 - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
