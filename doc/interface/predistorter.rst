.. ============================================================================
.. predistorter.rst
.. Gain-table window of a transmit path
.. ============================================================================

Predistorter gain tables
========================

The gain table window at offset ``0x8000`` of a transmit path holds the
inactive bank of the path's predistorter. Entry e of tap m has its I part at
``0x8000 + 0x800 m + 8 e`` and its Q part 4 bytes above. The taps that the
build does not have are outside the window. The word format is given below.

=======  ===================================================================
Bits     Contents
=======  ===================================================================
17:0     gain part, two's complement, unity gain 32768
31:18    ignored on write, copies of bit 17 on read
=======  ===================================================================

A part outside [-65536, 65535] is saturated to that range when the entry is
written, and reads back saturated. The table address of an entry is
uniform in the input magnitude, 512 input LSBs per entry. The representative
magnitude of each entry, which the table expansion must use, is given by
``lut_magnitude`` in ``firmware/dsp/lut_address.h``.

The output sample at which a swap takes effect is given in the bank swap
rule of the predistorter specification. Entries of a bank that has never
been written read as zero after configuration.
