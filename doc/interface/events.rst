.. ============================================================================
.. events.rst
.. Events and timebase block registers
.. ============================================================================

Events and timebase
===================

The events block at base ``0x002000`` is in ``clk_ctl``. It holds the
requested count for staged writes and bank swaps, the flush of the timed
queue, the head of the event log, the count of the last slot boundary, the
sample epoch and the observation status. A write to a register that is not
listed as writable, or to an unlisted address, responds with an error and
changes nothing. A read of an unlisted address returns zero with an error.
The registers are listed below.

==========  ======================  ======  =====  ===============================================
Address     Name                    Access  Reset  Contents
==========  ======================  ======  =====  ===============================================
0x002000    ``event_time_low``      RW      0      bits 31:0 of the requested ``sample_count``,
                                                   one copy per master
0x002004    ``event_time_high``     RW      0      15:0 bits 47:32 of the requested count,
                                                   one copy per master
0x002008    ``event_control``       RW      1      0 ``event_asap``, 1 applies as soon as
                                                   possible, one copy per master
0x00200C    ``event_flush``         RW      0      0 write 1 to drop every timed write not yet
                                                   applied, reads 1 while the flush runs
0x002010    ``log_status``          RW      0      0 record available (R), 1 ``log_overflow``
                                                   (write 1 to clear)
0x002014    ``log_count_low``       R       0      bits 31:0 of the count of the head record
0x002018    ``log_count_high``      R       0      15:0 bits 47:32 of the count, 18:16 kind,
                                                   19 late, 20 path
0x00201C    ``log_address``         R       0      23:0 address of the head record
0x002020    ``log_data``            R       0      data of the head record, and removes it
0x002024    ``log_lost``            R       0      15:0 records lost since ``log_overflow`` was
                                                   last cleared, saturating
0x002028    ``slot_count_low``      R       0      bits 31:0 of the ``sample_count`` of the last
                                                   ``slot_boundary``
0x00202C    ``slot_count_high``     R       0      15:0 bits 47:32 of that count
0x002030    ``sample_epoch``        R       \-     15:0 epoch of the sample timebase
0x002034    ``observation``         RW      \-     0 ``observation_valid`` (R), 1 slip seen
                                                   (write 1 to clear), 2 sample domain in
                                                   reset (R), 3 ``bank_ready``, banks
                                                   loaded since the last reset (R)
==========  ======================  ======  =====  ===============================================

Each master of the register bus reads and writes its own copy of
``event_time`` and ``event_control``, and a staged write or a bank swap
request uses the copy of the master that made it. A write for a stated
count, or a swap at one, responds with an error and is not staged when the
count is beyond the horizon of 4,587,520 counts, or when its master has not
written ``event_time`` since the last release of ``reset_sample``. The
horizon and the application rules are given in the specification, section
"Events and shadow registers".

The head record fields read as zero when the log is empty, and a read of
``log_data`` then responds with an error. A record is read as count, kind
and address first and ``log_data`` last, because that read removes it. The
kinds are those of the model's event type: 1 carrier change, 2 gain-table
swap, 3 pulse swap, 4 capture start, 5 register write. The log holds 513
records and must be drained at least once per second.

Bit 3 of ``observation`` reads 0 from ``reset_ctl`` or the start of
``reset_sample`` until the sample domain has loaded the gain-table and pulse
bank pairs of both paths, that is until every pair's echoes equal its
commands, and 1 from then until the next such reset. Swaps, confirms and
rollbacks never change it, so it stays 1 while a swap or mark is pending,
which each path's ``bank_status`` shows. It is the bank condition of
``transmit_enable`` in the clock monitor block.

``sample_epoch`` is not cleared by ``reset_ctl``, and the slip bit,
``log_overflow``, ``log_lost`` and ``slot_count`` are. ``log_overflow`` and
``log_lost`` keep their values through ``reset_sample``. The slip bit is
set while the slip input is high and cannot be cleared until it has fallen.
