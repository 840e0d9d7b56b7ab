.. ============================================================================
.. verification.rst
.. Top-level testbench and test plan
.. ============================================================================

Top-level testbench
===================

The top-level testbench runs ``flagtail_top`` in Verilator, built with
``FLAGTAIL_SIM`` so that the two PLLs are replaced by the ``sim_*`` ports.
Every clock edge is produced by a C++ scheduler at picosecond resolution.
Board models sit on the pins: an RGMII PHY with a network host behind it,
one receiver per DAC, the transmit-enable monitor and the ADC. The DAC words
are compared with the reference model word for word on both paths.

The cases are written from the interface description and the unit
specifications, never from the RTL. Where the two disagree the case keeps
the specification and fails, and the miss is listed in section
"Known misses".

Clocks
------

The scheduler derives every clock from four free-running oscillators. The
table below gives each clock with its source and the settings that a case
can change.

==================  ============  ==============================  =====================================
Clock               Frequency     Source in the bench             Settings per case
==================  ============  ==============================  =====================================
reference_clock     40 MHz        oscillator                      offset, drift, stop and restart
sim_clk_sample      80 MHz        sample PLL, 2 x reference       lock and relock time, free-run offset
sim_clk_dac         80 MHz        sample PLL, 90 degrees later    follows ``sim_clk_sample``
oscillator_clock    25 MHz        oscillator                      offset, drift
sim_clk_eth         125 MHz       Ethernet PLL, 5 x oscillator    follows the oscillator
sim_clk_ctl         50 MHz        Ethernet PLL, 2 x oscillator    follows the oscillator
rgmii_rx_clock      125 MHz       PHY oscillator                  offset, phase
adc_clock           80 MHz        2 x reference, or oscillator    offset, phase
==================  ============  ==============================  =====================================

A PLL output is computed from the edges of its reference, so the sample
clock has exactly two rising edges per reference period and its first
rising edge coincides with the reference edge. ``sim_clk_dac`` rises a
quarter of a sample period (3.125 ns) after ``sim_clk_sample``. Frequency
offsets are given in ppm and drift in ppm per millisecond.

When the reference stops, ``sim_sample_pll_locked`` falls at the time of the
first missing reference edge. The sample PLL then runs on from its last
period with a 200 ppm error, so the sample domain keeps a clock while it is
unlocked. After the reference returns and 1 us has passed, the PLL restarts
its outputs in phase with the next reference edge. Every output is held low
rather than cut short, so no pulse is shorter than half a period, and lock
is asserted one reference period later. Both PLLs report lock 1 us after the
start, and ``board_reset_n`` is released at 0.5 us.

Board models
------------

The RGMII PHY drives each receive nibble 2 ns ahead of the edge of
``rgmii_rx_clock`` that carries it, which is the centred timing of a PHY with
its receive delay on. The rising edge carries bits 3:0 and RX_DV, the
falling edge bits 7:4 and RX_DV xor RX_ER. Between frames the PHY sends the
in-band status of a full-duplex gigabit link (``0xD``). It starts no frame
while ``phy_reset_n`` is low. The transmit pins of the FPGA are sampled
2 ns after each edge of ``rgmii_tx_clock``, as a PHY with its transmit delay
on would sample an edge-aligned interface.

Every frame from the FPGA is checked for seven preamble bytes, the SFD, its
FCS, the minimum length of 64 bytes and a gap of at least 12 byte times.
The host sends register requests and waits for the response with the same
sequence number, and sends symbol blocks with or without a good FCS, with
or without padding and with any gap.

Each DAC receiver samples its eight data pairs on both edges of its clock
pair. The word of one cycle is the byte sampled on the rising edge in bits
15:8 followed by the byte sampled on the falling edge in bits 7:0, and the
frame pin is sampled on the rising edge. The receiver counts DAC clock
cycles from the start of the run and never resets this count, so a change of
latency or of the I/Q word phase moves the counter values at which the
samples appear. An I word (frame high) followed by a Q word (frame low)
forms one sample. A stretch of samples at one counter parity is a framing
stretch, and a new stretch starts at every change of word phase.

A change of the data or frame pins in the same evaluation as an edge of the
DAC clock pair is counted as a setup violation, because the DAC would see
the data change with its clock.

The transmit-enable monitor keeps the history of both enable pins. The mute
delay is the time from a fault to the first moment at which both pins are
low together.

Scoreboard
----------

The expected output of each path is a stream of complex samples indexed by
``sample_count``, computed by the reference model from the carrier settings,
the symbols placed in the carrier FIFOs and the events read back from the
event log. Sample ``n`` must leave the DAC as the I word at counter
``origin + 2 n``, where ``origin`` is the counter of the first sample after
the release of ``reset_sample`` plus the latency of the specification. A
missing sample or one that differs in any bit is a miss. The first miss is
reported with both values.

Test cases
----------

The cases below make up the plan. Each case fails unless every one of its
checks ran and passed, and a case that makes no check fails. The CI column
marks the cases run by ``make tb-top``. Every case runs in ``make
tb-top-full``, with longer blocks and windows.

.. list-table::
   :header-rows: 1
   :widths: 22 38 28 6 6

   * - Case
     - Stimulus and checks
     - Pass criteria
     - Covers
     - CI
   * - top_register_access
     - Reads of the identity register, an unmapped read and a batch of nine
       operations over RGMII, with the PHY clock at +100 ppm and the
       oscillator at -50 ppm drifting 5 ppm/ms.
     - Responses in order, unmapped address answered with an error and zero
       data, every response FCS good.
     - --
     - no
   * - top_reference_loss
     - Reference stopped for 30 us while both transmit enables are high.
     - Both enables low within 10 us of the stop, none before it.
     - DR-10
     - no
   * - top_reference_3_percent
     - Reference 3% fast.
     - Both enables low within 200 us.
     - DR-10
     - no
   * - top_reference_half_percent
     - Reference 0.5% fast for 400 us (1 ms in the full run).
     - No enable drops.
     - DR-10
     - no

Checkers on bad input
---------------------

Each checker of the bench has been seen to fail on a bad input, in
``make tb-bfm``, where the board models are connected to a C++ loopback
instead of the design. The table below lists the bad inputs and what the
checker reported. The run is recorded in ``runs/tb-bfm-checkers``.

=============================  ====================================  ========================================
Checker                        Bad input                             Result
=============================  ====================================  ========================================
FCS                            last FCS byte flipped                 frame reported with a bad FCS
Minimum length                 frame of 32 bytes without padding     frame reported as short
RX_ER                          error on byte 20                      frame reported with an error
DAC word scoreboard            one I word with bit 8 flipped         1 of 2000 samples mismatched, at 777
DAC framing                    frame pin one word late               every sample missing at its counter
DAC setup                      DAC clock taken from clk_sample       7986 edges with moving data
Mute delay                     enables never dropped                 no mute found
=============================  ====================================  ========================================

Make targets
------------

The targets below run the bench. Their run times were measured on one core
of the build machine, apart from the Verilator builds, which use four.

==================  ======================================================  ============
Target              Contents                                                Time
==================  ======================================================  ============
``tb-bfm``          board models and scoreboard against a C++ loopback      under 5 s
``tb-stub``         bench built against a port-list stand-in of the top,    about 30 s
                    every case required to fail
``tb-top``          the CI cases against the design
``tb-top-full``     every case, long frames and windows
==================  ======================================================  ============

Every target ends with a line of the form ``N passed, N failed``.

Known misses
------------

No case has been run against the design yet, because ``rtl/top`` is not yet
present. Every case is therefore listed as not yet runnable and is kept out
of ``make tb-top`` until it is.
