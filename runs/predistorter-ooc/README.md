# Predistorter out of context, three and four taps

The predistorter was synthesized with `synth_ecp5 -nowidelut` and placed and
routed alone with `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static`, at `TAPS=3` and `TAPS=4`, with
`clk_sample` constrained to 107 MHz and `clk_ctl` to 67 MHz
(`flow/dpd/predistorter_clocks.py`). The run is `make dpd-ooc`, which places
seeds 1 to 4 at each tap count four at a time and ends with
`flow/dpd/predistorter_report.py pnr`.

## First run

The first build (commit 3bce812, seeds 1 and 2) met 107 MHz at both tap
counts, with 144.6 MHz at worst. It used 1742 flip-flops for 768 logic
cells, because the operand history shifted on every 80 MHz cycle and held
13 entries of 70 bits.

## Cause and fix

An engine reads its odd tap in one cycle and its even tap in the next, and
the operand it needs for the even tap of sample n is the one it needs for the
odd tap of sample n + 1. The operand therefore changes only once per sample,
and the history was changed to load once per sample with the stage strobes
as clock enables. This removed six of the 13 entries and the unused Q part.
The unit bench gave the same bit-exact results before and after.

The table below compares the two builds at three taps.

| Build              | TRELLIS_COMB | TRELLIS_FF | Worst clk_sample Fmax  |
|--------------------|-------------:|-----------:|-----------------------:|
| 3bce812, 2 seeds   |          768 |       1742 |              144.8 MHz |
| 62778b1, 4 seeds   |          768 |       1424 |              134.2 MHz |

Fmax on the same two seeds went from 149.7 and 144.8 MHz to 147.3 and
134.2 MHz. The spread between seeds of one netlist is larger than that
change, so the fix is taken as neutral for timing.

## Result at 62778b1

Every seed meets 107 MHz on `clk_sample`, as the table below shows.

| Taps | Seed | clk_sample MHz | clk_ctl MHz |
|-----:|-----:|---------------:|------------:|
|    3 |    1 |          147.3 |       160.0 |
|    3 |    2 |          134.2 |       156.7 |
|    3 |    3 |          146.8 |       156.7 |
|    3 |    4 |          151.2 |       157.2 |
|    4 |    1 |          149.7 |       160.4 |
|    4 |    2 |          145.9 |       156.3 |
|    4 |    3 |          147.9 |       160.0 |
|    4 |    4 |          141.2 |       154.4 |

The placed resources at both tap counts are listed below. The yosys counts
of the same netlists are 690 and 692 logic cells (LUT4 plus two per CCU2C).

| Resource     | 3 taps | 4 taps | Growth |
|--------------|-------:|-------:|-------:|
| TRELLIS_COMB |    768 |    772 |   0.5% |
| TRELLIS_FF   |   1424 |   1424 |   0.0% |
| DP16KD       |      5 |      5 |   0.0% |
| MULT18X18D   |      7 |      7 |   0.0% |

The worst path of every seed runs from a fabric register through an
unregistered MULT18X18D into a fabric register. In the slowest run (three
taps, seed 2) the product register was placed 16 rows from the multiplier:

```
clk-to-q  0.46  0.46 Source gen_engine[0].gain_i_delayed_TRELLIS_FF_Q_12.Q
 routing  1.25  1.71 Net gen_engine[0].gain_i_delayed[12] (73,37) -> (73,34)
   logic  3.50  5.20 Source gen_engine[0].gain_i_delayed_MULT18X18D_A9.P15
 routing  2.25  7.45 Net gen_engine[0].gain_i_delayed_MULT18X18D_A9_P9[15] (73,34) -> (73,50)
   setup  0.00  7.45 Source gen_engine[0].product_3_TRELLIS_FF_Q_15.M
```

No change was made for it. The path has 1.9 ns of slack at 107 MHz, and the
multiplier's own input and output registers are reached only by instancing
MULT18X18D, which the coding rules leave to plain `*`.

## Not checked

Hold time was not examined, because the out-of-context flow reports setup
only. Port timing is not part of these runs. Every input except the table
port enters a register directly, and the table port drives the RAM's second
port through the gain limiter in `clk_ctl`. The unit has not yet been placed
inside the full device, where the routing from the multiplier columns will
be longer.
