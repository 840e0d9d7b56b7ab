.. ============================================================================
.. events.rst
.. Sample-domain events, shadow registers and the event log
.. ============================================================================

Events and shadow registers
===========================

Every control register that the sample domain uses is a shadow in
``clk_sample``. A register write from ``clk_ctl`` is not applied when it is
made. It is staged in a queue with a requested ``sample_count``, applied by
the sample domain at the ``sample_strobe`` of one count, and recorded in the
event log with that count. The reference model replays the log, so the DAC
words match the RTL even though ``clk_ctl`` and ``clk_sample`` are
asynchronous. Bank swaps follow the same rule through the bank protocol.

Staging
-------

The addresses below are staged. Every other register is in ``clk_ctl`` and
takes effect at once.

=============================================  ==================  ==========
Address                                        Kind                Kind value
=============================================  ==================  ==========
path base + ``0x0000`` + 16 c, + 4, + 8        ``CarrierChange``   1
path base + ``0x0400`` (threshold)             ``RegisterWrite``   5
``0x030000`` to ``0x03FFFF``                   ``RegisterWrite``   5
``0x040000``                                   ``CaptureStart``    4
``0x040004`` to ``0x04FFFF``                   ``RegisterWrite``   5
=============================================  ==================  ==========

Reads of these addresses, and of the read-only peak-cancellation registers
at path base + ``0x0404`` to ``0x0410``, go to the sample domain as given
under Reads below.

The requested count is the value of ``event_time`` and ``event_asap`` in the
events block at the moment the write is taken. The write response is given
as soon as the write is in the queue, which holds 17 writes (16 in the
crossing and one at its head). While the queue is full the write waits, and
after 512 ``clk_ctl`` cycles it responds with an error and is not staged. A staged write responds with an error at once while
``clk_ctl`` sees the sample domain in reset.

Application
-----------

The queue is applied in the order it was written. Its head is moved into a
register once ``clk_ctl`` has been seen out of reset for four ``clk_sample``
cycles, and is applied at the first ``sample_strobe`` at which
``event_asap`` was set, or ``sample_count`` minus the requested count,
modulo 2^48, is below 2^47.

The shadow write strobe ``shadow_write`` is high in the cycle after the
strobe of the recorded count N, so a shadow register loaded from it holds
the new value at the strobe of count N + 1. For a swap, ``bank_select``
changes at the edge that ends the strobe of count N, so the sample taken at
the strobe of count N + 1 is the first to use the new bank.

A write whose requested count has already passed when it first reaches the
head of the queue is applied at the first strobe at which it is examined,
recorded with that count, and marked late. A count equal to the current one
is not late. A write that waits behind an earlier write with a later count
is therefore applied late as well. The comparison is modulo 2^48, so a
requested count more than 2^47 strobes ahead (about 40 days) counts as
passed.

A carrier settings write is applied at its count like any other write. The
baseband path takes the settings of a carrier when its control word is
written, at the first ``slot_boundary`` whose count is greater than the
recorded count, as given in the baseband specification.

Event log
---------

Each applied write and each bank swap produces one record. The record fields
are listed below.

=========  ======  ==========================================================
Field      Width   Contents
=========  ======  ==========================================================
count      48      ``sample_count`` of the strobe at which it was applied
kind       3       event kind of the model's event type, 1 to 5
late       1       the requested count had passed
path       1       transmit path of a path block, else 0
address    24      register address, or path base + ``0x0880`` (gain table
                   swap) or + ``0x0480`` (pulse swap)
data       32      data written, or the new bank of a swap
=========  ======  ==========================================================

The records cross into ``clk_ctl`` through a 16-entry queue and are read
through the events block. A swap record waits for a cycle in which no staged
write is applied, so it can follow records whose count is up to 4 higher.
Every record carries its own count, so a replay orders them by count. A
record that finds the queue full is lost and sets ``log_overflow``, which
stays set until the next ``reset_sample``, because replay is no longer
exact. Records lost while ``clk_ctl`` is in reset do not set it, because
that reset drops every unread record anyway. After every release of
``reset_sample`` the banks loaded during the reset are recorded at count 0,
one record per bank pair.

The same records are available to a testbench in ``clk_sample`` on
``record_valid`` and ``record`` (count in bits 108:61, kind 60:58, late 57,
path 56, address 55:32, data 31:0).

Reads
-----

A read of a staged address crosses into ``clk_sample`` through a four-phase
handshake. ``shadow_read`` is a one-cycle strobe with
``shadow_read_address``, and the unit returns ``shadow_read_data`` in the
next cycle. The value read is the value in use, not a write still in the
queue. The source of each handshake is also reset while the other domain is,
and each read carries a 4-bit tag, so an answer to a read abandoned by a
reset is never taken for the next one. A read responds with an error while
the sample domain is in reset, or after 512 ``clk_ctl`` cycles without an
answer.

Sample-domain ports
-------------------

The units take their shadow registers from the ports below, all in
``clk_sample``.

==========================  =====  ===================================================
Port                        Width  Meaning
==========================  =====  ===================================================
``shadow_write``            1      one-cycle strobe, one staged write applied
``shadow_kind``             3      event kind
``shadow_path``             1      transmit path
``shadow_address``          24     register address
``shadow_data``             32     data
``shadow_read``             1      one-cycle read strobe
``shadow_read_address``     24     register address
``shadow_read_data``        32     from the units, one cycle after ``shadow_read``
``table_bank_select``       2      gain-table bank of each path
``pulse_bank_select``       2      pulse bank of each path
==========================  =====  ===================================================

Resets
------

Both ends of the staging queue and of the log queue are held in reset while
either domain is in reset. Each side sees the other reset through a
``reset_sync`` that asserts asynchronously, so it is reset before the other
side's pointer returns to zero. A reset of either domain therefore drops
every staged write that has not been applied, and every record not yet
read. A write offered in the first cycle after ``reset_sample`` ends is
refused for the two ``clk_ctl`` cycles in which the reset is still seen,
and otherwise staged and applied once.

Sample epoch
------------

``sample_epoch`` is a 16-bit counter in ``clk_ctl``, incremented when the
release of ``reset_sample`` is seen there. It has no reset, so a reset of
``clk_ctl`` alone keeps it, and its configuration value is 0. It is given to
the carrier FIFOs and can be read in the events block.

Clock crossings
---------------

Every signal of the control unit that crosses between ``clk_ctl`` and
``clk_sample`` is listed below. A multi-bit value without a synchronizer is
written no later than the edge that changes the bit qualifying it, and holds
until the other side has used it. The qualifying bit reaches the other side
through two flip-flops, so the value has settled by then.

==========================================  ==============  ==================================
Signal                                      Direction       Method
==========================================  ==============  ==================================
``want_select``, ``want_good`` (4 pairs)    ctl to sample   ``cdc_sync``, one bit each
``swap_time``, ``swap_asap`` (49 bits x 4)  ctl to sample   held, qualified by ``want_select``
``echo_select``, ``echo_good`` (4 pairs)    sample to ctl   ``cdc_sync``, one bit each
``echo_count`` (48 bits x 4)                sample to ctl   held, qualified by ``echo_select``
``reset_sample``                            sample to ctl   ``reset_sync``
``reset_ctl``                               ctl to sample   ``reset_sync``
staged writes (109 bits)                    ctl to sample   ``cdc_fifo``, 16 entries
event log records (109 bits)                sample to ctl   ``cdc_fifo``, 16 entries
``log_overflow``                            sample to ctl   ``cdc_sync``
read request and answer                     both            ``cdc_handshake``, one each way
==========================================  ==============  ==================================

Out of context, the longest routed delay of these paths is 1.64 ns from
``clk_ctl`` to ``clk_sample`` and 1.62 ns the other way (run
``runs/control-timing``, seed 2 of the last run).
