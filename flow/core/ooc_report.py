#!/usr/bin/env python3
# ============================================================================
# ooc_report.py
# Resource and Fmax table of the control core runs
# ============================================================================
import re
import sys

TARGET_MHZ = 67.0
CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def cell_counts(log_path):
    counts = {}
    with open(log_path) as log:
        text = log.read()

    # Last statistics block of the log, which counts the whole design
    block = text[text.rfind("=== control_core ==="):]
    for cell in CELLS:
        match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", block, re.MULTILINE)
        if not match:
            sys.exit(f"FAIL no count of {cell} in {log_path}")
        counts[cell] = int(match.group(1))
    return counts


def main():
    counts = cell_counts(sys.argv[1])

    # A CCU2C holds two LUT4 and a DPR16X4 is built from two slices of LUTs
    luts = counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]
    print(f"LUT4 {counts['LUT4']}, CCU2C {counts['CCU2C']}, DPR16X4 {counts['TRELLIS_DPR16X4']}, "
          f"LUT equivalent {luts}")
    print(f"FF {counts['TRELLIS_FF']}, DP16KD {counts['DP16KD']}, MULT18X18D {counts['MULT18X18D']}")

    # The last figure of a log is the one after routing
    missed = 0
    for path in sys.argv[2:]:
        with open(path) as file:
            figures = re.findall(r"Max frequency for clock '(\w+)': ([0-9.]+) MHz", file.read())
        if not figures:
            sys.exit(f"FAIL no routed Fmax in {path}")
        name, achieved = figures[-1][0], float(figures[-1][1])
        verdict = "met" if achieved >= TARGET_MHZ else "MISSED"
        if achieved < TARGET_MHZ:
            missed += 1
        print(f"{path}: {name} {achieved:.2f} MHz, target {TARGET_MHZ} MHz, {verdict}")
    print(f"core-ooc: {len(sys.argv) - 2 - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
