.. ============================================================================
.. carrier_fifo.rst
.. Carrier FIFOs placed by symbol stamp
.. ============================================================================

Carrier FIFOs
=============

The carrier FIFOs hold the symbols of 16 carriers, eight per path, between
the Ethernet frames that bring them and the shaping banks that play them.
Every symbol is placed at the entry given by its own stamp, so the time a
symbol leaves depends only on its stamp and never on when its frame arrived.
The symbol with stamp s is kept in entry s mod 2048 and is played at the
``symbol_tick`` at which ``symbol_count`` equals s. The RTL is
``rtl/fifo/carrier_fifo.sv`` and the bit-exact model is
``flagtail::CarrierFifo`` in ``model/include/flagtail/carrier_fifo.hpp``.

Store
-----

The store is one RAM of 2048 words of 48 bits, one word per symbol count,
which maps to 6 DP16KD. Bits 47:32 of a word hold the present bits and bits
31:0 the dibits, carrier k = 8 path + carrier at bits 32 + k and 2k + 1:2k.
Port A is in ``clk_eth`` and places symbols, port B is in ``clk_sample`` and
reads and clears them. Both paths read the same word, because they share one
timebase.

Reading
-------

At every ``symbol_tick`` the reader reads the word of entry
``symbol_count`` mod 2048, clears it in the next cycle, and presents the
signals below exactly 3 ``clk_sample`` cycles after the tick cycle.

============================  =====  ==================================================
Signal                        Width  Meaning
============================  =====  ==================================================
``symbol_valid``              1      one-cycle strobe, 3 cycles after ``symbol_tick``
``symbol_dibit[p][c]``        2      dibit of carrier c of path p, zero when absent
``symbol_present[p][c]``      1      carrier c of path p has a symbol at this tick
============================  =====  ==================================================

A carrier whose entry holds no symbol is a gap. It is presented with
``symbol_present`` low and counted in its ``gaps`` register, and the shaping
bank plays zero amplitude for it. Because every read clears the entry, a
symbol is played once and never again 2048 ticks later. While the store is
being flushed every carrier is a gap.

The reader publishes the stamp of the next symbol to read as its read
position. The position follows ``symbol_count`` except from the tick cycle
until the clear has been written, so the writer never sees a position whose
entry is still to be cleared.

Placing a block
---------------

A symbol block of n symbols with stamp s is decided once, when the writer
takes its header, against the read position P seen by the writer and the
epoch E seen by the writer. The tests below are applied in the order of the
table, and a block that fails one is dropped whole and counted once. Stamps
are compared modulo 2^32, with d = s - P taken as a signed 32-bit number.

=====  =======================================  ==================  =========================
Order  Test                                     Counter             Reason
=====  =======================================  ==================  =========================
1      store not ready (flush in progress)      ``refused``         nothing stale is replayed
2      block epoch differs from E               ``old_epoch``       stamp of another timebase
3      d <= 0                                   ``late``            first symbol due or gone
4      d + n - 1 >= 2048                        ``ahead``           would alias unread entries
5      none of the above                        ``blocks_written``  placed
=====  =======================================  ==================  =========================

A late block is dropped whole rather than trimmed, so that a block is either
played entirely or not at all. A placed block writes each of its symbols into
its entry and sets the present bit, overwriting any symbol already there, so
of two blocks covering one stamp the later one wins. One symbol takes a read,
a register and a write on port A, 3 ``clk_eth`` cycles.

The two ports never meet on one address. The writer writes only stamps s
with P + 1 <= s <= P + 2047, and its P is at most one tick behind the
reader's, so no written entry is the one being read or cleared at a tick.

Read position in ``clk_eth``
----------------------------

The read position crosses into ``clk_eth`` as a 32-bit Gray code through two
synchronizer flops, and is converted back to binary in one more register,
through a prefix network of five XOR levels. It
changes by one per tick, so the code changes in one bit at a time. Its age
when the writer uses it is at most 3 ``clk_sample`` cycles for the publishing
and 3 ``clk_eth`` cycles for the crossing, 62 ns, plus the routed delay of
1.4 ns.

The margin follows from the tick period of 55.6 us. The first symbol of an
on-time block is at least one tick ahead of the stale position, so its tick
is at least 55.6 us less 62 ns away, while the writer places the whole block
within 4 cycles a symbol, 8.2 us for 255 symbols. Every later symbol has
its own later tick, so the margin is at least 47 us.

Flush
-----

A reset of either side empties the store before it takes blocks again, and
the reader treats every entry as absent until then, so nothing written before
the reset is played after it. The two sides agree through two levels, each
crossing in a ``cdc_sync``, and a 16-bit epoch sent round from ``clk_ctl``.

1. The reader resets its request level and its valid flag low.
2. The writer, seeing the request low, drops its acknowledge level and goes
   down, refusing every block and abandoning any sweep.
3. The reader holds its request low for 16 ``clk_sample`` cycles after its
   reset, and raises it once the hold is over and the acknowledge is seen
   low.
4. The writer, seeing the request high, waits for any block write in
   progress, clears all 2048 words (2048 ``clk_eth`` cycles, 16.4 us), and
   then waits for the next epoch message to arrive from ``clk_ctl``.
5. The writer takes that epoch as E, raises its acknowledge and takes
   blocks again.
6. The reader becomes valid when it sees its request and the acknowledge
   both high.

A reset of the writer alone drops the acknowledge, so the reader turns
invalid within 4 ``clk_sample`` cycles and the writer sweeps from step 4.

The handshake rests on three timing assumptions, each with a wide margin:

* The 16-cycle hold (200 ns) is longer than the writer needs to see the low
  request, 3 ``clk_eth`` cycles. Without the hold a reader reset could pass
  unseen during a sweep begun on the request of before the reset.
* The epoch message taken in step 4 left ``clk_ctl`` after the epoch was
  incremented for the reader's release. The sweep lasts 16.4 us from the
  request, while the epoch register counts the release within a few
  ``clk_ctl`` cycles and a message takes well under 1 us.
* Ticks do not fall within 4 ``clk_sample`` cycles of a change of the
  acknowledge, which the unit testbench keeps by resetting 1 us away from a
  tick. A tick inside that window may still play a symbol written before a
  writer reset.

If ``clk_ctl`` is held in reset, no epoch arrives and the store stays
refused until it runs again.

Each reset alone has the effect below.

==================  ==========================================================
Reset               Effect
==================  ==========================================================
``reset_sample``    ``symbol_count`` restarts at 0 and the epoch moves on.
                    The store is flushed, and every tick is a gap until the
                    writer is ready, about 17 us after the release. Blocks
                    with the previous epoch are then dropped. The reader
                    counters are cleared.
``reset_eth``       The store is flushed, the block counters are cleared and
                    a block being placed is lost. Ticks continue and are gaps
                    from at most 4 ``clk_sample`` cycles after the reset
                    until the writer is ready, about 17 us after the release.
``reset_ctl``       No effect on placing or reading. A flush that waits for
                    its epoch waits until ``clk_ctl`` runs.
==================  ==========================================================

Model and testbench rule
------------------------

``flagtail::CarrierFifo::write(block, position, epoch)`` decides a block
against a position and an epoch and places it as the RTL does.
``read(symbol_count)`` returns the symbols of one tick and clears their
entries, and ``flush()`` empties the store. The model is exact when it is
given the position that the writer used. A testbench knows the position only
when the frame's last byte leaves its pins, and the writer decides later, by
one tick at most at the real tick rate. A testbench must therefore only send
blocks whose verdict is the same for every position it cannot exclude.
``CarrierFifo::ambiguous`` tells whether the verdict changes between P and
P + 1, and the unit testbench, which runs ticks every 256 cycles to keep the
run short, checks each block over P to P + 16. It applies ``flush()`` at the
assertion of a reset, and neither asserts a reset within 1 us of a tick nor
sends blocks until the writer is ready again.

Model check of the flush
------------------------

The handshake is model-checked by ``make ethernet-model`` (outside CI, a few
seconds) with the Murphi model ``verif/murphi/carrier_flush.m`` run by
rumur. It was written after the RTL. The model has two store entries, three
epoch values and up to four resets of either side, and it holds the reader,
the writer with its sweep, the epoch register and one epoch message in
flight. Each synchronizer is a copy that catches up at any time. A block is
one entry written in one step, and the host may send any epoch to any entry.
A ghost mark is set on data written before a reset of either side or with an
epoch other than the reader's. The model checks that a tick never plays
marked data while the reader is valid, that no block is taken while the
reader asks for a flush, and that the reader can always become valid again
once no reset is left to fire. The timing assumptions above are guards of
its rules.

The first version, without the hold, failed: a reader reset that ended
before the writer saw it, during a sweep begun on the earlier request, let
the reader validate on that sweep and on an epoch message sampled before its
release, and a block of the old epoch was played. The hold of step 3 removes
this. The unit testbench covers the case with a one-cycle ``reset_sample``
during the sweep that follows a ``reset_eth``. The results and three planted
copies, each of which fails, are recorded in ``runs/carrier-flush-model``.

The model leaves out the placement rules and positions, the counters, the
register crossings and block writes of more than one entry.

Verification
------------

``model/tests/test_carrier_fifo.cpp`` checks the model's rules, edges and
wrap of the stamp, in ``make refmodel-test``. The unit testbench of the
Ethernet subsystem compares every tick of the RTL with the model, as listed
in "Ethernet subsystem", section "Verification".
