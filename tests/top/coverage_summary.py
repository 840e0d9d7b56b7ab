#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py
# Line coverage of the RTL per file, against a floor
# ============================================================================
import os
import re
import sys

annotated, summary, floor, merged, rtl = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4], sys.argv[5]

# Total as printed by verilator_coverage
match = re.search(r"Total coverage \((\d+)/(\d+)\) ([\d.]+)%", open(summary).read())
if not match:
    sys.exit("coverage_summary: no total in " + summary)
# verilator_coverage rounds its percentage down to a whole number, so the
# figure is taken from the counts
covered, points = int(match.group(1)), int(match.group(2))
percent = 100.0 * covered / points if points else 0.0

# Files with missed points, most missed first
rows = []
for name in sorted(os.listdir(annotated)):
    text = open(os.path.join(annotated, name)).read()
    missed = len(re.findall(r"^%\d{6}", text, re.M))
    hit = len(re.findall(r"^ \d{6}", text, re.M))
    rows.append((missed, hit, name))
rows.sort(reverse=True)

print(f"{'file':40s} {'missed':>7s} {'hit':>7s}")
for missed, hit, name in rows:
    print(f"{name:40s} {missed:7d} {hit:7d}")
# Files that hold no coverage point, either not instantiated or without lines
seen = set(re.findall(rb"rtl/[\w/]+\.sv", open(merged, "rb").read()))
sources = sorted(os.path.join(root, name) for root, _, names in os.walk(rtl) for name in names if name.endswith(".sv"))
absent = [path for path in sources if path.encode() not in seen]
print(f"files without a coverage point: {len(absent)}")
for path in absent:
    print(f"  {path}")

print(f"line coverage {covered}/{points} = {percent:.2f}%, floor {floor:.0f}%")
sys.exit(0 if percent >= floor else 1)
