.. ============================================================================
.. events.rst
.. Events and timebase block registers
.. ============================================================================

Events and timebase
===================

The events block at base ``0x002000`` is in ``clk_ctl``. It holds the
requested count for staged writes and bank swaps, the head of the event log,
the sample epoch and the observation status. A write to a register that is
not listed as writable, or to an unlisted address, responds with an error
and changes nothing. A read of an unlisted address returns zero with an
error. The registers are listed below.

==========  ======================  ======  =====  ===============================================
Address     Name                    Access  Reset  Contents
==========  ======================  ======  =====  ===============================================
0x002000    ``event_time_low``      RW      0      bits 31:0 of the requested ``sample_count``
0x002004    ``event_time_high``     RW      0      15:0 bits 47:32 of the requested count
0x002008    ``event_control``       RW      1      0 ``event_asap``, 1 applies as soon as possible
0x002010    ``log_status``          R       0      0 record available, 1 log overflow
0x002014    ``log_count_low``       R       0      bits 31:0 of the count of the head record
0x002018    ``log_count_high``      R       0      15:0 bits 47:32 of the count, 18:16 kind,
                                                   19 late, 20 path
0x00201C    ``log_address``         R       0      23:0 address of the head record
0x002020    ``log_data``            R       0      data of the head record, and removes it
0x002030    ``sample_epoch``        R       \-     15:0 epoch of the sample timebase
0x002034    ``observation``         RW      \-     0 ``observation_valid`` (R), 1 slip seen
                                                   (write 1 to clear), 2 sample domain in
                                                   reset (R), 3 ``bank_ready`` (R)
==========  ======================  ======  =====  ===============================================

The head record fields read as zero when the log is empty, and a read of
``log_data`` then responds with an error. A record is read as count, kind
and address first and ``log_data`` last, because that read removes it. The
kinds are those of the model's event type: 1 carrier change, 2 gain-table
swap, 3 pulse swap, 4 capture start, 5 register write. The rules by which
writes are staged, applied and recorded are given in the specification,
section "Events and shadow registers".

``event_time`` and ``event_control`` apply to every staged write and every
bank swap request taken while they hold their value. ``sample_epoch`` is
not cleared by ``reset_ctl``, and the slip bit is. The slip bit is set while
the slip input is high and cannot be cleared until it has fallen.
