.. ============================================================================
.. peak_cancellation.rst
.. Peak-cancellation registers of a transmit path
.. ============================================================================

Peak cancellation
=================

The registers below are at offsets from the transmit path base, in the
``0x0400`` block. The threshold is a sample-domain shadow register, so a
write takes effect through a recorded ``RegisterWrite`` event and reads back
the value last applied. A pulse swap is requested as a ``PulseSwap`` event.

==========  ===================  ======  =========================================
Offset      Register             Access  Fields
==========  ===================  ======  =========================================
``0x0400``  ``cfr_threshold``    RW      16:0 threshold magnitude, 0 turns
                                         detection off, reset value 0
``0x0404``  ``cfr_pulse_bank``   RO      0 active bank, 1 swap pending,
                                         3:2 bank in use (bit 2 for bank 0)
``0x0408``  ``cfr_config``       RO      10:0 pulse length in taps,
                                         19:16 number of generators
``0x040C``  ``cfr_peaks``        RO      31:0 peaks detected, wrapping
``0x0410``  ``cfr_dropped``      RO      31:0 peaks dropped, wrapping
==========  ===================  ======  =========================================

The pulse window at ``0x4000`` holds tap k of the inactive bank at
``0x4000 + 8k`` (I) and ``0x4004 + 8k`` (Q), each an 18-bit two's complement
value in bits 17:0 with bit 17 extended to bit 31 on read. Taps at or beyond
the pulse length are accepted and discarded. A write responds with an error
and changes nothing while the bank is active, a swap to it is pending or its
in-use bit is set. The in-use bits reach ``clk_ctl`` through a two-flop
synchronizer, and each stays set for the pulse length plus the unit latency
after its bank was last selected, so a bank is never written while a
generator reads it.

The active bank and the pulse contents are held across a reset of
``clk_sample`` alone. The active bank is kept in ``clk_ctl`` and drives
``pulse_bank_select`` again while the sample domain is in reset.
