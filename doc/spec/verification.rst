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
one receiver per DAC, the ADC pairs and the transmit-enable monitor. The DAC
words are compared with a reference built from the unit models of the
model library.

The cases are written from the interface description and the unit
specifications, not from the RTL. Where the two disagree the case keeps the
specification and fails, and the miss is listed in section "Known misses".

Clocks
------

The scheduler derives every clock from four free-running oscillators. The
table below gives each clock with its source and the settings that a case
can change.

==================  ============  ==============================  =====================================
Clock               Frequency     Source in the bench             Settings per case
==================  ============  ==============================  =====================================
reference_clock     40 MHz        oscillator                      offset, drift, stop and restart
sim_clk_sample      80 MHz        sample PLL, 2 x reference       lock, relock and unlock times,
                                                                  free-run offset
sim_clk_dac         80 MHz        sample PLL, 90 degrees later    follows ``sim_clk_sample``
oscillator_clock    25 MHz        oscillator                      offset, drift, stop and restart
sim_clk_eth         125 MHz       Ethernet PLL, 5 x oscillator    follows the oscillator
sim_clk_ctl         50 MHz        Ethernet PLL, 2 x oscillator    follows the oscillator
rgmii_rx_clock      125 MHz       PHY oscillator                  offset, phase
adc_clock           80 MHz        2 x reference, or oscillator    offset, phase
==================  ============  ==============================  =====================================

A PLL output is computed from the edges of its reference, so the sample
clock has exactly two rising edges per reference period and its rising edge
coincides with the reference edge. ``sim_clk_dac`` rises a quarter of a
sample period (3.125 ns) after ``sim_clk_sample``. Offsets are given in ppm
and drift in ppm per millisecond.

When the reference stops, the sample PLL runs on from its last period with
a 200 ppm error, so the sample domain keeps a clock while it is unlocked.
``sim_sample_pll_locked`` falls at the time of the first missing reference
edge, or after a set delay, or never. The last setting leaves the mute to
the clock monitor alone. After the reference returns and 1 us has passed,
the PLL restarts its outputs in phase with the next reference edge. An
output is held low rather than cut short, so no pulse is shorter than half
a period, and lock is asserted one reference period later. Both PLLs report
lock 1 us after the start, and ``board_reset_n`` is released at 0.5 us.

Board models
------------

The RGMII PHY drives each receive nibble 2 ns ahead of the edge of
``rgmii_rx_clock`` that carries it, which is the centred timing of a PHY with
its receive delay on. The rising edge carries bits 3:0 and RX_DV, the
falling edge bits 7:4 and RX_DV xor RX_ER. Between frames the PHY sends the
in-band status of a full-duplex gigabit link (``0xD``). The transmit pins
of the FPGA are sampled 2 ns after each edge of ``rgmii_tx_clock``, as a PHY
with its transmit delay on samples an edge-aligned interface. While
``phy_reset_n`` is low the PHY starts no frame and ignores its transmit
pins.

Every frame from the FPGA is checked for seven preamble bytes, the SFD, its
FCS, the minimum length of 64 bytes and a gap of at least 12 byte times.
The host sends register requests and waits for the response with the same
sequence number. It sends symbol blocks with or without a good FCS, with or
without padding and with any gap.

Each DAC receiver samples its eight data pairs on both edges of its clock
pair. The byte sampled on the rising edge is bits 15:8 of the word and the
byte sampled on the falling edge bits 7:0, and the frame pin is sampled on
the rising edge. The receiver counts DAC clock cycles from the start of the
run and never resets the count, so a change of latency or of the I/Q word
phase moves the counter values at which the samples appear. An I word
(frame high) followed by a Q word (frame low) forms one sample. A run of
samples at one counter parity is a framing stretch, and a new stretch
starts at every change of word phase.

A change of the data or frame pins in the same evaluation as an edge of the
DAC clock pair is counted as a setup violation, because the DAC would see
the data change with its clock.

The ADC model drives its seven data pairs and the frame pair a quarter of a
clock period ahead of each edge of its forwarded clock, with bits 13:7 and
the frame high in the first half of the word. It sends mid-scale unless a
case gives it a source.

The transmit-enable monitor keeps the history of both enable pins. The mute
delay is the time from a fault to the first moment at which both pins are
low together.

Probes
------

Four signals of ``flagtail_top`` are read through a Verilator configuration
file (``tests/top/probes.vlt``). Their names are those of the interface
description.

==================  =====  ====================================================
Signal              Width  Use in the bench
==================  =====  ====================================================
``reset_sample``    1      DAC word counter at each release
``sample_count``    48     reference timeline
``symbol_count``    32     stamps of symbol blocks, FIFO verdicts
``sample_epoch``    16     epoch of symbol blocks
==================  =====  ====================================================

Scoreboard
----------

The reference of each path chains ``flagtail::Baseband``,
``flagtail::PeakCancellation`` and ``flagtail::Predistorter``, fed with the
symbols that ``flagtail::CarrierFifo`` places from the blocks sent, and with
the carrier settings at the symbol count at which they landed. The baseband
and peak-cancellation models are aligned with ``sample_count``, with the
cancellation delay inside its model, so DAC sample k is the predistorted
output of step k + L/2 + 13. A threshold or pulse swap event at count S
applies from the input at count S, and a table swap at count S from the
input at count S + 1.

DAC sample k must leave the pins as the I word at counter R + D + 2k, where
R is the DAC counter at the release of ``reset_sample`` and D the latency
below. A missing sample or one that differs in any bit is a miss, and the
first miss is reported with both values.

The latency D from the release to the first I word is the sum of the unit
figures given in the table below.

========================  ===========================  ==============
Stage                     Specified latency            Cycles, L=128
========================  ===========================  ==============
Peak cancellation         2 (L/2 + 13) cycles          154
Predistorter              16 cycles                    16
DAC interface             2 cycles to the pads         2
Total D                                                172
========================  ===========================  ==============

Test cases
----------

The cases below make up the plan. A case fails unless every one of its
checks ran and passed, and a case that makes no check fails. The CI column
marks the cases run by ``make tb-top``. Every case runs in
``make tb-top-full``, with longer windows where stated. The results are
those of ``runs/tb-top-trial``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 26 7 7

   * - Case
     - Stimulus and checks
     - Pass criteria
     - Covers
     - CI
   * - top_register_access
     - Identity, version, five scratch patterns each written and read in one
       frame, a write to a read-only register, an unlisted and an unmapped
       read, a batch of 17. The PHY clock is at +100 ppm and the oscillator
       at -50 ppm drifting 5 ppm/ms.
     - Values as listed in the system block, errors with zero data for the
       refused and unmapped accesses, answers in order, every FCS good.
     - --
     - yes
   * - top_reference_loss
     - Reference stopped for 30 us with both transmit enables set, the PLL
       reporting the unlock. A set of the enables during the fault, then the
       reference restored.
     - Both enables low within 10 us and within the specified 2.12 us, none
       before, the set refused and the clear taken, the enables still low
       after the return until written.
     - DR-10
     - yes
   * - top_reference_loss_monitor
     - As above with the PLL keeping its lock output high.
     - As above, from the monitor alone.
     - DR-10
     - yes
   * - top_reference_3_percent
     - Reference 3% fast.
     - Both enables low within 200.1 us, frequency fault bit set.
     - DR-10
     - yes
   * - top_reference_half_percent
     - Reference 0.5% fast for 400 us (1 ms in the full run).
     - No enable drops, no frequency fault, reference count 1003 to 1007.
     - DR-10
     - yes
   * - top_sample_reset_alone
     - ``reset_hold`` bit 0 set and cleared 8 times (16 in the full run),
       each release a few nanoseconds later against ``clk_sample``.
     - DACs at zero with the frame pin low in the reset, enables cleared and
       kept cleared, one framing stretch per release on both DACs together,
       the same latency after every release, both word phases met.
     - DR-9
     - yes
   * - top_dac_latency
     - One release of ``reset_hold`` bit 0, pulse length read from
       ``cfr_config``.
     - First I word D cycles after the release.
     - DR-9
     - no
   * - top_adc_reset_alone
     - ``reset_hold`` bit 1 for 5 us.
     - Reset state shown and cleared, DAC framing unbroken, enables kept.
     - --
     - yes
   * - top_sample_first_access
     - ``cfr_threshold`` written and read during the sample reset, then 24
       reads and a write queued in one frame behind the release.
     - Errors during the reset, errors then answers behind the release and
       never the reverse, the write taken and read back.
     - --
     - no
   * - top_eth_reset_alone
     - ``reset_hold`` bit 2 set and cleared inside one request frame, six
       requests behind it.
     - The frame answered, five of the six following requests answered,
       no bad frame.
     - --
     - no
   * - top_eth_rx_reset_alone
     - As above with bit 3, the PHY clock at -70 ppm.
     - As above.
     - --
     - yes
   * - top_oscillator_loss
     - Oscillator stopped for 3 us, which unlocks the Ethernet PLL and
       resets ``clk_ctl`` with ``clk_eth``.
     - Enables low at once, DAC framing unbroken, the bus answering again
       with the system registers at their reset values.
     - --
     - yes

The cases below are written in part or not yet written, because the
registers they need are not yet documented. Each is listed with what it
waits for. None of them is in the case list yet, so none can pass.

=========================  =====================================================  ==========  ====================================
Case                       Stimulus and checks                                    Covers      Waits for
=========================  =====================================================  ==========  ====================================
top_carrier_traffic        8 carriers on each path, blocks of 16 symbols, DAC     --          table bank swap, event log
                           words compared bit for bit on both paths
top_dropped_frame          block with a bad FCS, zeros for its symbols, the       DR-8        as above, FIFO counters
                           next block at its stamped count
top_late_and_ahead         late block, block stamped 2048 ahead (it would alias   DR-8        as above
                           onto a live slot), old epoch, all dropped and counted
top_latency_carriers       the same block on each carrier in turn, latency from   DR-8, DR-9  as above
                           the stamp to the DAC equal to within one sample
top_bank_swap_drift        table swap and a host write during traffic, control    DR-4        table bank swap, event log
                           clock drifting, words compared
top_reference_drop_write   reference stopped 5 us during a table write with       DR-5        table bank state registers
                           each bank live, words and tables compared
top_ctl_reset_write        ``clk_ctl`` reset during a table write                 DR-5        a way to reset ``clk_ctl`` alone
top_table_readback         tables written over the network read back              --          table window read format
=========================  =====================================================  ==========  ====================================

Checkers on bad input
---------------------

Each checker of the bench has been seen to fail on a bad input in
``make tb-bfm``, where the board models are connected to C++ stand-ins of
the FPGA instead of the design. The table below lists the bad inputs and
what the checker reported, from ``runs/tb-bfm-checkers``.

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
Host response                  response dropped                      time-out after 20 us
Host FCS                       one response byte flipped             one bad frame counted
=============================  ====================================  ========================================

Make targets
------------

The targets below run the bench. Every target ends with a line of the form
``N passed, N failed``. The times were measured on the build machine, with
four cores for the Verilator builds and one for the runs.

==================  ======================================================  ==============
Target              Contents                                                Time
==================  ======================================================  ==============
``tb-bfm``          board models and checkers against C++ stand-ins         under 5 s
``tb-stub``         bench built against a port-list stand-in of the top,    about 40 s
                    every case required to fail
``tb-top``          the CI cases against the design                         about 50 s
``tb-top-full``     every case, long windows                                about 60 s
==================  ======================================================  ==============

``tb-bfm`` and ``tb-stub`` are CI checks. ``tb-top`` joins them once the
``flagtail_top`` of main elaborates. ``tb-top-full`` is a release run.

Known misses
------------

The misses below were found in ``runs/tb-top-trial``, against the units of
main with the top level of its own branch.

* ``cfr_config`` reads zero, so ``top_dac_latency`` expects 44 cycles and
  measures 172. The measured figure equals the specified one for L = 128.
* ``cfr_threshold`` answers every access with an error, also while the
  sample domain runs, so ``top_sample_first_access`` fails.
* A hold of ``clk_eth`` written over the network is never released and the
  link stays silent until the board reset. The documents give no other way
  to reset ``clk_eth`` alone, and none to reset ``clk_ctl`` alone, which
  DR-5 asks for.

The bench has these limits:

* The reference path models one timeline from the last release of
  ``reset_sample``. Blocks and settings from before a release are not
  replayed.
* FIFO verdicts are predicted from the probed symbol count when the last
  byte of a block crosses the PHY. A block within one symbol of a verdict
  boundary is marked ambiguous and must not be used by a case.
* The MDIO and SPI pins have no model.
