# Control unit timed out of context

`make control-timing` synthesizes `control` alone with Yosys
(`synth_ecp5`) and places and routes it with nextpnr-ecp5 on the
LFE5U-85F-7 CABGA554 (`--out-of-context --placer static`), with clk_ctl at
66.7 MHz and clk_sample at 106.7 MHz, a third above 50 and 80 MHz.

## First run

The first run met clk_ctl and missed clk_sample on seed 1:

```
ERROR: Max frequency for clock 'clk_sample': 92.45 MHz (FAIL at 106.70 MHz)
Info: Max frequency for clock    'clk_ctl': 111.99 MHz (PASS at 66.70 MHz)
```

The critical path ran from the read pointer of the staging queue through
its LUT RAM and the 48-bit subtraction of the requested count to the pop of
the queue. The fix moves the head of the queue into a register, so the
comparison starts from flip-flops, at the cost of one cycle of latency from
the queue to the head.

## After the fix

| Seed | clk_sample before | clk_sample after | clk_ctl after |
|-----:|------------------:|-----------------:|--------------:|
| 1    | 92.45 MHz (FAIL)  | 125.33 MHz       | 104.99 MHz    |
| 2    | not run           | 115.29 MHz       | 102.51 MHz    |

```
Info: Max delay posedge clk_ctl    -> posedge clk_sample: 1.50 ns
Info: Max delay posedge clk_sample -> posedge clk_ctl   : 1.63 ns
```

The critical path of clk_sample is now the 48-bit comparison of a bank
swap's time in `bank_sample`. The unit uses 2434 TRELLIS_FF, 3487
TRELLIS_COMB and 56 TRELLIS_RAMW (the two queues in LUT RAM), and no block
RAM or multiplier (seed 1).

## Not run

Seeds 3 and 4 were not run. The cross-domain delays above are for the
unit alone. In the full device they are listed by the top-level flow.

## Check seen to fail

With clk_sample raised to 150 MHz in `tests/unit/control/out_of_context.py`,
`make control-timing CONTROL_SEEDS=1` stopped with an error:

```
ERROR: Max frequency for clock 'clk_sample': 125.33 MHz (FAIL at 150.01 MHz)
make: *** [mk/control.mk:91: control-timing] Error 1
```
