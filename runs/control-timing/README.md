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

The table gives the run after the fix and the run after the last RTL change
of this record (read handshakes reset with both domains, RAM port data
reset).

| Seed | clk_sample first run | clk_sample after the fix | clk_sample last | clk_ctl last |
|-----:|---------------------:|-------------------------:|----------------:|-------------:|
| 1    | 92.45 MHz (FAIL)     | 125.33 MHz               | 122.28 MHz      | 110.71 MHz   |
| 2    | not run              | 115.29 MHz               | 122.37 MHz      | 105.97 MHz   |

```
Info: Max delay posedge clk_ctl    -> posedge clk_sample: 1.64 ns
Info: Max delay posedge clk_sample -> posedge clk_ctl   : 1.62 ns
```

Those are the crossing delays of seed 2 in the last run, the larger of the
two seeds. The critical path of clk_sample is the 48-bit comparison of a
bank swap's time in `bank_sample`. The unit uses 2434 TRELLIS_FF, 3390
TRELLIS_COMB and 56 TRELLIS_RAMW (the two queues in LUT RAM), and no block
RAM or multiplier (seed 1, last run).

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
