.. ============================================================================
.. observation.rst
.. Observation and capture register blocks and ports
.. ============================================================================

Observation and capture
=======================

Both blocks are held in ``clk_sample``. Every write to them is staged by the
event bridge and applied at a recorded ``sample_count``. A write to
``0x040000`` is a ``CaptureStart`` event and every other write a
``RegisterWrite``. Reads return the value in use. An unlisted address reads
as zero and a write to it changes nothing. The sample that each write
affects is given in the specification, section "Timing of settings and
captures".

Observation block
-----------------

The block at ``0x030000`` holds the receiver and alignment settings of the
observed path. Coefficient and gain parts are 18-bit two's complement, taken
from bits 17:0 on write and read back sign-extended to 32 bits.

==========  ================  ======  ======  ==================================================
Address     Name              Access  Reset   Contents
==========  ================  ======  ======  ==================================================
0x030000    ``iq_direct_i``   RW      65536   w1 real part, 16 fraction bits
0x030004    ``iq_direct_q``   RW      0       w1 imaginary part
0x030008    ``iq_image_i``    RW      0       w2 real part, 16 fraction bits
0x03000C    ``iq_image_q``    RW      0       w2 imaginary part
0x030010    ``delay``         RW      0       9:0 reference delay in samples; a value above
                                              1023 is stored as 1023
0x030014    ``fraction``      RW      0       15:0 Farrow mu, 16 fraction bits
0x030018    ``gain_i``        RW      4096    complex gain real part, 12 fraction bits
0x03001C    ``gain_q``        RW      0       complex gain imaginary part
0x030020    ``path``          RW      0       0 transmit path whose u and x are aligned
==========  ================  ======  ======  ==================================================

Capture block
-------------

The block at ``0x040000`` holds the capture buffers, the correlator and its
sums. Its registers are listed below.

==========  =====================  ======  ======  =============================================
Address     Name                   Access  Reset   Contents
==========  =====================  ======  ======  =============================================
0x040000    ``capture_start``      RW      0       bit 0 correlate when the capture is
                                                   complete, bit 1 clear the sums first
0x040004    ``correlate``          W       \-      bit 0 start the correlator on the held
                                                   capture, bit 1 clear the sums first. A
                                                   write without bit 0 does nothing
0x040008    ``status``             RW      0       0 capturing, 1 capture held, 2 correlator
                                                   busy, 3 sums complete, 4 start refused
                                                   (write 1 to clear), 5 ``capture_invalid``
0x04000C    ``captures``           R       0       15:0 captures accumulated since the last
                                                   clear
0x040010    ``correlator_cycles``  R       0       19:0 start-to-done cycles of the last run
0x040014    ``peak_entry``         R       0       7:0 largest table entry addressed by u
0x040018    ``error_energy``       R       0       bits 31:0 of the sum of abs(e)^2
0x04001C    ``error_energy_high``  R       0       bits 55:32, sign-extended
0x040020    ``power``              R       0       bits 31:0 of the sum of abs(u)^2
0x040024    ``power_high``         R       0       bits 55:32, sign-extended
0x040028    ``window``             RW      0       1:0 buffer in the window: 0 u, 1 x, 2 y
                                                   (3 is stored as 2)
0x04002C    ``size``               R       \-      7:0 taps, 15:8 functions, 31:16 sums
0x040030    ``settle_time``        RW      1024    23:0 ``sample_strobe`` cycles after a
                                                   coupler switch before a capture may start
0x041000    sums                   R       \-      16 bytes per sum, listed below
0x048000    window                 R       \-      8 bytes per sample, listed below
==========  =====================  ======  ======  =============================================

The ``size`` register gives the build's tap count, from which the firmware
takes its own. The image has four taps and reads ``0x00E61404`` (20
functions, 230 sums). The three-tap build reads ``0x00870F03`` (15
functions, 135 sums).

A start is refused, and sets the refused bit, when a capture start arrives
while the correlator runs, or a ``correlate`` write arrives while a capture
or a correlation runs. A capture start during a capture restarts it.

The sticky bit ``capture_invalid`` marks data that must not be solved. It
is set by any of the events below, and a refused start leaves it
unchanged.

* A capture start while fewer than ``settle_time`` strobes have passed
  since the last ``coupler_changed`` pulse or since ``reset_sample``.
* A ``coupler_changed`` pulse, a cycle with ``observation_valid`` low, or a
  slip or restart of the crossing, in the cycle of an accepted capture start
  or while a capture runs.

An accepted capture start clears the bit before these rules apply, except
a start that adds to the earlier sums (bit 0 set, bit 1 clear), which keeps
it. The bit therefore covers every capture whose products are in the sums,
and the firmware reads it once per adaptation block. The default of 1024
strobes (25.6 us) covers a full reference line of 1023 samples. The switch
itself is assumed to settle well within that time, a figure the board must
confirm.

Sum s is at ``0x041000 + 16 s``, for s from 0 to the sum count less one.
Sums 0 to G - 1 are the Gram entries in the packed order of
``dsp_gram_index`` and sums G onwards the cross products with the error, G
being 120 at three taps and 210 at four. The words of one sum are given
below.

======  ============================================
Offset  Contents
======  ============================================
+0      real part, bits 31:0
+4      real part, bits 55:32 sign-extended
+8      imaginary part, bits 31:0
+12     imaginary part, bits 55:32 sign-extended
======  ============================================

Sample k of the buffer selected by ``window`` has its I part at
``0x048000 + 8 k`` and its Q part 4 bytes above, each sign-extended to 32
bits. While the correlator runs, reads of the sums and of the window
return zero.

Ports of observation_path
-------------------------

The wrapper has the ports below, all in ``clk_sample``. The reference
ports carry the predistorter input and output of one sample together, in
phase with ``sample_strobe``.

===========================  ======  ======================================================
Port                         Width   Meaning
===========================  ======  ======================================================
``sample_strobe``            1       timebase strobe
``observation_strobe``       1       one crossing word in this cycle
``observation_sample``       14      crossing word, two's complement
``observation_count``        4       carried write-side count of the word
``observation_restart``      1       crossing restarted, one cycle before its first word
``coupler_changed``          1       one-cycle pulse per write of ``coupler``, carried
                                     from ``clk_ctl``; 0 when unconnected
``observation_valid``        1       crossing running without a slip; 1 when unconnected
``observation_slip``         1       slip strobe of the crossing; 0 when unconnected
``reference_valid``          2       u and x of path p valid, bit p
``reference_u_i``, ``_q``    2 x 18  predistorter input of each path
``reference_x_i``, ``_q``    2 x 16  predistorter output of each path
``shadow_write`` and         \-      staged writes, as given in section "Events and
``shadow_kind``,                     timebase"
``shadow_address``,
``shadow_data``
``shadow_read``,             \-      reads of ``0x03xxxx`` and ``0x04xxxx``, data four
``shadow_read_address``,             cycles after the strobe and held, zero for other blocks
``shadow_read_data``
===========================  ======  ======================================================
