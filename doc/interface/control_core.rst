.. ============================================================================
.. control_core.rst
.. Adaptation registers of the core control block
.. ============================================================================

Control core block
==================

The core control block at ``0x050000`` is in ``clk_ctl``. Its loader and
halt registers, from ``0x050000`` to ``0x050014``, are given in the
specification, section "Control core". The registers from ``0x050018`` on
let the host start and stop the adaptation loop of each path and read its
state. The loop writes its state registers through the bus window of the
core, as master 0. A write to them by the Ethernet bridge responds with an
error and changes nothing. Every register of the block returns to its reset
value with ``reset_ctl``, which also restarts the firmware.

Adaptation registers
--------------------

The adaptation registers are listed below. Access is given for the
Ethernet bridge. Path p has its state registers at ``0x050020 + 16 p``.

==============================  ===================  ======  ========  ============================================
Address                         Name                 Access  Reset     Contents
==============================  ===================  ======  ========  ============================================
0x050018                        ``adapt_control``    RW      0x3       bit p runs the loop on path p
0x05001C                        ``loop_status``      R       0         see below
0x050020 + 16 p                 ``adapt_state``      R       0         see below
0x050024 + 16 p                 ``adapt_blocks``     R       0         adaptation blocks decided on path p
0x050028 + 16 p                 ``adapt_rollbacks``  R       0         15:0 rollbacks sent by the loop,
                                                                       31:16 alignments completed
0x05002C + 16 p                 ``adapt_residual``   R       0x8000    15:0 residual of the last valid block,
                                                                       signed, 0.01 dB, 0x8000 before the first,
                                                                       31:16 read zero
==============================  ===================  ======  ========  ============================================

Either master may write ``adapt_control``. The counts of
``adapt_blocks`` and ``adapt_rollbacks`` wrap. The residual is
10 log10(``error_energy`` / ``power``) of the last block that was not
invalid, which is the NMSE of the path measured through the observation,
rounded to 0.01 dB and limited to plus or minus 327.67 dB. ``adapt_state``
reads 0 until the loop first visits the path.

The fields of ``loop_status`` are listed below.

=======  ================  ===========================================================
Bits     Field             Meaning
=======  ================  ===========================================================
0        ``observation``   the loop holds the observation receiver and the coupler
1        ``tables_0``      the loop holds the gain-table pair of path 0
2        ``tables_1``      the loop holds the gain-table pair of path 1
3        ``observed``      path that the coupler and the observation block are set to
15:8     ``passes``        loop passes, incremented at the start of every path visit
31:16    ``refused``       host writes refused because the loop holds their target,
                           saturating at 65535
=======  ================  ===========================================================

Bits 15:0 are written by the loop. ``refused`` counts in hardware and is
cleared only by ``reset_ctl``. While the core is held or halted, bits 2:0
still read as last written, but no target is held and no write is refused,
so a host that holds the core can always reach the observation and the
tables.

The fields of ``adapt_state`` are listed below.

=======  ================  ===========================================================
Bits     Field             Meaning
=======  ================  ===========================================================
3:0      ``state``         0 stopped, 1 waiting for the observation, 2 aligning,
                           3 adapting, 4 held after repeated rollbacks, 5 no signal
                           at the coupler, 6 held without state after a reset
7:4      ``alignment``     0 none, 1 coarse lag, 2 gain and image, 3 fine delay,
                           4 gain at the target ratio, 5 aligned, 6 refined
8        ``frozen``        the loop has set ``bank_freeze`` of the path
9        ``pending``       the active bank awaits confirmation
10       ``active``        active gain-table bank
11       ``good``          last good bank
15:12    ``reason``        reason of the last block, coded as ``DSP_REASON_``
19:16    ``unconfirmed``   banks refused by their confirmation since the last
                           confirmed one, saturating at 15
23:20    ``misses``        lag estimates in a row that found no signal, saturating
                           at 15
31:24    ``realigned``     alignments repeated after refused banks, wrapping
=======  ================  ===========================================================

The reasons are 0 none, 1 invalid block, 2 empty sums, 3 pivot below the
floor, 4 table part clamped, 5 peak output above the limit, 6 predicted
residual worse than the measured one, and 7 bank refused by its
confirmation.

Loop states
-----------

After ``reset_ctl`` or the release of ``hold``, the loop writes
``event_control`` of its own master to 1 and takes the table pair of every
path that it has a record of, unless the record shows the path stopped. It
resumes each such path from its record when the record and the bank state
agree, and otherwise holds the path on its last good bank, as given in the
specification, section "Resume after a reset".
Every other path whose bit of ``adapt_control`` is set starts from the
identity coefficients at its first visit. The loop writes the identity table
into the inactive bank of the path, swaps it in and confirms it, so the host
need not load a table before it releases the core. A resumed path keeps its
banks, its counts and its published state, and is aligned again before its
next block. Because ``reset_ctl`` returns ``adapt_control`` to 0x3, a path
that the host had stopped runs again after that reset. The loop then visits
the running paths in turn, one adaptation block per visit. A visit selects
the path, aligns it if its alignment is not valid, and runs one block.

A path moves between the states below.

=============  ============================================================================
State          Entered when, and left when
=============  ============================================================================
stopped        its bit of ``adapt_control`` is 0 and the loop has released the path. Left
               when the bit is set.
waiting        the observation is not valid, a slip or restart is recorded, or the sample
               domain is in reset. Left when all three have cleared.
aligning       the path has no valid alignment. Left for adapting when the alignment
               completes, or for no signal when the lag estimate fails.
adapting       the path is aligned and runs blocks.
held           the sixth bank in a row is refused by its confirmation. The path stays
               on its last good bank with ``bank_freeze`` set, and no block is solved.
               Left only through stopped.
no signal      the squared correlation coefficient of the coarse lag was at most 0.25.
               The pair is frozen on its last good bank, and the alignment is tried
               again after 32 visits of the path have been skipped.
held without   after ``reset_ctl`` or the release of ``hold``, the record of the path was
state          not whole or did not agree with its bank state. The path stays on its
               last good bank with ``bank_freeze`` set, and no block is solved. Left
               only through stopped, after which the path starts from the identity.
=============  ============================================================================

A bank refused by its confirmation is counted in ``unconfirmed``. The third
refused bank in a row discards the alignment of the path, which is then
estimated again before its next block and counted in ``realigned``. The
sixth refused bank in a row, the third after the new alignment, holds the
path. A confirmed bank clears ``unconfirmed``. Rollbacks after an
invalid block or a lost observation are counted in ``adapt_rollbacks`` but
not in ``unconfirmed``, because they say nothing about the solve.

Stopping and starting a path
----------------------------

A path is stopped by clearing its bit of ``adapt_control``. The loop sees
the bit before each capture start, before the bank commands of a block and
at each visit. It
then abandons the block without a further command, swaps the last good bank
back if a new bank is pending, clears its own ``bank_freeze``, shows the
path as stopped and releases the table pair of the path. When no path runs,
it also releases the observation. A bank command already sent is completed
first. The longest step between two checks is the coarse lag search of an
alignment, whose time is given in the specification, section "Adaptation
loop". The host waits for ``state`` to read 0, and for ``observation`` to
read 0 before it writes the observation or capture blocks.

A stopped path keeps its coefficients, its good residual and its counts.
When its bit is set again, the loop aligns it anew and goes on from where
it stopped. If ``bank_swap_count_low`` of the path has changed while it was
stopped, the loop starts the path from the identity as after a reset,
because the table on air no longer matches its coefficients. A held path is
released the same way, by clearing its bit and setting it again.

Writes while the loop holds a target
------------------------------------

While ``loop_status`` shows a target held, every write by the Ethernet
bridge to the registers below responds with an error, changes nothing and
increments ``refused``. Reads are served as usual, and the control core is
never refused.

=============================  ====================================================
Held target                    Registers refused to the Ethernet bridge
=============================  ====================================================
``observation``                every address from ``0x030000`` to ``0x04FFFF``
                               (observation block, ``capture_start``,
                               ``correlate``, ``status``, ``window``,
                               ``settle_time``), ``coupler`` at ``0x000014``,
                               and ``observation`` at ``0x002034``
``tables_0``, ``tables_1``     offsets ``0x0880`` to ``0x08FF`` (gain-table bank
                               state) and ``0x8000`` to ``0xFFFF`` (gain-table
                               window) of that path
=============================  ====================================================

The check is made by the register bus when it takes the request, so a write
taken before the loop's write of ``loop_status`` lands, and one taken after
it is refused. The pulse banks, the peak cancellation settings and every
other block stay open to the host.
