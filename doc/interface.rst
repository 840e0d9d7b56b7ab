.. ============================================================================
.. interface.rst
.. Ports, registers, frames and streams of flagtail-dpd
.. ============================================================================

==========================================
flagtail-dpd interface description
==========================================

.. sectnum::

Clocks and resets
=================

The design uses the six clocks below. Every other clock-like signal is a
clock enable in one of them.

======================  ==========  ==========================================
Clock                   Frequency   Source
======================  ==========  ==========================================
``clk_sample``          80 MHz      PLL from the 40 MHz radio reference
``clk_dac``             80 MHz      same PLL, 90 degrees after ``clk_sample``
``clk_adc``             80 MHz      ADC forwarded clock pair
``clk_eth``             125 MHz     PLL from the 25 MHz board oscillator
``clk_eth_rx``          125 MHz     RGMII receive clock from the PHY
``clk_ctl``             50 MHz      same PLL as ``clk_eth``
======================  ==========  ==========================================

Each clock has its own reset, named ``reset_sample``, ``reset_adc``,
``reset_eth``, ``reset_eth_rx`` and ``reset_ctl``. Resets are active high,
asserted asynchronously and released synchronously through two flip-flops of
their own clock. ``clk_dac`` drives only output registers and shares
``reset_sample``. The effect of each reset alone is given in the
specification, section "Clocks and resets".

No port accepts a transfer while the logic behind it is in reset. A register
request to a block whose own domain is in reset completes at once with an
error response. A request from Ethernet that reaches the register bridge
while ``clk_ctl`` is in reset waits for the release (specification, section
"Ethernet subsystem").

Stream ports
============

Every signal-processing unit runs in ``clk_sample``. A stream carries one
complex sample per transfer on the ports below, and has no back-pressure.

==================  ==========  =============================================
Port                Width       Meaning
==================  ==========  =============================================
``<name>_valid``    1           one-cycle strobe, one sample per strobe
``<name>_i``        W           in-phase part, two's complement
``<name>_q``        W           quadrature part, two's complement
==================  ==========  =============================================

A 40 MS/s stream is valid on every second ``clk_sample`` cycle, exactly, from
the first sample after ``reset_sample`` is released. Units may rely on this
alternation, and on the strobe being in phase with ``sample_strobe`` of the
timebase, to share a multiplier or a RAM port between the two cycles of a
sample. Slower streams are valid once every 2N cycles, at a phase fixed by
the timebase. Each unit has a fixed latency in cycles from input strobe to
output strobe, given in its section of the specification.

The stream formats at the unit boundaries are fixed as follows. Full scale
is the largest positive value of the word.

=================================  ========  =======  ========================
Boundary                           Rate      Width    Level at rated output
=================================  ========  =======  ========================
Carrier FIFO to shaping bank       18 kS/s   2        one dibit per carrier
Interpolator to peak cancellation  40 MS/s   18       -14 dBFS rms composite
Peak cancellation to predistorter  40 MS/s   18       -14 dBFS rms composite
Predistorter to DAC interface      40 MS/s   16       set by the gain tables
ADC capture to crossing            80 MS/s   14       ADC offset binary removed
=================================  ========  =======  ========================

Timebase
========

One timebase in ``clk_sample`` serves both paths. It restarts at zero when
``reset_sample`` is released, so every count below is zero in the first
cycle after the reset.

====================  =====  ===================================================
Signal                Width  Definition
====================  =====  ===================================================
``sample_strobe``     1      high on every second cycle, first in the cycle
                             after reset release
``sample_count``      48     number of ``sample_strobe`` cycles seen
``shape_strobe``      1      every 200th ``sample_strobe`` from a free-running
                             counter, the first at ``sample_count`` = 0
``shape_phase``       7      polyphase phase, 9 k mod 100 at the k-th
                             ``shape_strobe``
``symbol_tick``       1      ``shape_strobe`` where ``shape_phase`` wraps, so
                             18,000 ticks per second exactly
``symbol_count``      32     number of symbol ticks seen
``slot_boundary``     1      every 255th ``symbol_tick``, the first at
                             ``symbol_count`` = 0
``sample_epoch``      16     incremented at every release of ``reset_sample``;
                             held in ``clk_ctl`` so that it survives the reset
====================  =====  ===================================================

The wrap of each count is given in the specification, section "Counter
wraps". Every event applied in the sample domain is applied at the
``sample_strobe`` of a stated ``sample_count`` and recorded with that count, so that the
reference model can replay it. The events are a carrier change, a gain-table
bank swap, a pulse bank swap, a capture start and a write to any sample-domain
control register.

Register bus
============

The register bus is a 32-bit request and response bus in ``clk_ctl`` with a
24-bit byte address. Addresses are word aligned. Each master has the ports
below, and every slave the same ports in the other direction.

======================  =====  ==============================================
Port                    Width  Meaning
======================  =====  ==============================================
``request_valid``       1      request offered, held until accepted
``request_ready``       1      request accepted in this cycle
``request_write``       1      1 for a write, 0 for a read
``request_address``     24     byte address, bits 1:0 zero
``request_data``        32     write data
``response_valid``      1      one-cycle strobe, one per accepted request
``response_data``       32     read data, zero for a write
``response_error``      1      unmapped address, refused write or domain in
                               reset
======================  =====  ==============================================

A master keeps one request outstanding and receives its response before it
offers the next. The two masters are the control core and the Ethernet
bridge, served round robin by one arbiter, one request at a time. When both
offer a request in the same cycle, the master that was not served last goes
first. Two writes to one address from the two masters therefore land in the
order they were accepted, and each master sees its own read after its own
write.

Register map
============

The address space is divided into the blocks below. Registers of each block
are listed in the sections that follow. Unmapped addresses inside a block
read as zero and respond with an error, as do addresses outside every block.

======================  =======================================================
Base                    Block
======================  =======================================================
``0x000000``            system: identity, scratch, reset control, clock status
``0x000100``            clock monitors and transmit enable
``0x000200``            SPI master, and MDIO master at ``0x000280``
``0x001000``            Ethernet MAC and frame counters
``0x002000``            sample-domain events and timebase
``0x010000``            transmit path 0
``0x020000``            transmit path 1
``0x030000``            observation receiver and alignment
``0x040000``            capture buffers and correlator
``0x050000``            control core: hold, status, instruction memory loader and adaptation loop
======================  =======================================================

Each transmit path block has the same layout, at offsets from its base.

==========  ============================================================
Offset      Contents
==========  ============================================================
``0x0000``  carrier settings, 16 bytes per carrier
``0x0100``  carrier FIFO status and counters
``0x0400``  peak cancellation control and pulse bank state
``0x0800``  predistorter control and table bank state
``0x4000``  pulse RAM window, 1024 taps, 8 bytes per tap (I then Q)
``0x8000``  gain table window, 4 taps of 256 entries, 8 bytes per entry
==========  ============================================================

Table and pulse windows address the inactive bank only. A write lands when
its Q word is written, using the I word written before it. A write while the
target bank is active, or pending activation, or is the last good bank
before the new bank is confirmed, responds with an error and changes
nothing.

Ethernet frames
===============

Frames use the EtherType ``0x88B5``. All fields are big endian. The payload
starts with the common header below.

=======  =====  ==================================================
Offset   Size   Field
=======  =====  ==================================================
0        1      frame type
1        1      version, 1
2        2      sequence number, per frame type
=======  =====  ==================================================

The frame types are a symbol block (``0x01``), a register request
(``0x02``), a register response (``0x03``) and a status report (``0x04``).
Their bodies are specified in the Ethernet section below. A frame is acted
on only after its frame check sequence has been checked.

.. include:: interface/pins.rst
.. include:: interface/clock_plan.rst
.. include:: interface/floorplan.rst
.. include:: interface/io_timing.rst
.. include:: interface/system.rst
.. include:: interface/ethernet.rst
.. include:: interface/events.rst
.. include:: interface/transmit_path.rst
.. include:: interface/observation.rst
.. include:: interface/control_core.rst
.. include:: interface/contention.rst
