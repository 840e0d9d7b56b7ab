.. ============================================================================
.. system.rst
.. System, clock monitor, SPI and MDIO registers
.. ============================================================================

System registers
================

The system, clock monitor, SPI and MDIO blocks are in ``clk_ctl`` and answer
every request in the cycle after it is accepted. They are never in reset while the
register bus runs, because they share ``reset_ctl`` with it. A write to a
read-only register, or to an address of these blocks that is not listed,
responds with an error and changes nothing. A read of an unlisted address
returns zero with an error.

System block
------------

The registers at base ``0x000000`` are listed below.

==========  ============  ======  ===========  ==============================================
Address     Name          Access  Reset        Contents
==========  ============  ======  ===========  ==============================================
0x000000    identity      R       0x46544450   ASCII "FTDP"
0x000004    version       R       0x00010000   major version in bits 31:16, minor in 15:0
0x000008    scratch       RW      0            no effect on the design
0x00000C    reset_hold    RW      0            bit 0 sample, 1 ADC, each 1 holds that
                                               domain in reset; bits 2 Ethernet,
                                               3 Ethernet receive, 4 ``clk_ctl``, each 1
                                               requests a timed reset
0x000010    reset_state   R       \-           same bits, 1 while that reset is asserted
0x000014    coupler       RW      0            bit 0 drives ``coupler_select``, 0 = path 0
==========  ============  ======  ===========  ==============================================

Bits 0 and 1 of ``reset_hold`` are levels, held until written with 0.
Bits 2 to 4 request a timed reset, because the Ethernet bridge and the
register bus that would clear a level are themselves in that reset. The
write is answered first. The reset starts 1024 ``clk_ctl`` cycles
(20.48 us) after the write, so that the response can leave through the
Ethernet transmit side, and then lasts the time below. The bit reads 1
from the write until the reset has been requested to end. A write that
sets any of bits 2 to 4 while a timed reset is still counting responds with
an error and changes nothing.

=====  ==================  ============================================  ==================
Bit    Reset               Length                                        Counted in
=====  ==================  ============================================  ==================
2      ``reset_eth``       64 cycles (1.28 us), then two ``clk_eth``     ``clk_ctl``
                           edges to release
3      ``reset_eth_rx``    64 cycles (1.28 us), then two                 ``clk_ctl``
                           ``clk_eth_rx`` edges to release
4      ``reset_ctl``       160 cycles (1.28 us), then two ``clk_ctl``    ``clk_eth``
                           edges to release
=====  ==================  ============================================  ==================

A ``clk_ctl`` reset returns every register of the system block to its reset
value, so bit 4 and every other bit of ``reset_hold`` read 0 afterwards and
both transmit enables are cleared. Its pulse is stretched in ``clk_eth``,
which that reset does not touch, and a request of bits 2 and 4 together
still gives the full ``clk_ctl`` pulse. The Ethernet pulse of such a write
is cut short by the ``clk_ctl`` reset, to a few ``clk_eth`` cycles, so bit 4
should be requested alone. A host that requests a timed reset
should wait at least 22 us after the response before its next request.

A write to ``coupler`` also pulses ``coupler_changed`` for one cycle, even if
the value is unchanged, so that the adaptation logic marks the current block
invalid. ``reset_state`` is synchronized into ``clk_ctl`` and follows a
reset two or three cycles late.

Clock monitor block
-------------------

The registers at base ``0x000100`` are listed below.

==========  ===============  ======  =====  ================================================
Address     Name             Access  Reset  Contents
==========  ===============  ======  =====  ================================================
0x000100    transmit_enable  RW      0      bit 0 drives ``dac0_transmit_enable``, bit 1
                                            ``dac1_transmit_enable``
0x000104    clock_status     R       \-     status bits, table below
0x000108    clock_faults     RW1C    0      sticky fault bits, table below
0x00010C    reference_count  R       0      reference toggle transitions in the last 100 us
0x000110    sample_count     R       0      ``clk_sample`` transitions in the last 100 us
0x000114    adc_count        R       0      ``clk_adc`` transitions in the last 100 us
0x000118    eth_rx_count     R       0      ``clk_eth_rx`` transitions in the last 100 us
0x00011C    observation      R       \-     bit 0 crossing valid, bit 1 ADC writer not
                                            aligned or in reset
0x000120    slip_count       R       0      slips and restarts of the observation
                                            crossing, saturating
0x000124    frame_errors     R       0      ADC frame errors while aligned, saturating
==========  ===============  ======  =====  ================================================

``transmit_enable`` is cleared by hardware while the mute condition of the
specification holds, while ``reset_sample`` is asserted, and after a reset
until the control unit reports the table and pulse banks of the sample
domain loaded (``bank_ready``, bit 3 of the events block's ``observation``).
A write that sets either bit during that time responds with an error and
leaves both bits at zero. A write of zero is always accepted. When a clear
by hardware and a write fall in the same cycle, the clear wins. Bank swaps,
confirms and rollbacks neither clear the register nor refuse a write to it.

The bits of ``clock_status`` and ``clock_faults`` are given below. A status
bit of 1 means the condition holds now. A fault bit is set in every cycle in
which its condition is false and is cleared by writing 1 to it.

=====  ================================  ====================================
Bit    ``clock_status``                  ``clock_faults``
=====  ================================  ====================================
0      reference present                 reference missing
1      reference frequency in limits     reference frequency out of limits
2      sample PLL locked                 sample PLL unlocked
3      ``clk_sample`` present            ``clk_sample`` missing
4      ``clk_sample`` frequency in       ``clk_sample`` frequency out of
       limits                            limits
5      ``clk_adc`` present               ``clk_adc`` missing
6      ``clk_adc`` frequency in limits   ``clk_adc`` frequency out of limits
7      ``clk_eth_rx`` present            ``clk_eth_rx`` missing
8      ``clk_eth_rx`` frequency in       ``clk_eth_rx`` frequency out of
       limits                            limits
9      Ethernet PLL locked               \-
10     first 100 us window measured      \-
11     mute condition holds              mute condition has held
12     transmit enable bit 0             \-
13     transmit enable bit 1             \-
=====  ================================  ====================================

SPI master
----------

One SPI master in mode 0 serves both DACs and the ADC over the shared
``spi_clock``, ``spi_mosi`` and ``spi_miso``. Data is sent MSB first. Its
registers at base ``0x000200`` are listed below.

==========  ==========  ======  ==========  ===============================================
Address     Name        Access  Reset       Contents
==========  ==========  ======  ==========  ===============================================
0x000200    control     RW      0x00041000  bits 1:0 device (0 DAC 0, 1 DAC 1, 2 ADC),
                                            bits 13:8 length in bits (1 to 32),
                                            bits 23:16 divider
0x000204    transmit    W       \-          write starts a transfer of the top ``length``
                                            bits
0x000208    receive     R       0           bits received by the last transfer, the last
                                            one in bit 0
0x00020C    status      R       0           bit 0 busy
==========  ==========  ======  ==========  ===============================================

Each half period of ``spi_clock`` lasts divider + 1 cycles of ``clk_ctl``,
so the reset value gives 5 MHz. The select of the chosen device is low from
the start of the transfer until one half period after the last falling edge.
``spi_miso`` is synchronized and sampled at the end of each high phase, so a
device must drive each bit within one ``spi_clock`` period less 60 ns of the
falling edge before it. A write to
``control`` or ``transmit`` while busy, a device number of 3, or a length of
0 or above 32 responds with an error and changes nothing.

MDIO master
-----------

One MDIO master manages the gigabit PHY over ``mdio_clock`` and
``mdio_data`` with the management frames of IEEE 802.3 clause 22. It shares
the SPI slave of the register bus and runs in ``clk_ctl``, so a request needs
no clock crossing. It shares ``reset_ctl`` with the bus, and it holds
``request_ready`` low while that reset is asserted, so no request is
accepted while it is in reset. Its registers at base ``0x000280`` are listed
below.

==========  ==========  ======  =====  ================================================
Address     Name        Access  Reset  Contents
==========  ==========  ======  =====  ================================================
0x000280    address     RW      0      bits 4:0 PHY address, bits 12:8 register address
0x000284    write_data  RW      0      bits 15:0 data of a write frame
0x000288    command     W       \-     write starts a frame, bit 0 is 1 for a read and
                                       0 for a write
0x00028C    read_data   R       0      bits 15:0 data of the last read frame
0x000290    status      R       0      bit 0 busy, bit 1 turnaround error of the last
                                       read frame
==========  ==========  ======  =====  ================================================

A frame uses the addresses and data held when ``command`` is written, and
``busy`` reads 1 from the cycle after that write until the frame has ended.
The frame contains the fields below, each sent MSB first, in 65 bit periods.

=============  ====  ========================  ========================
Field          Bits  Write frame               Read frame
=============  ====  ========================  ========================
preamble       32    1, driven                 1, driven
start          2     01, driven                01, driven
operation      2     01, driven                10, driven
PHY address    5     driven                    driven
register       5     driven                    driven
turnaround     2     10, driven                released, PHY drives 0
                                               in the second bit
data           16    driven                    driven by the PHY
idle           1     released                  released
=============  ====  ========================  ========================

``mdio_clock`` idles low and runs only during a frame. Each bit period is
24 ``clk_ctl`` cycles, twelve low and then twelve high, so the clock runs at
2.083 MHz, below the 2.5 MHz limit of clause 22 with margin for the
oscillator tolerance. A frame takes 31.2 us. The master changes
``mdio_data`` in the cycle in which ``mdio_clock`` falls, or at the start of
the first bit, which gives the PHY 240 ns of setup and of hold around each
rising edge. A released line is held high by the board pull-up, which
clause 22 requires on ``mdio_data``. The pin has its own weak pull-up
(``PULLMODE=UP``) in place of the default pull-down, so that it does not
oppose the board resistor.

In a read frame ``mdio_data`` passes through a two-flop ``cdc_sync`` and is
sampled in the cycle in which ``mdio_clock`` rises. Each bit is therefore
taken from the pin two ``clk_ctl`` cycles (40 ns) before the rising edge, or
440 ns after the rising edge on which the PHY started to drive it. A PHY
with the clause 22 output delay of at most 300 ns leaves 140 ns for the
board and the pads. ``read_data`` is written when the frame ends, and its
bits 31:16 read zero. The turnaround check takes the line at the second
turnaround bit. A PHY that recognized its address drives it low. If it is
high, no PHY answered, and bit 1 of ``status`` is set when the frame ends.
``read_data`` then holds what the line carried, all ones on an idle line.
Bit 1 is cleared when the next frame starts, and a write frame leaves it at 0.
While ``phy_reset_n`` is low the PHY answers no frame, so a read then reports
a turnaround error.

A write to ``address``, ``write_data`` or ``command`` while ``busy`` is 1, a
read of ``command``, a write to ``read_data`` or ``status``, and any other
address from ``0x000280`` to ``0x0002FF`` respond with an error and change
nothing. A read of an unlisted address returns zero. ``address`` and
``write_data`` can be read while a frame runs.

``reset_ctl`` cuts a frame at once. From the first ``clk_ctl`` edge of the
reset ``mdio_clock`` is low and the line is released, and every register
returns to its reset value, so the data of a read in progress is lost and
``busy`` reads 0 after the release. The PHY is left inside the frame and
takes the clock edges of the next frame as the rest of it, with the
following effects:

* A PHY cut in a read can still drive the line when the master starts
  again. The first frame after every release of ``reset_ctl`` is therefore
  preceded by 32 bit periods with the line released and ``mdio_clock``
  running. At most 30 bit periods follow a start code, so the cut frame has
  ended and the PHY has seen at least 32 ones before the next start code.
  That first frame takes 46.6 us and ``busy`` is 1 throughout.
* A PHY cut in a write after the start code completes the write with the
  bits that follow, which read as 1. The write can therefore land with wrong
  data, or in register 31 of PHY 31 if it was cut in the addresses.

The board reset and the unlock of the Ethernet PLL also hold
``phy_reset_n`` low and reset the PHY. Only the
timed ``clk_ctl`` reset (``reset_hold`` bit 4) can therefore cut a frame
while the PHY keeps running, and a host must wait for ``busy`` to read 0
before requesting it.
