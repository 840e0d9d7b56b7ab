# Murphi runs of the bank swap protocol

Rumur 2025.02.02, verifiers built with `gcc -O2 -mcx16` and run on two
threads by `make model` (about 25 s in all, each verifier under 1 s).

## Message model, first run

The first run of `verif/murphi/bank_swap.m` failed after 499 states:

```
The following is the error trace for the error:
	invariant "status copy names whole banks" failed
```

The trace confirmed a swap, and the status copy in clk_ctl still named the
old bank as last good when a write to that bank was accepted, because the
write check looked only at the commands and echoes. The fix makes a window
write also require the status copy to equal the commands
(`active == want_select`, `good == want_good`), in the model and in
`bank_state.sv`.

| Run                 | Before              | After                 |
|---------------------|---------------------|-----------------------|
| `bank_swap.m`       | 1 error, 499 states | no error, 2096 states |

## Pipeline model, drain sweep

`verif/murphi/bank_pipeline.m` steps one clk_sample cycle at a time with the
clk_ctl edges at 50 against 80 MHz. Varying the read span (`READ_DEPTH`) and
the drain (`DRAIN`) gave:

| READ_DEPTH | DRAIN failing | DRAIN passing |
|-----------:|--------------:|--------------:|
| 4          | none          | 0 and up      |
| 6          | 0             | 1 and up      |
| 8          | 0 to 2        | 3 and up      |

```
planted_short_drain: Assertion failed: planted_short_drain.m:79.9-72: table write lands on a bank in use
```

The synchronizers and the write stage cover 5 cycles of read span. The RTL
drains for the whole span instead (32 cycles for the gain tables, 3200 for
the pulse), and the committed model uses READ_DEPTH = DRAIN = 8.

## Variants that must fail

| Variant                                         | States | First error                                                    |
|-------------------------------------------------|-------:|----------------------------------------------------------------|
| echo changed at the swap, no drain              | 219    | `select command changed during a swap`                          |
| drain 0 against 8 read stages                   | 42     | `table write lands on a bank in use`                            |
| first plan: commands cleared by reset_ctl and reloaded from the echoes | 203 | `select command changed during a swap` |

The first-plan variant also failed, in another run, on the invariant
`no entry write pending on a bank the datapath reads`. Its trace fills
bank 1, requests the swap, resets clk_ctl before the swap is applied, and
reloads the command from the old echo. The sample domain then schedules the
swap it had already seen, and a write to bank 1 is accepted while a sample
reset loads bank 1. The multi-threaded search reports whichever error it
reaches first. This is why the commands are kept through reset_ctl.

## Mark gate removed

With the write gate on the mark echo removed (`!mark_pending()` dropped from
`writable`), the message model found no error in 2432 states, because the
commands survive reset_ctl. The gate stays as a second guard. This run is not
part of `make model`.

## Not checked

The models leave out the second path and second bank kind, entry data
beyond whole or partial, the event queue and log, the 48-bit `echo_count`,
the clock ratio in the message model, metastability beyond a late value, and
a stopped clk_sample. Liveness is checked as reachability of an idle state
from every state, without fairness.
