# ethernet-unit: unit testbench of the Ethernet subsystem and carrier FIFOs

`make ethernet-unit` builds `tests/unit/ethernet/ethernet_testbench.cpp`
with the RTL in Verilator and runs it, about 19 s with the build. The four
clocks run at independent phases, the receive clock 100 ppm fast and
`clk_ctl` 50 ppm slow, and symbol ticks come every 256 `clk_sample` cycles.
Every tick of the RTL is compared with `flagtail::CarrierFifo`.

The first run of the placement case failed. Carrier 13 went silent at
count 633 and the block counters read over Ethernet fell short of the
model's, while the MAC counted 51 frames as dropped:

```
  count 633: present RTL dfff model ffff, dibits RTL 215fc056
  path 0 RTL 211 15 17 18 0 model 220 20 20 20
  MAC counters: 569 1 1 1 51 3 2 539 32 1 34
```

The testbench sends a block for each of 16 carriers back to back, faster
than the writer places symbols, and the 16 descriptors of committed frames
ran out before the 4096-byte ring did. The queue now has 64 descriptors,
enough for a ring full of minimum frames. After the writer was slowed to
3 cycles a symbol for timing, the same burst overran the ring itself (57
frames waiting), which is the intended drop for a host that sends faster
than 31 Msym/s. The testbench now paces each block by 40 ns a symbol, still
about 90 times the real rate of 16 carriers.

Result of the final run:

```
six back-to-back minimum frames answered in order, 64 bytes each   pass
status report carries the counters                                 pass
  path 0 RTL 255 20 20 20 0 model 255 20 20 20
  path 1 RTL 243 20 20 20 0 model 243 20 20 20
edges: stamp at the position late, last symbol 2048 ahead dropped  pass
sample reset during the sweep: writer ready on the new epoch       pass
  7934 ticks compared
operation cut by the clk_ctl reset times out, the next one completes pass
ethernet unit testbench: 47 passed, 0 failed
```

`make ethernet-coverage` runs the same bench with line coverage:

```
Total coverage (717/739) 97.00%
```

`make ethernet-faults` (about 57 s) builds the testbench on three copies of
the RTL, each with one planted fault, and requires each run to fail:

```
no_clear_on_read       caught: placement over a full wrap: every tick equals the model
late_edge_accepted     caught: placement over a full wrap: every tick equals the model
fcs_ignored            caught: refused frames cause no bus access and no response
planted faults: 3 of 3 caught
```

| Run | Checks | Failed | Ticks compared |
|---|---|---|---|
| first placement run, 16 descriptors | 39 | 6 | 2709 |
| 64 descriptors, 2 cycles a symbol | 39 | 0 | 6177 |
| with the flush collision case | 44 | 0 | 7967 |
| final, with refusal, PHY reset and position | 47 | 0 | 7934 |

Not checked here: a frame lost to a full ring in the placement case, frames
longer than the ring, a bad preamble, the request timeout of the register
crossing, the netlist, and the RGMII pin timing. The ticks are 17 times faster than the real 18 ksym/s, which the
placement rules allow because blocks are generated 16 ticks away from any
verdict edge.
