#!/usr/bin/env python3
# ============================================================================
# observation_timing.py
# Table of observation out-of-context runs per seed
# ============================================================================
import re
import sys
from pathlib import Path

TARGET_MHZ = 107.0
CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]


def parse(log):
    text = log.read_text()
    frequencies = re.findall(r"Max frequency for clock 'clk_sample': ([0-9.]+) MHz", text)
    if not frequencies:
        raise ValueError(f"{log}: no clk_sample frequency")
    row = {"mhz": float(frequencies[-1])}
    for cell in CELLS:
        match = re.search(rf"{cell}:\s+(\d+)/", text)
        if not match:
            raise ValueError(f"{log}: no {cell} count")
        row[cell] = int(match.group(1))
    return row


def main():
    if "--" not in sys.argv or len(sys.argv) < 5:
        sys.exit("usage: observation_timing.py BUILD UNIT... -- SEED...")
    split = sys.argv.index("--")
    build = Path(sys.argv[1])
    units = sys.argv[2:split]
    seeds = sys.argv[split + 1:]

    # A missing log or figure counts as a miss, like a seed under 107 MHz
    failed = False
    print(f"| Unit | Seed | Fmax (MHz) | {' | '.join(CELLS)} |")
    print("|---|---:|---:|" + "---:|" * len(CELLS))
    for unit in units:
        for seed in seeds:
            log = build / f"timing-{unit}-seed{seed}" / "nextpnr.log"
            try:
                row = parse(log)
            except (OSError, ValueError) as error:
                print(f"| {unit} | {seed} | missing | {error} |")
                failed = True
                continue
            mark = "" if row["mhz"] >= TARGET_MHZ else " (miss)"
            failed = failed or row["mhz"] < TARGET_MHZ
            counts = " | ".join(str(row[cell]) for cell in CELLS)
            print(f"| {unit} | {seed} | {row['mhz']:.2f}{mark} | {counts} |")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
