#!/usr/bin/env python3
# ============================================================================
# show_paths.py
# Prints the critical paths of a nextpnr report
# ============================================================================

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: show_paths.py report.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)

    for critical in report["critical_paths"]:
        path = critical["path"]
        total = sum(segment["delay"] for segment in path)
        print(f"{critical['from']} -> {critical['to']}  {total:.2f} ns")
        for segment in path:
            if segment["type"] in ("clk-to-q", "logic", "setup"):
                print(f"    {segment['type']:8} {segment['delay']:5.2f} {segment['to']['cell'][:100]}")


if __name__ == "__main__":
    main()
