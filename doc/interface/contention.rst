.. ============================================================================
.. contention.rst
.. Outcome of requests that meet on one address or resource
.. ============================================================================

Contention
==========

The register bus takes one request at a time, so two requests never act in
the same cycle. The rules below give the outcome wherever two requests can
meet on one address or resource, or state that the order is free.

Two masters on one address
--------------------------

When both masters offer a request in the same cycle, the master that was not
served last is taken first, and the other is taken after the first response.
Two writes to one ``clk_ctl`` register land in the order they were taken,
and a read returns the value left by every write taken before it. Each
master therefore reads its own write, unless the other master's write was
taken in between.

Two staged writes are applied in the order they were taken, one per
``sample_strobe``. A write whose requested count has passed by the time it
reaches the head of the queue is applied at the next strobe and marked late
in the log, so two writes for the same count are applied at that count and
the one after.

``event_time`` and ``event_control`` are single registers shared by both
masters, and a staged write or swap request uses the values they hold when
it is taken. The order is free for writes applied as soon as possible. A
master that stages a write for a stated count must be the only one setting
the event time until that write has been taken.

Each read of ``log_data`` removes one record, so two masters reading the log
receive different records. The log must have one reader, because the head's
count, address and data are read in three accesses.

A table write against a swap
----------------------------

On one path, a window write and a swap request of the same bank pair are
served in the order they were taken. If the write is taken first, it lands
in the inactive bank, and the swap then makes that bank active. If the swap
is taken first, the write responds with an error and changes nothing, and
every write to the pair is refused until the swap has drained and the new
bank has been confirmed and mirrored.

The automatic rollback never meets a write. It runs only while the pair is
unconfirmed, when no bank of the pair is writable, and it selects the last
good bank. A swap request and a rollback cannot both act, because the
rollback needs the observation lost, which refuses the swap. A write taken
in the cycle before ``clk_ctl`` sees a sample reset lands in the inactive
bank, which the sample domain does not load.

A carrier change against a symbol block
---------------------------------------

A carrier settings write is applied at its recorded count and is taken by
the baseband path at the first slot boundary after that count. The slot
that starts at that boundary plays zero for that carrier while the old
settings drain, the new settings apply at its symbol 20, and the carrier
plays again from the next slot boundary. A symbol block for the carrier
whose symbols fall in that slot is still read from the carrier FIFO at its
stamped count, and those symbols are not sent. The other carriers are not
affected. The outcome depends only on the counts, never on the order in
which the write and the block arrive.

A capture start against a selector write
----------------------------------------

The capture start is a staged write, applied at its recorded count in
``clk_sample``. The coupler selector is a system register in ``clk_ctl``,
which takes effect when it is taken and marks the current adaptation block
invalid. Their order in time therefore follows the counts and the moment
the selector write is taken, not the bus order. A selector write taken at
any time from the staging of a capture start to the end of that capture
makes its block invalid, and an invalid block is never solved, so the
outcome is the same in either order. The settling time after a switch is
checked by the capture logic, as given in the adaptation specification.
