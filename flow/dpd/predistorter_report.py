#!/usr/bin/env python3
# ============================================================================
# predistorter_report.py
# Predistorter resource growth and timing summary
# ============================================================================
import argparse
import json
import pathlib
import re
import sys

GROWTH_LIMIT = 0.10
SAMPLE_TARGET_MHZ = 107.0


def fail(message):
    print(f"predistorter_report: {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def growth(three, four):
    return (four - three) / three if three else float("inf")


def print_table(rows):
    print(f"{'resource':<14}{'3 taps':>10}{'4 taps':>10}{'growth':>10}")
    for name, three, four in rows:
        print(f"{name:<14}{three:>10}{four:>10}{100.0 * growth(three, four):>9.1f}%")


# ----------------------------------------------------------------------------
# Synthesis counts
# ----------------------------------------------------------------------------

def synth(arguments):
    counts = {}
    for taps, path in ((3, arguments.three), (4, arguments.four)):
        cells = load(path).get("design", {}).get("num_cells_by_type")
        if cells is None:
            fail(f"{path} has no cell counts")
        counts[taps] = {
            "LUT4+2xCCU2C": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0),
            "TRELLIS_FF": cells.get("TRELLIS_FF", 0),
            "DP16KD": cells.get("DP16KD", 0),
            "MULT18X18D": cells.get("MULT18X18D", 0),
        }
    rows = [(name, counts[3][name], counts[4][name]) for name in counts[3]]
    print_table(rows)
    check_growth(rows)


def check_growth(rows):
    missed = []
    for name, three, four in rows:
        if three == 0:
            missed.append(f"{name} absent from the three-tap build")
        elif growth(three, four) > GROWTH_LIMIT:
            missed.append(f"{name} grows by {100.0 * growth(three, four):.1f}%")
    if missed:
        fail("; ".join(missed))
    print(f"growth within {100 * GROWTH_LIMIT:.0f}% for every resource")


# ----------------------------------------------------------------------------
# Place-and-route reports
# ----------------------------------------------------------------------------

def pnr(arguments):
    folder = pathlib.Path(arguments.folder)
    reports = sorted(folder.glob("report_t*_s*.json"))
    if not reports:
        fail(f"no reports in {folder}")
    utilization = {}
    fmax_rows = []
    missed = []
    for path in reports:
        match = re.match(r"report_t(\d)_s(\d+)\.json", path.name)
        taps, seed = int(match.group(1)), int(match.group(2))
        report = load(path)
        try:
            achieved = {clock: value["achieved"] for clock, value in report["fmax"].items()}
            used = {cell: value["used"] for cell, value in report["utilization"].items()}
        except (KeyError, TypeError):
            fail(f"{path} lacks fmax or utilization")
        if "clk_sample" not in achieved or "clk_ctl" not in achieved:
            fail(f"{path} does not time both clocks")
        utilization.setdefault(taps, used)
        fmax_rows.append((taps, seed, achieved["clk_sample"], achieved["clk_ctl"]))
        if achieved["clk_sample"] < SAMPLE_TARGET_MHZ:
            missed.append(f"TAPS={taps} seed {seed} clk_sample {achieved['clk_sample']:.1f} MHz")
    if set(utilization) != {3, 4}:
        fail("reports for both tap counts are needed")

    print(f"{'taps':<6}{'seed':>6}{'clk_sample MHz':>16}{'clk_ctl MHz':>14}")
    for taps, seed, sample, control in fmax_rows:
        print(f"{taps:<6}{seed:>6}{sample:>16.1f}{control:>14.1f}")
    print()
    names = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
    rows = [(name, utilization[3].get(name, 0), utilization[4].get(name, 0)) for name in names]
    print_table(rows)
    if missed:
        fail("below the out-of-context target: " + ", ".join(missed))
    print(f"every run meets {SAMPLE_TARGET_MHZ:.0f} MHz on clk_sample")
    check_growth(rows)


def main():
    parser = argparse.ArgumentParser(description="predistorter resource and timing summary")
    modes = parser.add_subparsers(dest="mode", required=True)
    synth_parser = modes.add_parser("synth", help="yosys stat -json files at three and four taps")
    synth_parser.add_argument("three")
    synth_parser.add_argument("four")
    pnr_parser = modes.add_parser("pnr", help="folder of nextpnr reports named report_t<taps>_s<seed>.json")
    pnr_parser.add_argument("folder")
    arguments = parser.parse_args()
    synth(arguments) if arguments.mode == "synth" else pnr(arguments)


if __name__ == "__main__":
    main()
