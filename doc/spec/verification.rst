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

Each SPI device (DAC 0, DAC 1 and the ADC) drives its first bit on
``spi_miso`` when its select falls and the next on every falling edge of
``spi_clock``, and samples ``spi_mosi`` on every rising edge. A clock edge
while no select is low is counted as stray.

The transmit-enable monitor keeps the history of both enable pins. The mute
delay is the time from a fault to the first moment at which both pins are
low together.

Probes
------

The signals of ``flagtail_top`` below are read through a Verilator
configuration file (``tests/top/probes.vlt``). The first four are named in
the interface description.

==========================  =====  ==============================================
Signal                      Width  Use in the bench
==========================  =====  ==============================================
``reset_sample``            1      DAC word counter at each release
``sample_count``            48     reference timeline
``symbol_count``            32     stamps of symbol blocks, FIFO verdicts
``sample_epoch``            16     epoch of symbol blocks
``reset_ctl``               1      ``clk_ctl`` cycles counted from each release
``reset_eth``               1      pulses of the timed Ethernet reset
``master_request_valid``    2      first bridge request offered after a release
``master_request_ready``    2      first bridge request taken after a release
==========================  =====  ==============================================

The last two are judged on their values before each ``clk_ctl`` rising
edge, so cycle 1 is the first edge at which ``reset_ctl`` was seen low.
``reset_eth_rx`` is probed as well, and for ``top_eth_first_cycle`` the
request and response ports of the MAC block (block 3 of the bus) and its
view of ``reset_eth`` in ``clk_ctl`` (``local_in_reset`` of its
``register_crossing``). The wrap cases write ``sample_count``,
``symbol_count`` and ``slot_position`` of the timebase, of its copy for the
control unit and of the copy in each transmit path between two clock edges
through the same file. The counts are moved by whole shaping periods of
20,000 counts and 9 symbols, with the slot position of the moved symbol
count, which is the state that the timebase would have reached by counting.
The RTL has no preset of its own.

The traffic and loop cases that cross a wrap move the counts only while the
carrier FIFOs are empty, because their entries are addressed by
``symbol_count``. The reference of ``top_wrap_traffic`` moves the timebase of
its baseband models at the same count, and the replay takes every later
record modulo 2^48 from the moved count. The loop model keeps the timeline
from the release, and the bench takes every count and stamp of the design
back to it.

Scoreboard
----------

The reference of each path chains ``flagtail::Baseband``,
``flagtail::PeakCancellation`` and ``flagtail::Predistorter`` of the model
library built from the same checkout. The symbols are those that
``flagtail::CarrierFifo`` places from the blocks sent, with the verdict
taken at the symbol count probed when the last byte of each block crossed
the PHY. Carrier settings, bank swaps and staged writes are replayed from
the event log. A frequency or gain record changes the staging set of its
carrier, and a control record copies that set into the committed set. A set
committed at count C is given to the baseband model before the sample after
C, so it is taken at the first slot boundary after C. A threshold write, a
pulse swap or a table swap applied at count S is used from the input at
count S + 1. The gain tables and pulses are the values written, and each
table is read back through its window before it is swapped in.

The baseband and peak-cancellation models are aligned with
``sample_count``, with the cancellation delay inside its model, so DAC
sample k is the predistorted output of step k + L/2 + 13. Sample k must
leave the pins as the I word at counter R + D + 2k, where R is the DAC
counter at the release of ``reset_sample`` and D the latency below. The
whole timeline from the release is compared, zeros included. A missing
sample or one that differs in any bit is a miss, and the first miss and
the largest error are reported.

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

Traffic set-up
--------------

Every traffic case starts the same way. After the bring-up the sample
domain is reset once through ``reset_hold`` so that the timeline starts
with an empty log and the four bank records at count 0. The slip bit of the
observation status is cleared, because a restart of the observation
crossing freezes the tables. Each path then gets a unity table on tap 0 in
its inactive bank, read back, swapped in and confirmed, and a Hann pulse of
128 taps with a centre tap of one, swapped in. Eight carriers per path are
set 600 kHz apart from -2.1 MHz at unity gain, with all 48 writes
(frequency, gain and control of each carrier) in one request frame. The log
is then read, and its 48 carrier records must hold the addresses and data
of the writes in order, none of them late. The carriers are taken at the
next slot boundary, stay muted for that slot and play from the slot after,
about 28 ms after the set-up, which is where the blocks are stamped.

Test cases
----------

The cases below make up the plan. A case fails unless every one of its
checks ran and passed, and a case that makes no check fails. Every case
starts the design with random register and memory contents, drawn from
seed 1 unless ``--seed`` gives another. The CI column
marks the cases run by ``make tb-top``. Every case runs in
``make tb-top-full``, with longer blocks and windows where stated. The
results are those of ``runs/tb-top-release``.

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
       read, a batch of 17. A 4-word program (two ``addi``, ``nop``,
       ``ebreak``) loaded through ``imem_data`` with ``hold`` set, read back,
       and the core released. The PHY clock is at +100 ppm and the
       oscillator at -50 ppm drifting 5 ppm/ms.
     - Values as listed in the system block, errors with zero data for the
       refused and unmapped accesses, answers in order, every FCS good. A
       loader write without ``hold`` refused, the program read back equal,
       ``status`` 0x102 (halted, cause 1) after the release.
     - --
     - yes
   * - top_ethernet_errors
     - A write with a bad FCS, eight requests at the minimum gap, a bad
       frame between two good ones, a request left short as a runt.
     - The bad frames and the runt neither answered nor acted on, every good
       request answered with its own values, ``fcs_errors`` 2 and ``runts``
       1.
     - --
     - yes
   * - top_spi_transfers
     - One transfer to each of DAC 0, DAC 1 and the ADC with lengths 24, 8
       and 32 and dividers 1 to 3, a control write while busy, then device 3
       and lengths 0 and 33.
     - Each device receives the top bits of the word with only its own
       select low and answers into ``receive``, no clock edge without a
       select, every refused request answered with an error.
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
     - yes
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
     - yes
   * - top_eth_reset_from_network
     - ``reset_hold`` bit 2 written over the network with the transmit
       enables set, and written again in the same frame.
     - The first write answered and the second refused, one ``reset_eth``
       pulse, six requests answered after it without a board reset, bit 2
       of ``reset_hold`` and ``reset_state`` clear, enables kept, the sample
       domain running on.
     - --
     - yes
   * - top_eth_reset_keeps_phy
     - Power-up through the board reset, a PHY register written over MDIO,
       then ``reset_hold`` bit 2 written. Afterwards ``phy_control`` bit 0
       set and cleared. The RGMII side of the PHY model keeps its link
       while ``phy_reset_n`` is low.
     - ``phy_reset_n`` low from power-up until 10 to 10.2 us after the
       Ethernet PLL lock (the bench-clocked count of 1,250 cycles; the
       10 ms of the production count is run by ``ethernet-phy-reset``).
       One ``reset_eth`` pulse with ``phy_reset_n`` high throughout and
       after it, six requests answered, the PHY register kept.
       ``phy_reset_n`` low while the bit is set and high again after it,
       the PHY answering MDIO.
     - --
     - yes
   * - top_ctl_reset_alone
     - ``reset_hold`` bit 4 written with the enables set, then six frames of
       64 scratch reads back to back across the reset.
     - Reads answer the old scratch value, then errors or time-outs, then
       the reset value, never out of order. One release of ``reset_ctl``
       20 to 23 us after the response, the first bridge request after it
       taken in the cycle it is offered, the sample domain running on,
       ``sample_epoch`` kept, enables and hold bits cleared.
     - --
     - yes
   * - top_eth_rx_reset_alone
     - ``reset_hold`` bit 3 written, then one request every 5 us for 40 us,
       the PHY clock at -70 ppm.
     - Bit 3 of ``reset_hold`` reading 1 after the write, seven of the eight
       requests answered, bit 3 of ``reset_hold`` and ``reset_state`` clear
       afterwards, no bad frame.
     - --
     - yes
   * - top_eth_rx_reset_cut_frame
     - ``reset_hold`` bit 3 written. From 14 us after the response, two
       64-byte frames, a frame with a 1,400-byte payload and three more
       64-byte frames back to back, all to the own address with EtherType
       0x0800, so that the reset falls inside the long frame. Then the
       reset again over twelve 64-byte frames back to back, placed so that
       it falls 350 ns after the SFD of the seventh.
     - Each frame classed from the probed reset and the frame starts on the
       pins: cut after its SFD, whole, or started in the reset. Every cut
       frame counted once in ``dropped``, every whole frame in ``ignored``,
       no other error counter moved. A frame within 100 ns of a reset edge
       widens the bounds of both counts instead.
     - --
     - yes
   * - top_adc_slip
     - ADC clock free-running 10 ppm fast, slip bit cleared after the start
       and watched every 50 us.
     - Slip flagged within 1.6 ms, gain tables frozen and a swap refused.
     - DR-6
     - yes
   * - top_adc_phases
     - ADC clock locked to the reference at phases 0.1, 0.35, 0.6 and 0.85
       of its period, the ADC restarted once at each.
     - Observation valid after the restart, no slip in 1.5 ms (3 ms in the
       full run).
     - DR-6
     - yes
   * - top_adc_wander
     - ADC clock free-running, started 200 ps after the rising sampling
       instant and swept 1 ps/us earlier for 400 us and back (300 ps and
       600 us in the full run), then the same about the falling instant.
     - No slip during either sweep.
     - --
     - yes
   * - top_oscillator_loss
     - Oscillator stopped for 3 us, which unlocks the Ethernet PLL and
       resets ``clk_ctl`` with ``clk_eth``.
     - Enables low at once, DAC framing unbroken, the bus answering again
       with the system registers at their reset values.
     - --
     - yes
   * - top_carrier_traffic
     - Traffic set-up with the 48 carrier writes in one frame, one block of
       16 symbols (255 in the full run) per carrier on both paths.
       Oscillator +30 ppm drifting 2 ppm/ms, PHY clock +60 ppm.
     - The 48 records equal to the writes, every block on time, DAC words
       of both paths equal to the reference over the whole timeline, more
       than 1000 nonzero samples.
     - DR-9
     - yes
   * - top_rates
     - Traffic set-up, one block of 32 symbols (255 in the full run) per
       carrier on both paths, reference +10 ppm. The symbol ticks are timed
       to 20 ns over 27 symbols (252 in the full run), a whole number of
       shaping periods.
     - 18,000 symbols a second and 40 MS/s on each DAC with no gap between
       I words, both scaled by the reference error, and DAC words of both
       paths equal to the reference.
     - --
     - no
   * - top_carrier_staging
     - After the set-up, the control word of path 0 carrier 3 written
       again, then its frequency moved by 150 kHz and its gain halved, all
       before the boundary that takes the set.
     - Control reads 3 (set waiting) and frequency the new staging value
       before the boundary, control reads 1 after it, DAC words of both
       paths equal to the reference, which keeps the committed set.
     - --
     - yes
   * - top_threshold_at_count
     - During traffic, a threshold of 40000 staged on path 1 for a count S
       chosen from the model so that the input at S is a peak.
     - The record at S and not late, DAC words of both paths equal to the
       reference, in which the threshold is used from S + 1.
     - --
     - yes
   * - top_fifo_faults
     - On path 0, a block lost to its FCS between two good ones, a block
       stamped 2048 ahead onto a live slot, a block of the previous epoch
       and a block sent after its stamp has passed. Path 1 plays normally.
     - Verdicts as planned and none ambiguous, DAC words of both paths
       equal to the reference, which plays zeros for every dropped block,
       block counters of path 0 at 5 written, 1 old epoch, 1 late, 1 ahead,
       0 refused, and of path 1 at 8 written.
     - DR-8
     - yes
   * - top_bank_swap_drift
     - During traffic, a second table written and read back on path 0 and
       swapped in at a stated count 40 us ahead, and a threshold written on
       path 1. Oscillator -40 ppm drifting 8 ppm/ms.
     - Swap at the stated count in the status, the count register and the
       log, peaks cut, DAC words of both paths equal to the reference.
     - DR-4
     - yes
   * - top_bank_commands_keep_enables
     - Unity tables loaded, swapped in and confirmed on both paths with the
       observation valid and no slip, and both enables set. Then a gain-table
       swap on path 0 as soon as possible, its confirm, a pulse swap on
       path 1, and a gain-table swap on path 1 staged 40,000 counts ahead,
       each judged alone. Last, a sample reset with a write of 3 during it,
       and 24 writes of 3 queued behind the release.
     - Both enable pins high throughout each command and
       ``transmit_enable`` reading 3 after it, the staged swap applied at
       its count. The write during the reset refused and both pins low, no
       write refused behind the release after one is taken, the pins low
       until ``reset_sample`` is released and high after it, four bank
       records at count 0.
     - --
     - yes
   * - top_cfr_registers
     - Thresholds on both paths during traffic.
     - ``cfr_config``, ``cfr_threshold`` and ``cfr_peaks`` as in the model,
       DAC words equal to the reference.
     - --
     - yes
   * - top_reference_drop_write
     - Reference lost for 5 us during a table write on path 0, once with
       each bank live, then the table finished, swapped and confirmed, then
       traffic.
     - One sample reset per drop, writes refused during it, the live bank
       still live and recorded at count 0, DAC words equal to the reference
       afterwards.
     - DR-5
     - yes
   * - top_control_reset_write
     - Oscillator stopped for 3 us during a table write while the carriers
       play, then new blocks.
     - Sample domain unbroken, the live bank kept with no rollback, DAC words
       of both paths equal to the reference.
     - DR-5
     - yes
   * - top_ctl_reset_write
     - As above with ``reset_hold`` bit 4 written in place of the
       oscillator stop.
     - As above, with one release of ``reset_ctl`` inside the table write.
     - DR-5
     - yes
   * - top_sample_reset_traffic
     - ``reset_hold`` bit 0 set while 16 carriers play, the epoch and bank
       status read in the frame that releases it, the carriers set again, a
       block of the old epoch among new ones.
     - Words equal up to the reset, DACs at zero with the frame pin low in
       it, the epoch one higher and the live bank kept, the old block
       refused, the new timeline equal to the reference.
     - DR-8, DR-9
     - yes
   * - top_event_log_startup
     - Event log and epoch read after the board reset.
     - No overflow, four bank records at count 0, ``sample_epoch`` equal to
       the epoch in use.
     - --
     - yes
   * - top_event_log_overflow
     - 520 staged threshold writes in five frames with the log empty, a
       write of 1 to ``log_overflow``, one more write, then the log read.
     - Overflow set with ``log_lost`` 7, both cleared by the write, set
       again with ``log_lost`` 1, then 513 records equal to the first 513
       writes in order.
     - --
     - yes
   * - top_event_queue
     - A timed write 1 s ahead, a timed write 1 ms ahead passed by an
       as-soon-as-possible write, a flush, then after a sample reset a timed
       write before and after ``event_time`` is written.
     - The 1 s write refused, the other applied first, the flushed write
       never applied, the write without a new ``event_time`` refused and the
       next one applied at its count.
     - --
     - yes
   * - top_capture_selector
     - Captures started as soon as possible with ``capture_start`` 0: one
       clean, one with a ``coupler`` write 40 us in, one 30 us after the
       switch, one staged in the frame of a ``coupler`` write, one with a
       ``coupler`` write after it is held, and one 10 us after a switch with
       ``settle_time`` 100.
     - ``capture_invalid`` set by the write inside the capture and by the
       start within ``settle_time`` of the switch, clear in the other four,
       ``coupler_select`` following each write, no start refused.
     - DR-7
     - yes
   * - top_capture_timed_selector
     - Capture starts staged for a later count, each followed by a
       ``coupler`` write: one 1 ms ahead with ``settle_time`` at 1024, two
       200 us ahead with ``settle_time`` written 4 strobes above and 4 below
       the distance from the pin change to the start, and one 100 us ahead
       with ``settle_time`` 4004.
     - ``capture_invalid`` clear for the start 1 ms ahead and for the one
       below the distance, set for the one above it and for the one within
       ``settle_time``, the selector write made before each start, no start
       refused.
     - DR-7
     - yes
   * - top_eth_rx_first_cycle
     - ``reset_hold`` bit 3 written, then a request frame with one preamble
       byte whose first nibble is launched for the first rising
       ``clk_eth_rx`` edge after the release of ``reset_eth_rx``, the PHY
       clock at -70 ppm.
     - The frame answered with the identity and the scratch value, the
       reset state clear afterwards.
     - --
     - yes
   * - top_eth_first_cycle
     - Twelve runs of a core program that waits for bit 2 of
       ``reset_state`` and then reads ``mac_low`` in a loop, each started
       with one more ``nop``, across ``reset_hold`` bit 2.
     - No read before the reset, every read in the reset answered with an
       error, every read after it answered with 0x4C544400, and in one run
       the first read after the release taken in the first ``clk_ctl``
       cycle in which the MAC block sees its domain out of reset.
     - --
     - yes
   * - top_ctl_reset_timeout
     - A frame of 17 timed writes that fill the timed queue, four more that
       wait for space and a scratch read, first alone and then behind
       ``reset_hold`` bit 4.
     - Alone, the four waiting writes refused after 512 cycles each. Behind
       the reset, the waiting write held at the reset ends with status
       timeout (3), any waiting write before it is refused, the operations
       after it are done, and the answer comes about 524 us after the reset.
     - SP-11
     - yes
   * - top_symbol_count_wrap
     - The timebase moved on by whole shaping periods to about 30 ticks
       before the ``symbol_count`` wrap, with the slot position that the
       moved count implies, then run to the first slot boundary after the
       wrap.
     - Every tick on the grid of 200 ceil(100 k / 9) counts across the wrap,
       ``symbol_count`` stepping from 2^32 - 1 to 0, ``slot_count`` giving
       symbol 2^32 - 1 before the wrap and 254 after it, 2833 shaping
       periods apart.
     - SP-13
     - yes
   * - top_sample_count_wrap
     - The timebase moved on to 1.5 to 2 ms before the ``sample_count``
       wrap. Timed threshold writes 4.7 M and 4.0 M counts ahead (the second
       flushed), one for count 12000 after the wrap, and after the wrap one
       for count 2^48 - 100.
     - The first refused and the second staged, the write for 12000 applied
       at that count and not late, the passed one applied late, ticks on the
       same grid across the wrap, never at ``sample_count`` mod 200.
     - SP-13
     - yes
   * - top_wrap_traffic
     - Traffic set-up, then the timebase moved three times while the
       carriers play: to 2 to 10 symbols before the boundary that takes the
       carriers, so that they play from the slot boundary at symbol
       1,020,000,000, then to 18 to 26 symbols before the ``symbol_count``
       wrap (its 20th, 20 symbols after a slot boundary), then to 18 to 26
       symbols before the ``sample_count`` wrap. One block of 16 symbols per
       carrier (255 in the full run) is centred on each.
     - Every block on time, ``slot_count`` naming the boundary, each counter
       seen to wrap during its block, DAC words of both paths equal to the
       reference from the release at latency D over the whole timeline.
     - SP-13
     - yes
   * - top_mdio_frames
     - A clause 22 PHY model at address 1 on ``mdio_clock`` and
       ``mdio_data``. A write frame with writes and reads of the registers
       while busy, reads of registers 4, 2 and 3, a read of absent PHY 5, a
       write, the refused accesses, and a read with ``phy_reset_n`` held
       low by ``phy_control``.
     - The PHY sees each frame with 32 ones before the start code (64 in
       the first frame after the board reset), turnaround 10 on writes, the
       data written and read back, a turnaround error and all ones from the
       absent and the held PHY, cleared by the next frame. A 480 ns bit
       period, at least 10 ns of setup and hold, no cycle with both ends
       driving, and the clock running only inside frames.
     - --
     - yes
   * - top_mdio_ctl_reset
     - A read frame cut in its data bits by ``reset_hold`` bit 4, then two
       reads.
     - Clock low and line released through the reset, the registers at
       their reset values after it, the first read preceded by 32 released
       periods and busy for about 46.6 us, the cut frame ended in the PHY
       before the new start code, the next frame 65 periods.
     - --
     - yes

Not covered
-----------

The items below are not covered by the bench. Each is listed with its
reason.

* The alignment steps of the firmware after a slip, part of DR-6 and DR-7.
  The traffic cases drive the ADC with mid-scale words and check the slip
  flag, the freeze and ``capture_invalid``. ``top_loop_adc_clock_stop``
  runs the freeze, the rollback and the new alignment of both paths on the
  firmware after a stop of the ADC clock, but the alignment itself comes
  from the host there, as in every loop case.
* An access in the first ``clk_ctl`` cycle after a reset of ``clk_ctl``
  alone. Both masters are cleared by that reset, and the bridge offers its
  next request in cycle 3, after its crossing has seen the release, so
  ``top_ctl_reset_alone`` checks that this request is taken in the cycle
  it is offered. The first cycle itself is covered by the unit testbench
  ``tb_system_reset``.
* The per-master ``event_time``. Only the bridge issues requests, because
  a core program that stages writes would need the firmware build.
* A missed or extra ADC clock edge. The ADC model can stop its clock only
  for whole words, long enough for the clock monitor to reset the ADC side,
  so the top level sees the 10 ppm drift and the stop, and the missed edge
  is covered by ``tb_observation``.
* The per-carrier gap counters of the carrier FIFO reader.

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

The scoreboard was also run against the design with a fault planted in the
reference, in ``make tb-top-planted`` (``runs/tb-top-planted``). A flipped
LSB in one expected word failed ``top_carrier_traffic`` with one of
1,221,574 samples mismatched. Every table swap replayed one sample late
failed ``top_bank_swap_drift`` with one sample mismatched, the one whose
newest input enters at the swap. Every threshold replayed from its own
count instead of the next failed ``top_threshold_at_count`` with 123 of
1,266,412 samples mismatched on path 1 (``runs/tb-top-release``).

The cases written for the reviewed documents were also run against the RTL
before the review fixes, and against copies with a fault planted in the
events block, as listed below (``runs/tb-top-release``).

==============================  ========================================  ==============================================
Case                            Bad design                                Result
==============================  ========================================  ==============================================
``top_eth_reset_from_network``  level Ethernet hold                       request unanswered, 0 of 6 answered after it
``top_ctl_reset_alone``         no ``clk_ctl`` request bit                no release of ``reset_ctl``, 384 old values
``top_adc_wander``              single-sampler occupancy check            slip 208.5 us into the rising-instant sweep
``top_carrier_staging``         frequency write reaches the pending set   83,561 of 1,239,518 samples mismatched
``top_event_log_overflow``      ``log_overflow`` clear disabled           overflow and 7 lost still read after the clear
``top_event_queue``             flush request disabled                    flushed write applied
==============================  ========================================  ==============================================

Make targets
------------

The targets below run the bench. Every target ends with a line of the form
``N passed, N failed``, and a run that ends without it fails. The times were
measured on the build machine, with four cores for the Verilator builds and
one for each run or shard.

=====================  ====================================================  ==============
Target                 Contents                                              Time
=====================  ====================================================  ==============
``tb-bfm``             board models and checkers against C++ stand-ins       about 20 s
``tb-stub``            bench built against a port-list stand-in of the       about 40 s
                       top, every case required to fail
``tb-top``             the CI cases against the design in three shards       about 3 min
                       side by side, with the build
``tb-top-taps3``       ``top_bank_swap_drift`` on the three-tap build, with  about 7 min
                       its own Verilator build
``tb-top-full``        every case, long blocks and windows                   about 8.5 min
``tb-top-coverage``    every case with line coverage, floor of 90%           about 14 min
``tb-top-planted``     three reference faults, each must fail its case       about 2.5 min
``tb-top-rtl-faults``  RTL copies with one planted fault each, every one     about 3 min
                       must fail the case written for it                     per fault
``netlist-smoke``      four cases against the synthesized netlist, with      about 80 min
                       its synthesis and build
=====================  ====================================================  ==============

``tb-bfm``, ``tb-stub``, ``tb-top`` and ``tb-top-taps3`` are CI checks.
``tb-top-full``, ``tb-top-coverage``, ``tb-top-planted``,
``tb-top-rtl-faults`` and ``netlist-smoke`` are release runs. ``netlist-smoke`` runs
``top_register_access``, ``top_spi_transfers``, ``top_dac_latency`` and
``top_carrier_traffic`` on the Yosys netlist with the testbench clock ports,
and passed all four (``runs/release-checks``). The stated rates are shown by
``top_rates`` in ``tb-top-full``, where it measured 18,000.18 symbols a
second over 14.0 ms and 40.0004 MS/s on each DAC over 560,000 samples with
no gap, with the reference 10 ppm fast (``runs/release-checks``). The last
run of
``tb-top-coverage`` reached 90.88% of the lines of the RTL (6973 of 7673,
``runs/tb-top-release``), close to the floor. The control core and the
observation receiver are now instantiated and count, and the core runs only
the 4-word program of ``top_register_access``, so ``core_cpu`` alone misses
171 lines. Every make invocation rebuilds the Verilator
model, because the model library is a phony prerequisite, so two targets
must not be started side by side on one build folder.

Four-state run of the top level
-------------------------------

``make xcheck-top`` runs ``flagtail_top`` in Icarus, which keeps X and Z,
from power-up through the board reset and on to 110 us, past the first
100 us window of the clock monitors. The clocks are those of
``tb_top_reset``, with the sample PLL locked to the reference, no Ethernet
traffic and mid-scale ADC words. From 2 us after the board reset is
released, every signal listed below is sampled at each ``clk_ctl`` edge and
the run fails at the first one with an X or Z bit. The signals below
``flagtail_top`` are read by hierarchical name.

=============================  ==============================================================
Group                          Signals
=============================  ==============================================================
Pins                           both DACs' data, clock, frame and transmit enable,
                               ``rgmii_tx_clock``, ``rgmii_tx_control``, ``rgmii_tx_data``,
                               ``mdio_clock``, ``mdio_data``, ``phy_reset_n``, ``spi_clock``,
                               ``spi_mosi``, the three SPI selects, ``coupler_select``
Domain resets                  ``reset_sample``, ``reset_adc``, ``reset_eth``,
                               ``reset_eth_rx``, ``reset_ctl``
Mute and banks                 ``transmit_enable``, ``mute``, ``bank_ready``,
                               ``table_bank_select``, ``pulse_bank_select``
Register bus                   request valid and ready and response valid of both masters,
                               the five blocks, both FIFO windows, the carrier FIFO port and
                               the system block
Sample domain                  ``sample_strobe``, ``symbol_tick``, ``slot_boundary``,
                               ``shadow_write``, ``shadow_read``, ``record_valid``,
                               ``table_write``, ``table_read``, ``pulse_write``,
                               ``symbol_valid``, ``symbol_present``, ``reference_valid``
Observation and coupler        ``adc_word_valid``, ``observation_strobe``,
                               ``observation_valid``, ``observation_restart``,
                               ``observation_slip``, ``observation_fault``,
                               ``coupler_changed`` in ``clk_ctl`` and in ``clk_sample``
=============================  ==============================================================

Data words, addresses and counts are not checked, except the DAC data pins.
No register request is made, so the handshakes are checked at rest only.
``make xcheck-top-planted`` builds a copy of ``system_registers`` without
the reset of ``coupler_select`` and must fail on that pin. Both targets are
CI checks. The results are in ``runs/verif-open-items``.

Adaptation loop at the top level
--------------------------------

The case ``top_adaptation_loop`` closes the adaptation loop around
``flagtail_top`` through the frozen amplifier, with the loop firmware on the
control core deciding every block. The DAC words of each path are taken from
the DAC pins and pass through the path's own ``flagtail::TransmitChannel``.
The path that the ``coupler_select`` pin selects at each channel sample
feeds one ``flagtail::ObservationChannel``, whose words drive the ADC pins.
Before the channel starts, each ADC word carries its own index, from which
the bench reads the crossing latency after its own sample reset.

The bench is compiled for one tap count, given by ``FLAGTAIL_TAPS`` (4
unless set), which the model's predistorters, tables and correlator use.
The case first reads the ``size`` register of the capture block and stops
unless it gives that count. The carrier set is the spread set unless
``--carriers`` names another.

The model side replays the symbol blocks sent, the event log (carrier
settings, thresholds, swaps, capture starts and every write to the
observation and capture blocks, each at its recorded count) and the coupler
pin. It runs both transmit paths, its own copy of the channel,
``ObservationReceiver``, ``Alignment``, the captures and ``Correlator``, and
decides each block with the host build of ``dsp_adaptation_block``. The path
of a block is the value of the observation block's ``path`` register in use
at the clearing capture start, which the loop writes at every visit, and
every capture of the block must be on that path. The firmware state of a
path is started at its first block from the bank then on the air, because
the loop confirms the identity in that bank before it. The model holds the
identity in both banks from the start, since the loop writes it into the
bank that the host left inactive.

Firmware of the bench
~~~~~~~~~~~~~~~~~~~~~

The alignment of one path takes 5.3 s of ``clk_ctl`` on the core (section
"Control core"), which the bench, at about 40,000 ``clk_sample`` cycles per
second, would simulate in about three hours. The bench therefore runs
``loop_host.bin``, the source of ``loop.bin`` built with
``-DLOOP_ALIGNMENT_FROM_HOST``. The build differs from the production loop
in the two steps below, and ``loop.bin`` built from the same source is
unchanged byte for byte.

=============================  ===========================================  ==========================================
Step                           Production loop                              Test build
=============================  ===========================================  ==========================================
Alignment                      coarse lag, gain and image, three fine       the eight values taken from the host,
                               delay fits and gain at the target ratio,     then loaded by the same register writes
                               161 captures through the sample window       and read-back
Refinement before block 4      fine delay, then gain and image, 64          the eight values taken from the host,
                               captures                                     then loaded the same way
=============================  ===========================================  ==========================================

Every other step is the production code: the claim and the guard, the
observation check, the identity start, the selection of the path with the
coupler switch and its settling wait, the alternation of the paths, the
captures, sums and decision of each block, confirmations, swaps, rollbacks,
freezes and the held and no-signal states. Both steps are entered as in the
production loop, after the selection has loaded the default alignment and
switched the coupler.

The values pass through ``scratch`` of the system block (``0x000008``),
which no guard covers, one value per exchange. The words are listed below.

================  ========  ============================================================
Word              Writer    Bits
================  ========  ============================================================
Request           loop      31:28 0xA, 8 refinement, 4 path, 3:0 index of the value
Answer            host      31:28 0x5, 27:24 index, 23:0 value
No signal         host      0x60000000, the estimate found no correlation peak
Idle              loop      0, after the last value or when the wait ends
================  ========  ============================================================

The values are sent in the order of the observation registers (direct I and
Q, image I and Q, delay, fraction, gain I and Q), and the signed ones are
extended from bit 23. A no-signal answer puts the path in the no-signal
state, as a failed lag estimate does. The loop waits at most 250,000,000
cycles (5 s) for the whole exchange and stops waiting when the path is
stopped, and the visit then ends as a cut-short alignment does.

The host reads ``scratch`` every 200 us. At the first request it starts the
model's estimate, the steps of ``ClosedLoop::align`` or
``ClosedLoop::refine`` with the shared C of the alignment, on the model's
own observation from the sample count at which it saw the request. It
answers once the estimate is done. An alignment takes 161 captures, about
682,000 samples or 17 ms of the run.

The test build leaves out the alignment captures (``capture_start`` 0 and
the window reads during an alignment), the alignment steps of the firmware,
which ``make core-alignment`` compares with the model on the register models
of the core bench, and the rebuild of the power table after an alignment.
``adapt_state`` shows only step 1 before a path is aligned.

Checks
~~~~~~

The case fails unless every check below holds.

===================  ==========================================================================
Check                Rule
===================  ==========================================================================
DAC words            every word of both paths equals the model, from the first sample after
                     the bench's sample reset
u and x              every word at the observation path of both paths equals the model
ADC crossing         every word leaving the crossing, with its count, equals the model
Blocks               each block has eight capture starts, every table word written once and
                     equal to the model's, the swap and confirm that the model decided, and a
                     freeze write only after a refused solve
Identity             before the first block of each path, the loop writes the identity of
                     ``dsp_table_identity`` once into every table word of the path, swaps it
                     in and confirms it
Hand-over            each path is aligned once before its first block and refined once between
                     its blocks 4 and 5, and after each hand-over the loop writes the nine
                     observation registers with the values and the path
Published state      ``adapt_state`` shows each path with blocks as adapting, ``adapt_blocks``
                     equals the model's count, the alignments count equals the hand-overs, and
                     ``refused`` is 0
===================  ==========================================================================

The targets below run the case.

==========================  =====================================================================
Target                      Run
==========================  =====================================================================
``tb-loop``                 CI. One block of path 0 with both paths running. The loop has
                            claimed path 1 when the run ends.
``tb-loop-planted``         Release. One word of the model's first table one LSB off, which must
                            fail the case, and a second run with the expected values of the
                            hand-over, identity and published state of path 0 planted wrong,
                            which must fail exactly those three checks.
``tb-loop-release``         Release. Seven blocks of each path in turn at four taps, then 10 ms of
                            both paths with the core held, once on the spread set and once on the
                            clustered set, each in its own run (``tb-loop-release-spread``,
                            ``tb-loop-release-clustered``). The figures of ``scripts/figures.py``
                            must meet the targets, and each path must have converged at least
                            three blocks before its last.
``tb-loop-wrap``            Release, ``top_adaptation_wrap``. One block of each path, with the
                            timebase moved at the first capture start of the first block so that
                            ``symbol_count`` wraps 100 ticks later, and at that of the second so
                            that ``sample_count`` wraps 100 ticks later. Symbols go in blocks of
                            32 around the moves, each move leaves 4 ticks without symbols, and
                            every check of ``tb-loop`` applies, with each wrap inside the
                            captures of a block.
``tb-loop-wrap-planted``    Release. No tick left free after a move and each move made 4,900
                            ticks past its wrap, which must fail exactly the check of the blocks'
                            verdicts and the two checks of a wrap inside a block.
==========================  =====================================================================

With ``--full``, as in ``tb-top-full`` and ``tb-top-coverage``, the case runs
two blocks of path 0 and one of path 1. The runs and their figures are in
``runs/tb-loop``.

Reset of ``clk_ctl`` in the loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two cases run the set-up of ``top_adaptation_loop`` until path 0 has decided
and swapped in its first new bank, which is then pending, and path 1 has
stored the third capture of its first block. The host reads the event log to
its end, because the reset drops every record not yet read, and requests a
timed ``clk_ctl`` reset, which falls in the correlation of that capture,
while the loop only polls. It then writes the transmit enables again, which
the reset clears. The model is not told of the reset, and its state of each
path runs on.

=========================  ============================================================================
Case                       Checks after the reset
=========================  ============================================================================
``top_ctl_reset_resume``   no table word, swap, confirm or freeze to either path from the reset until the
                           next block starts; path 0 aligned once more before that block; the block
                           decided by the model from its running state, with its table words, confirm
                           and swap equal to the core's; ``adapt_state`` adapting, ``adapt_blocks``
                           equal to the model's count and two alignments
``top_ctl_reset_planted``  one bit flipped, through the loader with the core held, in every written slot
                           of path 0 before the request; path 0 then shows state 6, ``bank_freeze`` 1 and
                           its last good bank active and confirmed, receives no table word, no confirm,
                           one freeze write and one swap (the rollback of its pending bank); path 1 decides
                           a block after the reset and path 0 none
=========================  ============================================================================

Both cases also require every DAC word of both paths, u and x at the
observation path and every word leaving the ADC crossing to equal the model
across the reset, and each model block to match the core's commands. They
run in ``make tb-loop-reset``, outside CI, because each simulates about
300 ms of the design. In CI the reset is covered on the register models by
the runs ``loop_3_taps_reset``, ``loop_3_taps_reset_planted`` and
``loop_3_taps_reset_in_write`` of ``make core-loop``. The runs are recorded in ``runs/ctl-reset-resume``.

Faults inside the loop
~~~~~~~~~~~~~~~~~~~~~~

Four cases run the loop of ``top_adaptation_loop`` with one fault each. Each
makes every check of that case and the checks of its own given below. The
faults are timed from the core's own writes, that is the ``path`` register
that the loop writes at every visit, its capture starts and its swaps.

The bench has three additions for these cases. The ADC model can stop its
clock for whole words, and its word index counts on through the stop, so the
index stays tied to the amplifier output. After a restart of the crossing
the bench finds the new latency and write-side count from the words
launched, among the latencies within three cycles of the first, and exactly
one must fit 32 words in a row. The model waits for it. The coupled signal
of a path can be scaled over a span of channel samples, in the bench's
channel and in the model's copy of it alike. On the model side a loss of the
observation rolls back the pending bank of both paths with
``dsp_adaptation_observation_lost`` at the block boundary where the loop sees
it, and the swap back of an invalid block is expected from the loop only
when the hardware has not already made it.

The expected outcomes below follow the requirement that a loss of the
observation clock, or a failed solve, freezes the tables while transmission
continues on the last good set, and the rules of sections "Bank protocol",
"Adaptation" and "Control core". They were written before the cases were
first run.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Case
     - Fault
     - Expected outcome
   * - top_loop_adc_clock_stop
     - The ADC clock stops inside the fourth capture of block 3 of path 0,
       30 us after the bench sees the core start that capture, while a bank
       of each path is pending, and restarts 20 us later.
       Path 0 runs 5 blocks and path 1 runs 4.
     - The block is invalid and is never solved. Within 100 us the hardware
       swaps the last good bank of both paths back and counts one automatic
       rollback on each, and both pairs read frozen while the slip bit reads
       set. The crossing restarts once, within one cycle of its first
       latency. Each path is aligned once more, then confirms a new bank and
       ends with a block residual at or below -40 dB.
   * - top_loop_empty_solve
     - The eight carriers of path 0 are switched off after the swap of its
       block 1 and on again when block 2 of path 1 starts, so block 2 of
       path 0 has no reference energy. Path 0 runs 4 blocks and path 1
       runs 3.
     - Block 2 refuses the solve on empty sums or a pivot. A block without
       reference energy cannot measure the pending bank, so that bank is not
       confirmed but swapped back, as after an invalid block, and the pair is
       frozen on the last good bank in ``bank_freeze``, ``bank_status`` and
       ``adapt_state``. With the carriers back, block 3 clears the freeze,
       solves and swaps, and block 4 confirms.
   * - top_loop_refused_bank
     - The coupled signal of path 0 falls by 6 dB from the swap of its block
       1 until block 2 of path 1 starts. Path 0 runs 4 blocks and path 1
       runs 3.
     - Block 2 of path 0 measures the new bank at about -6 dB, worse than
       the residual of the starting tables, and swaps the last good bank
       back without a solve. The refused bank is on air from its swap until
       the decision of that block, which is one block of its path, and the
       time is reported. Block 3 solves and swaps, block 4 confirms, and
       ``adapt_rollbacks`` reads 1 and ``unconfirmed`` 0 at the end.
   * - top_loop_coupler_write
     - A host write of 1 to ``coupler``, sent when the core starts the third
       capture of block 1 of path 0 and answered within that capture. One
       block of path 0.
     - The loop holds the observation, so the write is answered with an
       error and ``refused`` reads 1. ``coupler_select`` stays on path 0, and
       the capture and its block stay valid and are solved and swapped as in
       ``top_adaptation_loop``.

The targets below run these cases.

============================  ==========================================================
Target                        Run
============================  ==========================================================
``tb-loop-faults``            CI. ``top_loop_coupler_write``.
``tb-loop-faults-release``    Release. All four cases side by side, one process each.
``tb-loop-faults-planted``    Release. Three cases side by side, each with a planted
                              fault, and each must fail: in ``top_loop_adc_clock_stop``
                              the model keeps the state of both paths after the loss
                              of the observation, in ``top_loop_refused_bank`` the
                              coupled signal falls by 0.18 dB instead of 6 dB, and in
                              ``top_loop_coupler_write`` the write is expected to be
                              taken. ``top_loop_empty_solve`` has no planted fault.
============================  ==========================================================

The runs are recorded in ``runs/loop-faults``.

Known misses
------------

No case of ``make tb-top`` is known to fail.

``top_capture_timed_selector`` failed in ``runs/verif-open-items`` against
an earlier contention rule, which marked every capture whose selector write
was taken after the staging of its start. The rule now follows the time of
the pulse against the start, as the capture block and
``flagtail::CaptureValidity`` do, and the case is in ``make tb-top``
(``runs/wrap-traffic``).
The three peak-cancellation cases that failed on registers reading zero
pass since the path holds its read answer, and are back in ``make tb-top``.
``top_adc_slip`` failed on the first two-sampler crossing, which treated
every lone sampler step as wander and so never flagged a 10 ppm drift. It
passes on the crossing with step counts. The case
``top_eth_hold_from_network`` expected a level hold of ``clk_eth`` to cut
the link until a board reset. The system registers now make that request
a timed reset, and the case was replaced by ``top_eth_reset_from_network``.

The bench has these limits:

* The reference path models one timeline from the last release of
  ``reset_sample``. Blocks and records from before a release are not
  replayed.
* FIFO verdicts are predicted from the probed symbol count when the last
  byte of a block crosses the PHY. A block within one symbol of a verdict
  boundary is marked ambiguous, and a case fails if it sends one.
* The first traffic timeline starts at a sample reset of the bench's own,
  so a fault in the count-0 records of the board reset is seen only by
  ``top_event_log_startup``.
* The MDIO PHY model checks clause 22 framing and line timing only. It
  has no register behaviour beyond storing writes, and it drives read data
  100 ns after each rising edge, well inside the 300 ns that clause 22
  allows.
