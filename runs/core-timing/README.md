# Control core out of context at 67 MHz

The wrapper `control_core` was synthesized with `synth_ecp5 -nowidelut`
(`flow/core/control_core.ys`) and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer
static --freq 67`, a third over the 50 MHz of `clk_ctl`. The run is
`make core-ooc`, which places seeds 1 to 4 and ends with
`flow/core/ooc_report.py`.

## Fetch address fed by the block RAM output

The first build (commit ab6f287) reached 55.8 and 51.1 MHz on seeds 1
and 2. The worst path ran from the instruction memory output through the
whole decode into the next fetch address, because jumps and backward
branches were taken from decode in the same cycle. The DP16KD output alone
takes 5 ns without its output register:

```
clk-to-q  5.05  5.05 Source imem.g_lane[0].bytes.0.1.DOB0
 routing  1.31  6.35 Net fetch_data[2] (75,46) -> (78,48)
 ...
 routing  1.79 17.72 Net fetch_address[7] (72,47) -> (93,46)
   setup  0.19 17.91 Source imem.g_lane[3].bytes.0.1.ADB6
7.94 ns logic, 9.97 ns routing
```

Four changes followed, each run again:

- Jumps are recognized from the opcode alone, and the forwarding selects are
  decided in decode and held in flip-flops (commit 7f7d995). The worst path
  then ran from the forwarding select through the branch compare into the
  fetch address.
- A wrong prediction or a `JALR` redirects the fetch one cycle later, and the
  load-use check in decode became a wait flag in execute (commit 51bb0c7).
  The worst paths were then the decode jump target adder into the fetch
  address, and the address adder through the trap logic into the divider
  start.
- Jumps taken in decode also redirect one cycle later, and the multiplier,
  divider, bus request and memory enables are started without the full trap
  logic (commit 81ea238). Every seed met 67 MHz, the slowest at 67.88 MHz on
  the path from the data port of a memory through the load alignment and the
  decode bypass into an operand register.
- The multiplier was shortened from four cycles to two, to speed up the
  firmware. On its own this put two seeds at 66.15 and 64.41 MHz, both on
  that load path. Loaded values now reach the operands only from a register
  one cycle after write-back (commit 3a08542), which costs a second wait
  cycle to an instruction that uses a load at once.

The table below gives the routed Fmax of each run and the clk_ctl cycles of
the adaptation block of case `block_2` (`make core-adaptation`). The run at
51bb0c7 was stopped before seed 4 finished, and the multiplier change was
only committed with the load register.

| Commit  | Seeds | Worst      | Best       | Block cycles |
|---------|------:|-----------:|-----------:|-------------:|
| ab6f287 |     2 |  51.11 MHz |  55.83 MHz |    3,300,641 |
| 7f7d995 |     2 |  62.09 MHz |  63.93 MHz |    3,300,641 |
| 51bb0c7 |     3 |  61.39 MHz |  65.01 MHz |    3,494,382 |
| 81ea238 |     4 |  67.88 MHz |  72.28 MHz |    3,575,760 |
| 3a08542 |     4 |  69.23 MHz |  73.47 MHz |    3,214,808 |

The block cycles of 3a08542 also include the firmware built at `-O3` instead
of `-O2`. The firmware multiply of commit 40168d4, the kept table
addresses of cbdff92 and the shared code merged from main in 742e467 change
no RTL, and bring the block to 1,550,968 cycles, as recorded in
`runs/core-unit`.

## Result at 3a08542

Every seed meets 67 MHz. The worst path of seed 4 runs from the instruction
memory output through the decode into the recorded halt cause of the
instruction entering execute:

```
clk-to-q  5.05  5.05 Source imem.g_lane[0].bytes.0.1.DOB0
   setup  0.36 14.44 Source cpu.execute_cause_TRELLIS_FF_Q.LSR
7.48 ns logic, 6.96 ns routing
```

| Seed | Fmax      |
|-----:|----------:|
|    1 | 73.47 MHz |
|    2 | 69.74 MHz |
|    3 | 71.25 MHz |
|    4 | 69.23 MHz |

The placed resources are the same on every seed. They are listed below
against the estimate of the requirements.

| Resource     | Used | Estimate |
|--------------|-----:|---------:|
| TRELLIS_COMB | 3273 |     3000 |
| TRELLIS_FF   |  924 |        - |
| TRELLIS_RAMW |   32 |        - |
| DP16KD       |   32 |       16 |
| MULT18X18D   |    4 |        4 |

The block RAMs are twice the estimate because both memories are 32 KB. The
firmware needs 25.3 KB of code and 24.4 KB of static data, as recorded in
`runs/core-unit`. The logic is 9% over its estimate.

## Not checked

Hold time was not reported separately by this nextpnr run. The core was not
placed inside the full device, where the memories may sit farther from the
pipeline. The margin of seed 4 is 2.2 MHz.
