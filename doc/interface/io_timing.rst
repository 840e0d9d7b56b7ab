.. ============================================================================
.. io_timing.rst
.. Timing budgets of the external interfaces
.. ============================================================================

I/O timing budgets
==================

nextpnr takes no input or output delay constraints for the package pins,
so every external interface has a budget here. Each term is marked by its source:

* (D) the cell figures of the Project Trellis timing database for speed
  grade 7,
* (R) the routed design, from the SDF of the committed seed as listed by
  ``make io-delays``,
* (A) an assumed figure of the board, the device at the other end or the
  FPGA clock networks, which must be confirmed before the board is built,
* (C) a figure computed from the others.

The ECP5 and ECP5-5G Family Data Sheet figures for the DDR interfaces were
not available when these budgets were written, so no term is taken from
it. The terms "centred" and "aligned" are used as in the ECP5 and ECP5-5G
High-Speed I/O Interface technical note, sections "Receive Aligned
Interface" and "Transmit Centered Interfaces". The RGMII figures are those
of the Reduced Gigabit Media Independent Interface specification, version
2.0, which a PHY in its internal delay mode is assumed to meet. A budget is
met when every margin is positive.

The database figures used below are listed once here.

=================================  ============================  ================
Cell                               Arc                           Delay, ns
=================================  ============================  ================
IOLOGIC in ``ODDRX1F`` mode        clock to output               0.861 to 0.865
IOLOGIC in ``IDDRX1F`` mode        setup of the data input       0.353
IOLOGIC in ``IDDRX1F`` mode        hold of the data input        0.215
PIO, LVDS                          output buffer                 1.011 to 1.013
PIO, LVDS                          input buffer                  0.465 to 0.467
PIO, LVCMOS25                      output buffer                 1.841 to 1.844
PIO, LVCMOS25                      input buffer                  0.857 to 0.940
=================================  ============================  ================

The database has no figure for the insertion delay of a primary clock pin
into the global network, nor for the delay that ``DELAYG`` adds in its
``SCLK_CENTERED`` mode. Both are needed by the two receive interfaces.

Routed figures
--------------

The routed design gives the I/O paths the figures below. They are the same
for every pin of a kind, on each of the four seeds of the release 1.0
routing (commit 59b00ed) and of the first routing with the RGMII receive
delay cells (commit f6fcceb), on seed 1 of commit dfecbf9 and on seeds 1
to 4 of commit 3b58672, as recorded in ``runs/io-budgets``.

==============================================  =========  ===================================
Arc in the routed SDF                           Delay, ns  Used by
==============================================  =========  ===================================
Clock pin to its global buffer                  0.250      ``adc_clock``, ``rgmii_rx_clock``
PLL output to its global buffer                 0.150      ``clk_sample``, ``clk_dac``, ``clk_eth``
Global buffer to any register clock pin         0          every clocked cell
Pin to ``IDDRX1F`` or ``DELAYG``                0.050      ADC and RGMII receive inputs
Through ``DELAYG``                              0.100      ADC and RGMII receive inputs
``IDDRX1F`` clock to output                     0.500      ADC and RGMII receive inputs
``ODDRX1F`` to pin                              0.100      DAC and RGMII transmit outputs
PIO input or output buffer                      none       every pin
==============================================  =========  ===================================

These are constants of nextpnr's model, not extracted delays. The global
networks and the PIO buffers carry no delay, so neither the clock insertion
delays nor the database buffer figures above are in nextpnr's timing, and
the delay cell is given 0.100 ns whatever its tap count. The data input of
an ``IDDRX1F`` behind a ``DELAYG`` is checked against 0.100 ns of setup and
no hold, and one without a delay cell is not checked. The routed design
therefore times none of the capture windows below. Where a budget compares
two outputs that pass the same cells, the routed term is zero, and no
budget takes a clock insertion delay from it.

DAC data ports
--------------

Each DAC takes eight LVDS data pairs at 160 Mb/s and a frame pin from
``ODDRX1F`` registers in ``clk_sample``. Its clock pair is an ``ODDRX1F`` in
``clk_dac`` with the constant pattern 1 then 0, 90 degrees (3.125 ns) after
the data launch, so each clock edge falls in the middle of a 6.25 ns bit.
Both DACs have the same budget, which is given below for each side of the
clock edge at the DAC pins.

==============================================================  ======  =========
Term                                                            Source  Each side
==============================================================  ======  =========
Half bit period                                                 C       3.125 ns
Output register and LVDS buffer, data pair against clock pair   D       -0.006 ns
Routed paths, data pair against clock pair                      R       0.000 ns
Clock networks of ``clk_sample`` and ``clk_dac``, both banks    A       -0.300 ns
Phase error of CLKOS against CLKOP                              A       -0.100 ns
PLL output jitter, peak                                         A       -0.100 ns
Board trace mismatch                                            A       -0.100 ns
DAC setup or hold time                                          A       -0.500 ns
Remaining margin                                                C       2.019 ns
==============================================================  ======  =========

The output cell term is the spread of the database figures, because data
and clock pairs pass through the same cell types. The routed design gives
each of them 0.150 ns from its PLL output to its register and 0.100 ns from
the register to its pin, so its term is zero. Bit 7 of ``dac1_data`` is
placed in bank 6 and the rest of DAC 1 in bank 7, so its clock network term
covers two banks, which is part of the assumption.

The frame pin is LVCMOS25, and its output buffer is about 0.83 ns (D)
slower than the LVDS buffer of the clock pair. The frame is driven with the same value
in both halves of a word, so it is stable for 12.5 ns, and the DAC samples
it at the first rising clock edge of the word. Its budget is below.

==============================================================  ======  ==========  =========
Term                                                            Source  Before      After
==============================================================  ======  ==========  =========
Frame valid around the first rising edge                        C       3.125 ns    9.375 ns
Output path, LVCMOS25 frame against LVDS clock pair             D       -0.837 ns   +0.824 ns
Routed paths, frame against clock pair                          R       0.000 ns    0.000 ns
Clock networks, phase error, jitter and board, as above         A       -0.600 ns   -0.600 ns
DAC setup or hold time                                          A       -0.500 ns   -0.500 ns
Remaining margin                                                C       1.188 ns    9.099 ns
==============================================================  ======  ==========  =========

The DAC is assumed to take two's complement words and to pair each I word
with the Q word that follows it by the frame pin. These, and the DAC setup
and hold times, are figures of a DAC that this design does not name.

ADC data port
-------------

The ADC forwards its clock centred on its data. Seven data pairs and the
frame pair run at 160 Mb/s into ``IDDRX1F`` registers in ``clk_adc``. Every
pair, the clock included, is terminated on die with 100 ohms at the FPGA
input buffer, and the board fits no resistor, so the budget assumes the
edges of a terminated line. The
clock enters on the primary clock pin PCLKT3_1 and reaches the registers
through the global network. Every data and frame input passes a ``DELAYG``
in ``SCLK_CENTERED`` mode, which delays the data by the insertion delay of
the primary clock, so the centring at the pins is kept at the registers.
No other delay setting is used. nextpnr writes the tap count of that mode
(39, in ``DELAY.DEL_VALUE`` of the configuration) only when the cell's
``DEL_VALUE`` is a string, so ``ddr_in`` gives it as ``DELAY0`` and the
synthesis report fails on a delay cell in a preset mode with a numeric
value. The capture window of ``IDDRX1F`` is the sum
of its setup and hold times, 0.568 ns (D). The budget at the registers is
given below for each side of the clock edge.

==============================================================  ======  ==========  ==========
Term                                                            Source  Setup side  Hold side
==============================================================  ======  ==========  ==========
Half bit period                                                 C       3.125 ns    3.125 ns
ADC data to clock skew at its pins                              A       -0.300 ns   -0.300 ns
Board trace mismatch                                            A       -0.100 ns   -0.100 ns
LVDS input buffer, data pair against clock pair                 D       -0.002 ns   -0.002 ns
``DELAYG`` against the clock insertion delay                    A       -0.500 ns   -0.500 ns
``IDDRX1F`` setup or hold time                                  D       -0.353 ns   -0.215 ns
Remaining margin                                                C       1.870 ns    2.008 ns
==============================================================  ======  ==========  ==========

The routed design gives the data 0.150 ns from the pin through the delay
cell to the register and the clock 0.250 ns from its pin, which are
nextpnr's constants and model neither the delay of the mode nor the
insertion delay. The mismatch of ``DELAYG`` against the clock network
therefore stays assumed, and it is the largest term and the least known. If it proves larger than about 1.8 ns, the data inputs
need a ``DELAYF`` set from a register instead. The phase between
``clk_adc`` and ``clk_sample`` does not enter this budget, because the words
cross into ``clk_sample`` through the observation crossing, whose
tolerance of that phase is given in the specification, section
"Observation crossing".

RGMII transmit
--------------

The PHY is assumed to add the 2 ns transmit clock delay itself (its
internal delay mode). ``rgmii_tx_clock`` therefore leaves the FPGA edge
aligned with the data, from an ``ODDRX1F`` in ``clk_eth`` with the constant
pattern 1 then 0, beside the four data pins and the control pin in bank 1.
The RGMII specification limits the skew of data against clock at the
transmitter, which is the FPGA, to 0.500 ns either way (TskewT). The budget
below is taken at the FPGA pins.

==============================================================  ======  ===========
Term                                                            Source  Value
==============================================================  ======  ===========
Skew allowed at the transmitter, TskewT                         A       +/-0.500 ns
Output register and LVCMOS25 buffer, data against clock         D       +/-0.007 ns
Routed paths, data against clock                                R       0.000 ns
Clock network across bank 1                                     A       +/-0.300 ns
Remaining margin at the FPGA pins                               C       0.193 ns
==============================================================  ======  ===========

The routed design gives the clock and the five data and control pins the
same 0.150 ns from the Ethernet PLL to their registers and 0.100 ns to
their pins. The clock network term is assumed, because nextpnr gives the
global network no delay, and it is the term that limits the margin. The
board adds its own mismatch of data against clock (0.100 ns assumed) on
the way to the PHY. A PHY that accepts no more than the specification's
0.500 ns at its own pins leaves 0.093 ns, so the PHY's tolerance of skew at
its pins must be confirmed against its data sheet.

The margin can be raised by making the 2 ns in the FPGA instead. A third
output of the Ethernet PLL (CLKOS2 at 125 MHz, ``CLKOS2_CPHASE`` 2, one
VCO period of 2 ns after CLKOP, which is 90 degrees) would clock the
``ODDRX1F`` of ``rgmii_tx_clock``, and the PHY would run with its transmit
delay off and its receive delay on. The FPGA is then a transmitter with
integrated delay, for which the specification requires the data valid
1.2 ns before and after the clock at the transmitter (TsetupT and TholdT)
and 1.0 ns at the receiver (TsetupR and TholdR). The budget of that
arrangement is below, for each side of the clock edge.

==============================================================  ======  ===========  ==========
Term                                                            Source  FPGA pins    PHY pins
==============================================================  ======  ===========  ==========
Half bit period                                                 C       2.000 ns     2.000 ns
Output register and LVCMOS25 buffer, data against clock         D       -0.007 ns    -0.007 ns
Clock networks of ``clk_eth`` and the shifted clock, bank 1     A       -0.300 ns    -0.300 ns
Phase error of CLKOS2 against CLKOP                             A       -0.100 ns    -0.100 ns
PLL output jitter, peak                                         A       -0.100 ns    -0.100 ns
Board trace mismatch                                            A       \-           -0.100 ns
TsetupT and TholdT, or TsetupR and TholdR                       A       -1.200 ns    -1.000 ns
Remaining margin                                                C       0.293 ns     0.393 ns
==============================================================  ======  ===========  ==========

The terms are those of the DAC budget, and nextpnr gives every PLL output
and every ``ODDRX1F`` the same constants, so no routed term would enter.
The arrangement raises the margin from 0.193 ns to 0.293 ns at the FPGA
pins and from 0.093 ns to 0.393 ns at the PHY pins. A PHY that is
specified only by the older receiver skew (TskewR, clock 1.0 to 2.6 ns
after the data at its pins) would see the clock 1.393 to 2.607 ns after
the data and miss by 0.007 ns on the hold side, and a shift of 1.75 ns
(``CLKOS2_FPHASE`` 7 with ``CLKOS2_CPHASE`` 1) leaves it 0.143 ns on the
setup side and 0.243 ns on the hold side.

The two arrangements need different figures from the PHY data sheet, as
the table below shows.

==========================  ==================================================  ==================================================
Item                        PHY transmit delay (used)                           90-degree forwarded clock
==========================  ==================================================  ==================================================
PHY mode                    transmit and receive delay on                       transmit delay off, receive delay on
Set by                      strapping pins                                      strapping pins, or an MDIO write at start-up
PHY figure needed           skew of data against clock accepted at its pins     setup and hold at its pins, delay off
Specification figure        TskewT, 0.500 ns                                    TsetupR and TholdR, 1.000 ns
FPGA cost                   none                                                one PLL output and one global clock
Margin at the PHY pins      0.093 ns                                            0.393 ns
==========================  ==================================================  ==================================================

The image keeps the PHY transmit delay, because the forwarded clock changes
the netlist and the clock plan and so needs a closing run of its own. A
PHY whose strapping pins cannot turn the transmit delay off alone would
need the write over MDIO, from the register given in its data sheet, before
the first frame is sent.

RGMII receive
-------------

The PHY is assumed to add the 2 ns receive clock delay as well, so
``rgmii_rx_clock`` arrives centred on the data. The clock enters on the
primary clock pin PCLKT1_0 and reaches the ``IDDRX1F`` registers of the
data and control pins in ``clk_eth_rx`` through the global network. Every
data and control input passes a ``DELAYG`` in ``SCLK_CENTERED`` mode, as
the ADC inputs do, so the data is delayed by the insertion delay of the
primary clock and the centring at the pins is kept at the registers. The
specification gives the data valid for 1.000 ns before and after each clock
edge at the receiver (TsetupR and TholdR), which is the FPGA, so the board
is already inside that figure. The budget at the registers is below.

==============================================================  ======  ==========  ==========
Term                                                            Source  Setup side  Hold side
==============================================================  ======  ==========  ==========
Data valid before and after the clock, TsetupR and TholdR       A       1.000 ns    1.000 ns
LVCMOS25 input buffer, data pin against clock pin               D       -0.083 ns   -0.083 ns
``DELAYG`` against the clock insertion delay                    A       -0.500 ns   -0.500 ns
``IDDRX1F`` setup or hold time                                  D       -0.353 ns   -0.215 ns
Remaining margin                                                C       0.064 ns    0.202 ns
==============================================================  ======  ==========  ==========

The budget holds while the data path, buffer and delay cell, is no more
than 0.564 ns longer and no more than 0.702 ns shorter than the clock path
to the registers. The input buffer term is the spread of the database
figures, because clock and data pass the same buffer type. As for the ADC,
the routed design gives the data 0.150 ns and the clock 0.250 ns, which are
nextpnr's constants, so the mismatch stays assumed. The ECP5 and ECP5-5G
Family Data Sheet, section "External Switching Characteristics", gives the
setup and hold at the pins of this centred generic DDR X1 input with its
clock on a primary clock pin. Those two figures would replace the last
three terms, and the budget is met if each is below 1.000 ns.

Without the delay cells the clock reaches the registers later than the data
by its insertion delay less the data input buffer delay, here called the
clock lead. The budget then holds for a lead from -0.647 ns to +0.785 ns,
so the clock may take no more than 1.642 ns from its pin to the registers.
Neither the database nor nextpnr gives that insertion delay. A PHY with a
receive clock delay that can be set over MDIO could take up a known
insertion delay, by starting its clock that much earlier than the 2 ns.
The table below compares the two arrangements by what they need.

==========================  ==================================================  ==================================================
Item                        ``DELAYG`` in ``SCLK_CENTERED`` mode (used)         PHY receive delay set over MDIO
==========================  ==================================================  ==================================================
PHY mode                    receive delay on, 2 ns                              receive delay on, set below 2 ns
Set by                      strapping pins                                      firmware, over MDIO before the first frame
PHY figures needed          data valid around the clock at its pins with the    register and field of the delay, step, range and
                            delay on                                            spread over process, voltage and temperature
FPGA figure needed          setup and hold of the centred DDR X1 input, or the  insertion delay of PCLKT1_0 to the ``IDDRX1F``
                            ``DELAYG`` mismatch (assumed 0.500 ns)              registers, which no available source gives
Margin                      0.064 ns setup, 0.202 ns hold                       none stated until both figures are known
==========================  ==================================================  ==================================================

The delay cells are used. The delay that they add is the one that the
device provides for this interface, so their budget can rest on a figure of
the FPGA data sheet, and it holds for every PHY that meets the
specification with its receive delay on. The MDIO arrangement would rest on a clock insertion
delay that no available source gives, and on registers of a PHY that this
design does not name, so no start-up write can be specified. Placed and routed on four seeds
at commit 3b58672, the design with the delay cells closes the committed
seed and two of the other three, as the same design without them does at
commit dfecbf9 (``runs/io-budgets``).

SPI
---

The SPI master runs in ``clk_ctl`` in mode 0, with every pin driven from a
fabric register and ``spi_miso`` taken through a ``cdc_sync``. Each half
period of ``spi_clock`` lasts divider + 1 cycles of ``clk_ctl`` (100 ns at
the reset value of 4). ``spi_mosi`` changes with the falling edge of
``spi_clock``, so a device sees a half period of setup and of hold less the
skew of the two fabric outputs. ``spi_miso`` is taken at the end of the next
high phase, up to three ``clk_ctl`` cycles (60 ns) after it was last sampled
at the pin. The budget below is for the reset divider.

==============================================================  ======  =========
Term                                                            Source  Value
==============================================================  ======  =========
Half period of ``spi_clock``                                    C       100 ns
Skew of ``spi_clock`` against ``spi_mosi``, fabric routing      A       -2 ns
Device setup or hold time on ``spi_mosi``                       A       -10 ns
Margin at the device, each side                                 C       88 ns
One ``spi_clock`` period after the falling edge                 C       200 ns
Synchronizer and sampling register                              C       -60 ns
Device output valid after the falling edge                      A       -25 ns
Board and buffers, both ways                                    A       -5 ns
Margin at the FPGA for ``spi_miso``                             C       110 ns
==============================================================  ======  =========

With the assumed device figures the ``spi_miso`` margin is 40 (d + 1) - 90
ns for a divider d, so the divider must be 2 or more (8.3 MHz). The divider
can be written down to 0 (25 MHz), which no device is assumed to support.

MDIO
----

The MDIO master runs in ``clk_ctl`` and drives ``mdio_clock`` and
``mdio_data`` from fabric registers. Each half period of ``mdio_clock`` is
12 cycles (240 ns), so the clock runs at 2.08 MHz against the 2.5 MHz limit
of IEEE 802.3, clause 22. The master changes ``mdio_data`` with each
falling edge. When the PHY drives, ``mdio_data`` is taken through a
``cdc_sync`` at the ``clk_ctl`` edge that raises ``mdio_clock``, so the pin
is sampled two cycles (40 ns) before the edge that raises the clock leaves
the register. The PHY may change its data 0 to 300 ns after each rising
edge (clause 22.3.4). The budgets below are at the PHY pins for the
master's frames and at the FPGA pin for the PHY's read data.

==============================================================  ======  =========
Term, write and address bits at the PHY                         Source  Value
==============================================================  ======  =========
Half period of ``mdio_clock``                                   C       240 ns
Skew of ``mdio_clock`` against ``mdio_data``, fabric routing    A       -2 ns
PHY setup or hold time, clause 22.3.4                           A       -10 ns
Margin at the PHY, each side                                    C       228 ns
==============================================================  ======  =========

==============================================================  ======  ==========  =========
Term, read data at the FPGA                                     Source  Setup side  Hold side
==============================================================  ======  ==========  =========
Data valid before and after the rising edge, clause 22.3.4      A       180 ns      0 ns
Sample point, 40 ns before the rising edge leaves its register  C       -40 ns      +40 ns
LVCMOS25 output buffer of ``mdio_clock``                        D       -1.8 ns     +1.8 ns
LVCMOS25 input buffer of ``mdio_data``                          D       -0.9 ns     +0.9 ns
Board, both ways                                                A       -2 ns       \-
Remaining margin                                                C       135.3 ns    42.7 ns
==============================================================  ======  ==========  =========

The data is valid for 180 ns before each rising edge (480 ns less 300 ns)
and until the PHY's earliest change at the edge itself. The hold margin is
the sample lead plus the delays that hold the PHY's next change back. The
master and its registers are described in the system registers, section
"MDIO master".

Static and asynchronous pins
----------------------------

``board_reset_n`` enters through the reset synchronizers, and the transmit
enables, SPI selects and ``coupler_select`` are levels driven from
``clk_ctl`` registers. ``phy_reset_n`` is a level driven from a ``clk_eth``
register. None of them has a timing budget. Their
crossings are listed in the section "Clock and reset plan", and the mute
time of the transmit enables is given in the specification, section
"Transmit mute".
