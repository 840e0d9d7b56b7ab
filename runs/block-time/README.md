# Adaptation block time

Commits 4f69e3f (before), 5f3ec63 and 6a8f79f (after). Firmware steps
measured with `make core-adaptation` on the RV32IM control core in
Verilator at 50 MHz, on the committed case `tests/cases/core_adaptation/
block_2.hex` (three taps). The four-tap case was made by a copy of
`tests/unit/core/dump_block.cpp` with `config.taps = 4`, run outside the
repository and not committed, and replayed with the same core program.
Loop runs: `flagtail_model loop --taps 4` on the three carrier sets with
`--captures 4`, and with `--captures 8 --stride 2`.

## Cause

The first measurement on the core took 69.9 ms for the firmware part of a
three-tap block, twice the estimate, because a soft-float operation costs
about 210 cycles and not 80 to 120, and because the peak check took a
64-bit square root for every table entry and addressed every tap of every
sample. At four taps the firmware took 82.7 ms, and with 31.9 ms of
correlation the block came to about 115 ms, over the 100 ms budget.

## Fix

Three changes were tried on the firmware and two on the block.

1. LDL with each row's conj(L) times the pivots formed once: solve 34.9 to
   30.6 ms (3 taps).
2. Gain bound max + min / 2 instead of a square root, and each sample
   addressed once: peak check 32.3 to 13.5 ms.
3. Samples whose |i| + |q| cannot reach the first replayed entry are not
   addressed: peak check 13.5 to 9.2 ms.
4. Four captures per block at four taps: correlation 16 ms, but adjacent
   carriers converged only at block 17 on path 1, with a block at -33.1 dB.
5. Eight captures, correlating every second sample at four taps:
   correlation 16 ms with the same convergence as every sample.

| Step (ms) | 3 taps before | 3 taps after | 4 taps before | 4 taps after |
|---|---|---|---|---|
| Correlation, 8 captures | 18.8 | 18.8 | 31.9 | 16.0 |
| Solve | 34.9 | 30.6 | 63.9 (after 1) | 63.9 |
| Expansion | 3.1 | 3.1 | 4.0 | 4.0 |
| Peak check | 32.3 | 9.2 | 14.5 (after 2) | 11.1 |
| Table write | 0.2 | 0.2 | 0.3 | 0.3 |
| Block with capture | 90.1 | 62.7 | 115.4 | 96.1 |

The 4-tap "before" column already holds change 1 and 2, because the 4-tap
case was first replayed after them.

```
     solve alone                     3193221 cycles    63.86 ms
     expansion alone                  199850 cycles     4.00 ms
     peak check alone                 554378 cycles    11.09 ms
pass block and table write take 3981399 cycles, under 5000000
```

Loop figures at four taps, both paths (worst block from block 2, final
NMSE, convergence block):

| Set | 4 captures | 8 captures, every second sample |
|---|---|---|
| Spread | -44.3 / -42.0, -48.1 / -47.1, 2 / 2 | -44.8 / -44.5, -48.3 / -47.4, 2 / 2 |
| Adjacent | -48.3 / -33.1, -61.3 / -56.8, 2 / 17 | -46.2 / -40.4, -62.5 / -60.6, 2 / 2 |
| Clustered | -46.8 / -46.3, -53.9 / -53.0, 2 / 2 | -46.4 / -46.3, -53.6 / -53.2, 2 / 2 |

## Not checked

The correlator times are computed from the lane count and were not
measured, because the correlator RTL was not run here. The 4-tap core run
compared only the first 2240 result words with the host build, which the
core test dumps for three taps. The four-tap block meets the budget by
4 ms only.
