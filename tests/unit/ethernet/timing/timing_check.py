#!/usr/bin/env python3
# ============================================================================
# timing_check.py
# Compares nextpnr clock results with their targets
# ============================================================================

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: timing_check.py report.json summary.txt")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)

    # Targets are passed to nextpnr by ethernet_clocks.py; every one of them
    # must appear in the report
    targets = {"clk_eth": 167.0, "clk_eth_rx": 167.0, "clk_sample": 107.0, "clk_ctl": 67.0}
    lines = [f"{'clock':<12} {'target MHz':>10} {'achieved MHz':>13}  result"]
    failed = False
    for clock, target in targets.items():
        entry = report.get("fmax", {}).get(clock)
        if entry is None:
            lines.append(f"{clock:<12} {target:>10.1f} {'missing':>13}  FAIL")
            failed = True
            continue
        achieved = entry["achieved"]
        result = "pass" if achieved >= target else "FAIL"
        failed = failed or achieved < target
        lines.append(f"{clock:<12} {target:>10.1f} {achieved:>13.2f}  {result}")

    utilization = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "MULT18X18D"):
        if cell in utilization:
            lines.append(f"{cell:<12} {utilization[cell]['used']:>10} of {utilization[cell]['available']}")

    text = "\n".join(lines) + "\n"
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
