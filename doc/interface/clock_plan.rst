.. ============================================================================
.. clock_plan.rst
.. Clock and reset plan
.. ============================================================================

Clock and reset plan
====================

The design is clocked from four pins. Two of them feed the PLLs that make
``clk_sample``, ``clk_dac``, ``clk_eth`` and ``clk_ctl``, and two carry the
clocks that the ADC and the PHY forward with their data. nextpnr promotes
these six clocks to global networks (6 of the 56 DCCA). The PLL settings
are given in the specification, section "Clock generation".

Clock sources
-------------

The clock pins and the clocks made from them are listed below. The period
is the constraint that the place-and-route run applies to each clock.

==============  =========  ==========  =====  ===============  ===========================
Clock           Frequency  Period      Pin    Pin function     Source
==============  =========  ==========  =====  ===============  ===========================
reference       40 MHz     25.0 ns     W2     LLC_GPLL0T_IN    radio reference, sample PLL
oscillator      25 MHz     40.0 ns     A2     ULC_GPLL1T_IN    board oscillator,
                                                               Ethernet PLL
``clk_sample``  80 MHz     12.5 ns     \-     \-               sample PLL, CLKOP
``clk_dac``     80 MHz     12.5 ns     \-     \-               sample PLL, CLKOS, +90 deg
``clk_eth``     125 MHz    8.0 ns      \-     \-               Ethernet PLL, CLKOP
``clk_ctl``     50 MHz     20.0 ns     \-     \-               Ethernet PLL, CLKOS
``clk_adc``     80 MHz     12.5 ns     H24    PCLKT3_1         ADC forwarded clock pair
``clk_eth_rx``  125 MHz    8.0 ns      D13    PCLKT1_0         RGMII receive clock
==============  =========  ==========  =====  ===============  ===========================

The reference and the oscillator enter on the dedicated input pins of
their PLLs. The reference also clocks the three registers of its monitor
divider, and nextpnr leaves that net on fabric routing, not on a global
network. The divider only toggles a bit that ``clk_ctl`` samples through a
``cdc_sync``. The routed SDF gives each of the three registers its own
clock delay on that routing (0.81 to 2.87 ns from the pin, depending on
the seed), and the routed hold check takes the difference between launch
and capture clock into its six checks. They hold with 0.528 ns on every
seed of the release 1.0 routing, with up to 0.412 ns of clock skew between
the registers. Taking the capture clock of each path between two registers
at the slowest figure of the SDF and its launch clock at the fastest still
leaves 0.192 ns (``runs/io-budgets``).
``clk_adc`` and ``clk_eth_rx`` enter on primary clock pins in the banks of
their data, which keeps the insertion delay of each forwarded clock to that
of the global network.

Clocked cells
-------------

The clocked cells of the synthesized design are counted by clock below,
from the scan in ``runs/crossing-scan``. The DP16KD column counts clocked
ports, so a block RAM with both ports in one clock counts twice there, and
a block RAM that uses one port only counts once.

==============  ==========  ============  ===============  ==============  =======  =======
Clock           TRELLIS_FF  Falling-edge  TRELLIS_DPR16X4  DP16KD ports    IDDRX1F  ODDRX1F
==============  ==========  ============  ===============  ==============  =======  =======
``clk_sample``  42,329      10            126              127             0        18
``clk_dac``     0           0             0                0               0        2
``clk_adc``     45          0             5                0               8        0
``clk_eth``     3,160       0             12               12              0        6
``clk_eth_rx``  51          0             3                0               5        0
``clk_ctl``     4,086       0             74               63              0        0
reference       3           0             0                0               0        0
==============  ==========  ============  ===============  ==============  =======  =======

The three reference registers are the divide-by-eight counter and toggle of
the clock monitor. The ten falling-edge registers are the second sampler of
the observation crossing. ``clk_dac`` clocks only the two output registers
that form the DAC clock pairs.

Reset tree
----------

Each clock has one ``reset_sync`` in ``reset_controller``, asserted
asynchronously by the OR of its sources and released on the second edge of
its own clock. The sources are listed below. Their effect on each domain is
given in the specification, section "Resets".

================  ===============  ===============================================
Reset             Clock            Sources
================  ===============  ===============================================
``reset_sample``  ``clk_sample``   ``board_reset_n`` pin, sample PLL lock, reference
                                   fault and ``reset_hold`` bit 0 (``clk_ctl``)
``reset_adc``     ``clk_adc``      ``board_reset_n`` pin, ADC clock fault and
                                   ``reset_hold`` bit 1 (``clk_ctl``)
``reset_eth``     ``clk_eth``      ``board_reset_n`` pin, Ethernet PLL lock and the
                                   timed request of bit 2 (``clk_ctl``)
``reset_eth_rx``  ``clk_eth_rx``   ``board_reset_n`` pin and the timed request of
                                   bit 3 (``clk_ctl``)
``reset_ctl``     ``clk_ctl``      ``board_reset_n`` pin, Ethernet PLL lock and the
                                   stretched request of bit 4 (``clk_eth``)
================  ===============  ===============================================

``control_reset_request`` and the PHY reset timer each have a
``reset_sync`` of their own in ``clk_eth``, from the board reset and the
Ethernet PLL lock only. Where a unit needs to
know that the other side of a crossing is in reset, it takes a view of that
reset through its own ``reset_sync`` or ``cdc_sync``. These views are part
of the crossing list below.

Clock crossings
---------------

Every crossing of ``flagtail_top`` is listed in the table below, which is
generated from the list that the crossing check reads. ``make crossings``
scans the synthesized netlist for every register, LUT RAM write port and
block RAM port whose data, enable or reset cone holds a register, a LUT
RAM or a pin of another clock. Each one must be matched by a row of the
list, and each row must match at least one register. The check also runs
with one row removed, and must then report that crossing as unlisted.

A register whose cone reaches a LUT RAM written in another clock is listed
with the LUT RAM as its source, because its word is qualified by a
pointer and not by a synchronizer. Pins sampled by their own I/O register
are not crossings. Their timing is in the section "I/O timing budgets".

The bound of every row is the shorter period of its two clocks, and the
destination period where the source is a pin or a PLL lock output. It limits
the routed delay from the launching register to the sampling register,
which bounds the skew of a Gray pointer and the age of a qualified word to
one cycle. ``make crossings-routed`` reads the routed netlist and SDF of the
committed seed and gives the worst routed delay of each row. It fails if a
row has no register in the routed netlist or exceeds its bound, or if its
delays differ from the committed copy in ``doc/interface/crossings_routed.txt``,
from which the Routed column below is generated. The figures are those of
the committed seed 1 of the release run of release 2.0
(``runs/release-2.0``), whose placement is that of attempt 2 of
``runs/timing-closure-2``. The largest is 8.70 ns, for the gain tables
into ``clk_sample``, against 12.50 ns. Each delay is measured to the pin of the sampling register and
includes no setup time.

.. include:: crossings_table.rst
