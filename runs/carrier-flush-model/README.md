# carrier-flush-model: model check of the carrier FIFO flush handshake

The flush handshake between the reader in `clk_sample`, the writer in
`clk_eth` and the epoch register in `clk_ctl` decides whether a symbol
written before a reset can be played after it. It was checked with
`verif/murphi/carrier_flush.m` under rumur, after the RTL had been written.
The model and its assumptions are described in the specification, section
"Carrier FIFOs", "Model check of the flush".

The first run failed on the model itself: a tick was allowed before the
reader's valid register had caught up with the synchronized acknowledge.
Ticks are 55 us apart, so the tick guard now also waits for that register.
The next run, of the protocol as built at the time, failed within a second.
In its trace (the same as that of the planted copy `planted_no_hold` below)
the writer began a sweep on the reader's request, the reader was reset and
released, and its request fell and rose again before the writer acted on
the low level. The writer finished the sweep begun before the release, took
an epoch message sampled before `clk_ctl` had counted the release, and
accepted a block of the old epoch, which the reader then played:

```
Rule "writer clock" fired.
writer:SWEEP
Rule "reader reset" fired.
request:false
Rule "writer synchronizer" fired.
Rule "epoch arrives" fired.
Rule "reader release" fired.
release_pending:true
Rule "reader clock" fired.
request:true
Rule "writer synchronizer" fired.
...
writer:WAIT_EPOCH
Rule "epoch sent" fired.
message_epoch:0
Rule "epoch arrives" fired.
writer:READY
acknowledge:true
writer_epoch:0
Rule "epoch counts release" fired.
epoch:1
...
Rule "block", e: 0, block_epoch: 0 fired.
present[0]:true
stale[0]:true
Rule "tick", e: 0 fired.
Assertion failed: stale symbol played
```

An intermediate fix that waited for a "writer down" level also failed,
because the level could still be high from before the reset. The RTL now
holds the reader's request low for 16 `clk_sample` cycles after reset, and
the model stands for that hold with a guard that the writer has seen the
low request. A one-cycle `reset_sample` during the sweep after a `reset_eth`
was added to the unit testbench as the case of this trace.

`make ethernet-model`, run on the final model and on three planted copies
that must fail:

```
ok   carrier_flush: pass as expected, 89698 states, 495593 rules fired in 1s.
ok   planted_no_hold: fail as expected, 7156 states, 26868 rules fired in 0s. Assertion failed: stale symbol played
ok   planted_no_epoch_wait: fail as expected, 7080 states, 26235 rules fired in 0s. Assertion failed: stale symbol played
ok   planted_never_ready: fail as expected, 22766 states, 121072 rules fired in 0s. liveness property "reader valid again" violated
```

| Model | Result | States |
|---|---|---|
| protocol as first built, no hold | fails, stale symbol played | 6,419 |
| with the hold, final | passes safety, invariant and liveness | 89,698 |
| planted: no hold | fails as required | 7,156 |
| planted: no epoch wait after the sweep | fails as required | 7,080 |
| planted: writer never ready | fails liveness as required | 22,766 |

A liveness property that held trivially was found on the way: with resets
always enabled, "reader valid or a reset" can always be reached by a reset,
so a writer that never became ready passed. Resets are now limited to four,
and the planted copy that never becomes ready fails as it should.

Not checked: the three timing assumptions themselves (hold length, epoch
message age, ticks away from acknowledge changes), which are guards of the
model and arguments in the specification; the placement rules; block
writes of more than one entry; and the register crossings. The project's
`verif/murphi/check.sh` stops without a verdict line on a liveness failure
under `set -o pipefail`, so these runs use `tests/unit/ethernet/murphi_check.sh`.
