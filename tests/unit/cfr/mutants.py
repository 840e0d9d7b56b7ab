#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Confirms the unit testbench fails on planted RTL faults
# ============================================================================
"""usage: mutants.py --build DIR --library LIB

Each fault replaces one exact text of rtl/cfr/peak_cancellation.sv in a
copy. The testbench is built against the copy and must fail.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
SOURCE = ROOT / "rtl/cfr/peak_cancellation.sv"

FAULTS = [
    ("real part rounding dropped",
     "round_real[index]   <= combined[15];",
     "round_real[index]   <= 1'b0;"),
    ("finishing generator not reused",
     "generator_free[index] = !generator_busy[index] ||",
     "generator_free[index] = !generator_busy[index] &&"),
    ("bank select ignored",
     "bank_1      <= pulse_bank_select;",
     "bank_1      <= 1'b0;"),
    ("writes past the pulse alias onto it",
     "assign write_enable  = pulse_write && (pulse_index >> TAP_BITS) == '0;",
     "assign write_enable  = pulse_write;"),
    ("output saturates one step early",
     "if (value > 25'sd131071)       return 18'sd131071;",
     "if (value > 25'sd131070)       return 18'sd131070;"),
    ("main delay one sample short",
     "localparam int DELAY_READ   = LATENCY - 2;",
     "localparam int DELAY_READ   = LATENCY - 3;"),
    ("candidate sample read a sample early from its LUT RAM",
     "sample_memory[{1'b0, sample_write + 3'd2}]",
     "sample_memory[{1'b0, sample_write + 3'd4}]"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--library", required=True)
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    original = SOURCE.read_text()
    caught = 0
    for number, (name, before, after) in enumerate(FAULTS):
        if original.count(before) != 1:
            print(f"FAIL: fault '{name}' does not match exactly one line")
            continue
        folder = build / f"mutant_{number}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        mutant = folder / "peak_cancellation.sv"
        mutant.write_text(original.replace(before, after))

        command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O1",
                   "--top-module", "peak_cancellation", "-Mdir", str(folder / "obj"),
                   "-CFLAGS", f"-std=c++17 -ffp-contract=off -I{ROOT}/model/include -I{ROOT}/firmware/dsp",
                   "-LDFLAGS", arguments.library,
                   str(mutant), str(ROOT / "rtl/cfr/peak_cancellation_rsqrt.sv"),
                   str(ROOT / "rtl/common/multiplier_registered.sv"),
                   str(ROOT / "rtl/common/ram_dual_port_registered.sv"),
                   str(ROOT / "tests/unit/cfr/peak_cancellation_tb.cpp")]
        built = subprocess.run(command, capture_output=True, text=True)
        if built.returncode != 0:
            print(f"FAIL: fault '{name}' does not build")
            print(built.stderr[-2000:])
            continue
        run = subprocess.run([str(folder / "obj/Vpeak_cancellation")], capture_output=True, text=True)
        if run.returncode != 0:
            caught += 1
            misses = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
            print(f"PASS: fault '{name}' caught ({misses[0] if misses else 'non-zero exit'})")
        else:
            print(f"FAIL: fault '{name}' not caught by the testbench")

    print(f"peak cancellation faults: {caught} passed, {len(FAULTS) - caught} failed")
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
