# baseband-timing: one path out of context at 107 MHz

`make baseband-timing BASEBAND_SEED=N` synthesizes `baseband_path` with
`synth_ecp5 -nowidelut` and places and routes it with nextpnr-ecp5
(`--85k --package CABGA554 --speed 7 --out-of-context --placer static
--freq 107`), a third above the 80 MHz sample clock. One run takes about
five minutes on one core.

The first run missed at 93.8 MHz. The period counter fed a subtractor that
formed the MAC step, and the step then drove a 128-way mux of the symbol
history. The sequencer now runs one cycle ahead of the issue stage and loads
the history row of the next carrier into a register. The second run missed
at 99.6 MHz on the NCO table, whose DP16KD has a 4.85 ns clock-to-output
without its output register, followed by the quadrant negation. The table
output is now registered in the fabric and the address is formed a cycle
earlier. The third run reached 114.9 MHz, limited by the compare of the
period count that enables every carrier-control flop; that strobe is now a
register of its own. The final RTL, which also samples `carrier_pending` in
the tick cycle, was run on four seeds.

```
seed 1:  Info: Max frequency for clock 'clk': 138.50 MHz (PASS at 107.00 MHz)
seed 2:  Info: Max frequency for clock 'clk': 129.18 MHz (PASS at 107.00 MHz)
seed 3:  Info: Max frequency for clock 'clk': 128.34 MHz (PASS at 107.00 MHz)
seed 4:  Info: Max frequency for clock 'clk': 131.32 MHz (PASS at 107.00 MHz)
Info:   clk-to-q  0.46  0.46 Source shaping.slot_position_TRELLIS_FF_Q_2.Q
Info:      setup  0.36  7.22 Source shaping.symbol_phase[1]_TRELLIS_FF_Q_9.LSR
Info: 2.06 ns logic, 5.16 ns routing
Info: 	              DP16KD:       3/    208     1%
Info: 	          MULT18X18D:       9/    156     5%
Info: 	          TRELLIS_FF:    9717/  83640    11%
Info: 	        TRELLIS_COMB:    6112/  83640     7%
```

The table lists the runs on seed 1 unless stated.

| Run | RTL change                                  | Fmax       | TRELLIS_COMB | FF   | DP16KD | MULT18X18D |
|-----|---------------------------------------------|------------|--------------|------|--------|------------|
| 1   | first RTL                                   | 93.81 MHz  | 6101         | 9586 | 3      | 9          |
| 2   | sequencer a cycle ahead                     | 99.57 MHz  | not kept     |      | 3      | 9          |
| 3   | NCO table output registered                 | 114.93 MHz | 6085         | 9708 | 3      | 9          |
| 4   | symbol-step strobe registered               | 132.28 MHz | 6136         | 9709 | 3      | 9          |
| 4   | same, seed 2                                | 137.89 MHz | same netlist |      |        |            |
| 5   | pending sampled in the tick cycle, seed 1   | 138.50 MHz | 6112         | 9717 | 3      | 9          |
| 5   | seeds 2, 3 and 4                            | 129.18, 128.34, 131.32 MHz | same netlist | | |      |

The requirements estimate 4,900 LUTs, 8 block RAMs and 18 multipliers for
one path's shaping bank, combiner and interpolators. The path uses 6,112
logic cells, 3 block RAMs and 9 multipliers. The 9,717 flip-flops are mostly the interleaved CIC state
(5 stages, 8 carriers, I and Q, 41 bits) and the comb state.

Not checked: hold time, which nextpnr-ecp5 does not report here, and the
path inside the full device with its neighbours and the timebase, which is
not part of this netlist.
