.. ============================================================================
.. design_review.rst
.. Faults found in the architecture and their cover
.. ============================================================================

==========================================
flagtail-dpd design review record
==========================================

.. sectnum::

Findings on the architecture
============================

The architecture was read against the requirements by reviewers with no part
in it, who worked concrete cases through it and reported only faults they
could show. The table below keeps each failing case, its severity, the fix
now in the design and the test or run that covers it. Targets named in
capitals are make targets, and ``top_`` names are cases of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Cancellation noise of a wide pulse lands in the 25 kHz neighbours, so
       a low threshold alone breaks the leakage target.
     - high
     - Threshold, pulse and generator count set in the model. A 1024-tap
       pulse leaks -48.4 dBc at 9.0 dB and was dropped for a 128-tap
       Blackman pulse with four generators. Its first threshold of 9.0 dB
       left trains of peaks on the real baseband chain, so it was raised to
       9.75 dB (code 80354) with no RTL change. The worst carrier then leaks
       -68.2 dBc over twelve stand-in records and -62.4 dBc in the worst
       traced record of 10 ms.
     - CFR-LEAKAGE-CHECK and CFR-LEAKAGE-OFFSETS-CHECK at 25, 50 and
       75 kHz at the operating point (CI), CFR-LEAKAGE-PULSE-CHECK at
       9.0 dB with the 1024-tap pulse planted (CI), CFR-LEAKAGE and
       CFR-LEAKAGE-LEVELS (release), SYSTEM-STRETCH (0 of 396
       records of 10 ms above -59 dBc on each equal set),
       runs/cfr-leakage, runs/cfr-operating-point
   * - DR-2
     - An 8-symbol RRC span leaks -51.6 dBc for one carrier, above the
       leakage target.
     - high
     - 16-symbol Kaiser-windowed span with an ISI correction and the CIC
       droop folded in, -79.1 dBc and 0.066% EVM for one carrier.
     - test_baseband in REFMODEL-TEST (CI), runs/baseband-dr2
   * - DR-3
     - The unregularized solve drifts for adjacent carriers, with a Gram
       condition number beyond double precision.
     - high
     - Double-precision solve with column normalization, diagonal loading
       and coefficient leakage, direct learning.
     - SYSTEM-SMOKE (CI), SYSTEM-DR3-3 and SYSTEM-DR3-4 (release),
       runs/closed-loop-release, runs/dr3-adjacent-to-spread
   * - DR-4
     - Firmware values and register writes reach the datapath on cycles the
       model cannot know, so DAC words differ.
     - medium
     - Shared C for every firmware value that reaches the datapath, and
       sample-domain shadows applied at recorded sample counts and replayed
       from the event log.
     - ``top_bank_swap_drift`` and ``top_carrier_traffic`` in TB-TOP (CI),
       CONTROL-TEST (CI)
   * - DR-5
     - A sample reset alone returns the bank select to 0 and puts a
       half-written bank on air.
     - high
     - Bank state held in ``clk_ctl`` and loaded during the sample reset,
       writes to the active, pending and last-good banks refused.
     - MODEL (Murphi, runs/murphi-bank-swap), CONTROL-TEST (CI),
       ``top_control_reset_write`` and ``top_ctl_reset_write`` (CI),
       ``top_reference_drop_write`` (CI)
   * - DR-6
     - A restart of the observation crossing comes up one sample off, and a
       one-entry slip passes a detector with jitter allowance.
     - high
     - Write-side count carried with each entry, strict count check and an
       occupancy check, every restart or slip invalidates both paths'
       alignment.
     - ``tb_observation`` in UNIT-TOP (CI) at four ADC phases,
       ``top_adc_slip``, runs/crossing-restart (model), test_closed_loop in
       REFMODEL-TEST (CI) and SYSTEM-CLOCK (release) with a missed edge and
       a restart inside a capture, runs/closed-loop-clock
   * - DR-7
     - A solve from a capture spoiled by a selector write is swapped in and
       frozen on air by a later clock loss.
     - high
     - Sticky ``capture_invalid`` bit and ``settle_time`` register in the
       capture block, checks before each swap, confirmation by the next
       valid block, rollback to the last good bank.
     - OBSERVATION-CORRELATOR-3 and -4 (CI), test_closed_loop in
       REFMODEL-TEST (CI), runs/review-adaptation-fixes,
       ``top_capture_selector`` (CI) for the bit through the ``coupler``
       register. ``top_capture_timed_selector`` (release) fails for a start
       staged more than ``settle_time`` ahead.
   * - DR-8
     - After a lost frame the next block plays on arrival, off the slot
       grid, and a one-sided reset replays stale symbols.
     - medium
     - Placement by stamp, zeros for gaps, late blocks dropped, FCS checked
       before commit, flush handshake on a one-sided reset.
     - ETHERNET-UNIT (CI), ``top_fifo_faults`` (CI), Murphi model
       carrier_flush (runs/carrier-flush-model)
   * - DR-9
     - Without a frame signal the DAC pairs Q(n) with I(n+1) after a sample
       reset in half the cases.
     - high
     - Frame pin per DAC, high during the I word, with the data's output
       timing.
     - ``tb_dac_interface`` in UNIT-TOP (CI), ``top_sample_reset_alone`` and
       ``top_dac_latency`` (CI)
   * - DR-10
     - A divide-by-eight toggle in 1 us windows misses a reference up to
       20% off frequency.
     - medium
     - Presence in 1 us windows, frequency over 100 us windows at 1%
       resolution.
     - ``tb_clock_monitor`` in UNIT-TOP (CI), ``top_reference_loss``,
       ``top_reference_3_percent``, ``top_reference_half_percent`` (CI)
   * - DR-11
     - A fourth tap with its own RAM pair and multipliers grows the
       predistorter by far more than a tenth.
     - high
     - Three-product complex multiplication at both tap counts, the fourth
       tap in a spare slot. In the synthesis of the whole image one
       predistorter has 288 LUT4 at four taps against 325 at three, and no
       other resource grows.
     - DPD-SYNTH (CI), DPD-OOC and DPD-GROWTH (release),
       runs/predistorter-ooc, runs/four-taps
   * - DR-12
     - Soft-double solve and expansion take 56 to 93 ms of a 100 ms block.
     - medium
     - Double arithmetic for the solve only, integer table expansion, a
       faster double multiply. The block takes 31.3 ms at three taps and
       54.1 ms at four on the core.
     - CORE-ADAPTATION and CORE-LOOP (CI), runs/core-unit, runs/core-loop,
       runs/block-time
   * - DR-13
     - One accumulator RAM pair gives 23.6 ms per capture, and a
       three-multiplier product needs a 19-bit pre-sum.
     - medium
     - Three complex lanes of four multipliers, accumulators circulating in
       block RAM lanes, every second sample correlated at four taps. A
       capture takes 157,693 cycles at four taps.
     - OBSERVATION-CORRELATOR-4 (CI), runs/observation-unit

Findings of the second review of the architecture
=================================================

A second reading of the architecture reported the cases below. Each is
entered with the rule now in the specification and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A missed ADC clock edge shortens the crossing latency by one sample
       while the carried count still looks continuous.
     - high
     - Crossing occupancy compared with its value at alignment, a lasting
       change counted as a slip.
     - ``tb_observation`` in UNIT-TOP (CI), with a planted fault that
       disables the check
   * - SR-2
     - A block stamped far ahead, or from before a sample reset, aliases
       into the carrier FIFO and airs in the wrong timeslot.
     - high
     - Blocks whose last symbol is 2048 or more ahead are dropped, and every
       block carries the sample epoch.
     - test_carrier_fifo in REFMODEL-TEST, ETHERNET-UNIT, ``top_fifo_faults``
       (all CI)
   * - SR-3
     - A carrier change retunes old-slot symbols still in the shaping
       filter.
     - medium
     - Zero symbols under the old settings until the filters drain, then the
       new settings, new symbols from the next slot boundary.
     - test_baseband in REFMODEL-TEST (CI), BASEBAND-UNIT (CI),
       runs/baseband-dr2
   * - SR-4
     - A ``clk_ctl`` reset reloads a stale last-good mark and a later
       rollback airs a half-written bank.
     - high
     - Last-good mark mirrored in the sample domain through an acknowledged
       update. The command registers are kept through a ``clk_ctl`` reset,
       because the model showed that a reload can take an echo about to
       change.
     - MODEL (a Murphi variant with the first plan's reload must fail),
       CONTROL-TEST (CI)
   * - SR-5
     - The four-tap predistorter was planned to exceed the growth limit,
       though fourteen products fit seven multipliers.
     - medium
     - Three-product complex multiplication on the same seven multipliers at
       both tap counts.
     - DPD-SYNTH (CI), DPD-GROWTH (release), runs/predistorter-ooc,
       runs/four-taps

Findings on the specification
=============================

The specification and interface description, which depart from the
architecture in several places, were read as the plan by a reviewer with no
part in them. The cases below were reported, each with a worked failing
case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - A FREQUENCY write after the control write replaces the pending
       carrier set, so a carrier airs on an unplanned channel.
     - high
     - Staging set written by FREQUENCY and GAIN, committed set copied by
       the control write, the slot boundary takes only the committed set.
     - ``tb_carrier_settings`` in UNIT-TOP (CI), ``top_carrier_staging``
       (CI)
   * - SP-2
     - The DR-7 fix had no register, so a capture spoiled by a selector
       write is solved.
     - high
     - ``capture_invalid`` and ``settle_time`` in the capture block.
     - OBSERVATION-CORRELATOR-3 and -4 (CI)
   * - SP-3
     - Both bus masters share one event time, flag and I-word latch, so a
       timed carrier change can be applied a slot early.
     - high
     - Event time, flag and I word held per master.
     - CONTROL-TEST (CI). Only the bridge is a master in the top-level
       cases.
   * - SP-4
     - One future-dated write blocks every sample-domain write, with no
       cancel.
     - medium
     - Separate queue for as-soon-as-possible writes, counts more than
       114.7 ms ahead or from before the last sample reset refused, flush
       register.
     - CONTROL-TEST (CI), ``top_event_queue`` (CI)
   * - SP-5
     - The occupancy slip check reports slow ADC clock phase drift as a
       slip.
     - medium
     - The Gray pointer is sampled on both ``clk_sample`` edges, and a slip
       needs both samplers to step the same way.
     - ``tb_observation`` sweeps in UNIT-TOP (CI), ``top_adc_wander`` and
       ``top_adc_slip`` (CI)
   * - SP-6
     - The 16-record event log overflows on ordinary configuration, and
       clearing it needs a muting reset.
     - medium
     - 513 records, write-1-to-clear overflow flag, lost-record counter.
     - CONTROL-TEST (CI), ``top_event_log_overflow`` (CI)
   * - SP-7
     - Peak-cancellation register offsets and the threshold reset value
       contradict each other.
     - medium
     - One register map, threshold reset to 0 (detection off).
     - ``tb_transmit_registers`` in UNIT-TOP (CI), ``top_cfr_registers`` (CI)
   * - SP-8
     - The control-core block at 0x050000 is not decoded, so no firmware
       can be loaded.
     - medium
     - Tenth slave of the register bus.
     - CONTROL-TEST (CI), ``top_register_access`` loads a program (CI)
   * - SP-9
     - Pulse-bank write rules contradict, and nothing confirms a pulse
       bank.
     - medium
     - A pulse pair confirms itself once its swap drains, and a confirm
       command to it is refused.
     - CONTROL-TEST (CI)
   * - SP-10
     - A chain of slightly worse banks is each confirmed and walks the NMSE
       past the target.
     - medium
     - A new bank is confirmed only if it is no worse than the last
       confirmed bank's residual, or within 6 dB of it and under -42 dB, or
       under -45 dB.
     - test_solver and test_closed_loop in REFMODEL-TEST (CI),
       runs/review-adaptation-fixes
   * - SP-11
     - An Ethernet-domain reset requested over the network is never
       released, and nothing resets ``clk_ctl`` alone.
     - medium
     - Timed Ethernet reset pulses, and a timed ``clk_ctl`` reset request.
     - ``tb_system_reset`` in UNIT-TOP (CI), ``top_eth_reset_from_network``,
       ``top_ctl_reset_alone``, ``top_ctl_reset_write`` and
       ``top_ctl_reset_timeout`` (CI)
   * - SP-12
     - A threshold or bank change takes effect at S in one document and
       S + 1 in another.
     - low
     - S + 1, stated once in the events section.
     - CONTROL-TEST (CI), ``top_threshold_at_count`` (CI)
   * - SP-13
     - Counter wraps are unspecified, so the slot phase moves at the symbol
       count wrap.
     - low
     - Wraps specified, slots counted by the timebase, ``slot_count``
       register.
     - ``top_symbol_count_wrap`` and ``top_sample_count_wrap`` (CI), from a
       timebase preset by the bench

Findings of the two-path adaptation loop
========================================

Moving the alignment, the coupler switching and both paths into the
firmware of the control core brought the cases below. They were found while
the loop was specified, written and run, not by a separate review, each worked through on
the register models or the memory map, and are entered with the rule now in
the specification and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FW-1
     - The loop with the alignment needs 51.7 KB of code, 37 KB even at
       ``-Os``, so it does not link into the 32 KB instruction memory.
     - high
     - Instruction memory of 64 KB, 48 DP16KD in the core against an
       estimate of 16.
     - CORE-FIRMWARE link (CI), ``halt_fetch`` at ``0x0001_0000`` in
       CORE-ISA (CI). Not placed on the device, see the known issues.
   * - FW-2
     - An alignment fit needs u and y of one capture, but the sample window
       shows one buffer at a time and the 64 KB capture does not fit in the
       data memory.
     - high
     - The capture is walked in pieces of 1024 samples with the window
       switched per piece, and the coarse lag keeps y at its stride in
       memory and reads u through the window. The order-free integer sums
       keep the model's result.
     - CORE-ALIGNMENT (release): the settings at all 161 captures and the
       result equal ``ClosedLoop::align``, runs/fw-two-paths
   * - FW-3
     - The coarse lag search stored 1024 powers in a static array of 8 KB,
       which has no room in the data memory beside the block.
     - medium
     - The search takes its power array from the caller, and the loop lends
       it the area of the block's sums, table and power table, which it
       builds again after each alignment.
     - CORE-ALIGNMENT (release), REFMODEL-TEST (CI)
   * - FW-4
     - The host clears the slip bit, or switches the coupler, while the loop
       aligns or captures, so a slip is hidden or a block is measured on the
       other amplifier.
     - high
     - While the loop holds the observation, the register bus refuses and
       counts host writes to the observation and capture blocks, the
       coupler and the slip bit, and while it holds a path, to its
       gain-table bank registers and window.
     - ``loop_4_taps_both`` in CORE-LOOP (CI)
   * - FW-5
     - The slip bit cleared after a new alignment hides a slip that
       happened during it, and the stale alignment is kept.
     - high
     - The loop clears the bit before the alignment and discards the
       alignment when it is set again at its end.
     - ``loop_3_taps_slip`` in CORE-LOOP (CI), a slip in the sixth capture
       of the alignment
   * - FW-6
     - On drifting observation every new bank is refused after its block on
       the air, and the loop solves, swaps and rolls back without end.
     - medium
     - Three refused banks in a row discard the alignment of the path, six
       hold the path on its last good bank until the host restarts it.
     - ``loop_3_taps_held`` in CORE-LOOP (CI), and the drifting
       observation of test_closed_loop in REFMODEL-TEST (CI), which brings
       a new alignment and then holds the path
   * - FW-7
     - A path released with a zero table on its active bank, as after
       configuration, transmits nothing until the host loads a table.
     - medium
     - The loop writes, swaps in and confirms the identity table on the
       first visit of every path.
     - every run of CORE-LOOP (CI) checks the identity on the active bank at
       the first block
   * - FW-8
     - The host swaps the pair of a stopped path, and when the path starts
       again the loop solves increments on coefficients that are no longer
       on the air.
     - medium
     - The loop notes ``bank_swap_count_low`` at the stop and starts the
       path from the identity when it has changed.
     - Not simulated; ``loop_3_taps_stop`` stops a path without a host swap
   * - FW-9
     - A core that halts, or that the host holds, keeps its claims in
       ``loop_status``, so the host is refused the observation and the
       tables until ``reset_ctl``.
     - medium
     - The guard is off while the core is held or halted.
     - ``loop_4_taps_both`` in CORE-LOOP (CI) holds the core at its end and
       writes the window and the coupler
   * - FW-10
     - With no signal at all at a coupler every coarse power is zero, every
       lag ties as a candidate, and the search decides 1022 of them, which
       held the loop bench for more than 60 million cycles without a second
       block of the other path.
     - medium
     - No candidate is tried when the best coarse power is zero, so the
       estimate fails at once and the path goes to the no-signal state.
     - ``loop_no_signal`` in CORE-LOOP (CI)

Findings of the second release
==============================

A reading of the change of the peak-cancellation operating point, by a
reviewer with no part in it, reported the cases below, each shown on a
model run. They are entered with the fix now in the design and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR2-1
     - On an axis the order-4 basis part of the correlator saturates from
       75,306 (9.19 dB over -14 dBFS) and the order-3 part from 77,824, below
       the output bound of 81,848 at 9.75 dB, while the specification said
       that peak cancellation prevents it.
     - low
     - Stated in the specification. The clipping is part of the RTL and
       the model and of every closed-loop figure. Without it, in a model
       probe, the NMSE of two spread loops moved by 0.45 dB at most, so the
       basis was left as it is.
     - SYSTEM-CLOCK (release, 36 paths at 9.75 dB), runs/cfr-operating-point.
       No check isolates the clipping.
   * - SR2-2
     - The output bound assumed 0.11 dB of overshoot over the threshold,
       while the adjacent set reaches 0.155 dB at 9.0 dB, and nothing
       checked the output peak.
     - low
     - Bound taken from the measured 0.16 dB, 81,848 (entry 159) at
       9.75 dB, and an output peak check on every record.
     - CFR-LEAKAGE-CHECK (CI), which must refuse a bound planted under the
       threshold, CFR-LEAKAGE and CFR-LEAKAGE-LEVELS (release)
   * - SR2-3
     - At 9.75 dB a CI leakage record holds one or two peaks, so the CI
       checks pass the rejected 1024-tap pulse with 16 generators.
     - medium
     - A CI check of the pulse at a fixed 9.0 dB, where that pulse leaks
       -46.2 dBc.
     - CFR-LEAKAGE-PULSE-CHECK (CI), which must refuse the planted 1024-tap
       pulse

The cases below were found while the second release was specified, built,
run and closed, not by a separate review. Each was shown on a run, and is
entered with the fix now in the design and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR2-4
     - At the 9.0 dB threshold, trains of peaks about 57 samples apart on
       the spread set made broadband bursts, so one 10 ms record in eight of
       the predistorter input leaked above -56 dBc and the improvement fell
       to 12.0 dB on such a record. A carrier 10 dB below the others leaked
       -57.3 dBc.
     - high
     - Threshold 9.75 dB (code 80354), with the pulse weights by carrier
       level, a 64-tap pulse and a merged allocation weighed in the
       specification. No traced 10 ms record leaks above -62.4 dBc.
     - CFR-LEAKAGE-LEVELS and SYSTEM-CLOCK (release), SYSTEM-RECORDS
       (records), runs/cfr-operating-point, runs/closed-loop-records
   * - SR2-5
     - A ``clk_ctl`` reset restarted the firmware from the identity table
       and threw away the good tables on air.
     - high
     - The loop keeps a record of each path in two checked slots at
       0xF000 of the instruction memory, checks it against the bank state,
       the swap count and the read-back of the inactive bank, and resumes
       from it, or holds the path on its last good bank.
     - ``loop_3_taps_reset``, ``loop_3_taps_reset_planted`` and
       ``loop_3_taps_reset_in_write`` in CORE-LOOP (CI), TB-LOOP-RESET
       (release), runs/ctl-reset-resume
   * - SR2-6
     - With the carriers of a path off, a block without reference energy
       took its residual as zero and confirmed a bank that had never been
       measured with signal, after which every later bank above the floor
       was refused against that zero.
     - high
     - A block with empty sums is refused before the confirmation and its
       pending bank is swapped back, as after an invalid block.
     - ``loop_3_taps_empty`` in CORE-LOOP (CI), ``top_loop_empty_solve`` in
       TB-LOOP-FAULTS-RELEASE (release), runs/loop-faults
   * - SR2-7
     - The interface rule marked invalid every capture whose selector write
       came after the staging of its start, but a capture that starts after
       the settling time has run out is valid in the capture block.
     - low
     - The rule follows the time of the coupler pulse against the capture
       start, as the capture block and its model do.
     - ``top_capture_timed_selector`` in TB-TOP (CI), runs/wrap-traffic
   * - SR2-8
     - The counter wraps were tested by jumps, with no traffic or loop
       block compared across a wrap.
     - medium
     - No design change. The timebase is moved close to each wrap with
       traffic and a loop block across it.
     - ``top_wrap_traffic`` in TB-TOP (CI), TB-LOOP-WRAP and
       TB-LOOP-WRAP-PLANTED (release), runs/wrap-traffic
   * - SR2-9
     - The centred ADC input delays carried the numeric default DEL_VALUE of
       the DELAYG declaration, which nextpnr takes in place of the tap
       count of the mode, so the release 1.0 bitstream set all eight ADC
       input delays to 0 taps.
     - high
     - DEL_VALUE "DELAY0" on every centred delay, 39 taps in the
       configuration, and the synthesis report refuses a preset mode with a
       numeric value.
     - SYNTH (CI) and FLOW-SELFTEST (CI), IO-DELAYS (release),
       runs/io-budgets
   * - SR2-10
     - The flow ran the hold check only on a seed that met setup, so a seed
       that missed setup had no hold figure.
     - medium
     - Hold is checked on every seed, and a seed without a hold summary
       does not count as closed.
     - FLOW-SELFTEST (CI), PNR-SEEDS (release), runs/io-budgets
   * - SR2-11
     - The RGMII receive capture closed only if the receive clock reached
       its registers within 1.642 ns of its pin, a delay that nothing
       models.
     - medium
     - The five receive inputs pass a DELAYG in SCLK_CENTERED mode, so the
       budget rests on the cell mismatch, 0.064 ns setup and 0.202 ns hold
       with the mismatch assumed at 0.5 ns.
     - PNR-SEEDS and IO-DELAYS (release), runs/io-budgets
   * - SR2-12
     - Out of context the control unit reached 99.8 MHz against 106.7 MHz
       on the count comparison of the event bridge behind its queue pop
       decision, the Ethernet subsystem 158.7 MHz against 167 MHz on the
       parser reset in the read address enables, and the control core
       66.4 MHz against 67 MHz on its load alignment.
     - medium
     - The bridge compares side by side with the pop decision selecting
       the result, the parser reset is taken last and the read address
       decoded apart, and the core decides its load lanes in execute.
     - CONTROL-FORMAL (CI), CONTROL-TIMING, ETHERNET-TIMING-SEEDS and
       CORE-OOC (release), runs/unit-margins
   * - SR2-13
     - The u and y capture buffers as 4096 x 36 arrays mapped to pairs of
       block RAMs with the same nets, which the static placer stacked on
       seed 2 until it gave up at a 21.1% overlap.
     - low
     - Nine 4096 x 4 slices for each buffer, 40 block RAMs in the
       correlator instead of 38.
     - OBSERVATION-TIMING-ALL (release), runs/unit-margins
   * - SR2-14
     - The take and apply decodes of the carrier settings reached the
       enables of about 50 flip-flops each from the symbol step, and on
       seed 2 of the four-tap device ``clk_sample`` missed at 68.64 MHz on
       13.69 ns of routing into one of them.
     - high
     - The take and apply enables are registered in the cycle before the
       symbol step and proved equal to the decoded form. With the router's
       timing-driven rip-up the full device closes all four seeds.
     - BASEBAND-EQUIVALENCE (release), BASEBAND-UNIT (CI),
       runs/shaping-enables, runs/timing-closure-3
   * - SR2-15
     - The writes of ``own_mac`` and ``phy_reset`` decoded the crossing
       strobe, the write bit and the address into the enables of 49
       registers, which limited ``clk_eth`` on the full device (99.84 MHz
       on one seed) and out of context.
     - medium
     - Open. Registered write strobes, with the transmit MAC deciding its
       last indices a cycle ahead, were built and checked on the unit
       bench but are not in the image. ``clk_eth`` meets on every seed
       without them (148.15 to 154.89 MHz in runs/timing-closure-3).
     - runs/ethernet-register-writes, runs/timing-closure-2
   * - SR2-16
     - At four taps the table write and read-back take a third longer, and
       the swap of ``top_bank_swap_drift`` fell 57 symbols after play
       against the bench's bound of 50.
     - low
     - The case sends 110 symbols and accepts the swap up to 80 symbols
       after play, 30 symbols before the end of its blocks.
     - ``top_bank_swap_drift`` in TB-TOP (CI), runs/four-taps
   * - SR2-17
     - The 9.75 dB operating point was chosen on traces of the first 700 ms
       of each path. Over the 700 ms after convergence, record 53 of spread
       seed 1 path 0 holds 16 cancelled peaks, its input leaks -52.9 dBc
       and its improvement is 11.44 dB, and record 24 of clustered seed 3
       path 0 holds one deep peak and leaks -58.46 dBc.
     - high
     - Open. Per-carrier weights, a 64-tap pulse and the thresholds 9.0,
       9.5 and 9.75 dB have each been measured and leave some records over
       the limit. In a model study a merged allocation gains 0.19 dB at
       most, and one 9,340-tap pulse per group of peaks meets the limit
       on the five records but raises the cancellation EVM to 1.07% and
       would change the unit's memory, multipliers and latency.
     - SYSTEM-RECORDS (records), CFR-TRAINS (study, fails on the EVM),
       runs/closed-loop-records, runs/cfr-operating-point, runs/cfr-trains

Findings of release 2.0
=======================

The faults below were found in release 2.0, each on a stated input at the
pins or in a flow report. They are entered with the fix now in the design
and the test that fails on release 2.0 and passes on the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR3-1
     - Every gain-table or pulse swap and every confirm cleared both
       transmit enables, because the system block muted while
       ``bank_ready`` was low, and that signal fell whenever a swap or mark
       was pending. The first table update of the loop switched both
       amplifiers off.
     - high
     - Each bank pair has a ``loaded`` bit that falls only at ``reset_ctl``
       and during ``reset_sample`` and rises once the pair has settled.
       ``bank_ready`` is the AND of these bits, and bank commands never
       touch it.
     - ``top_bank_commands_keep_enables`` in TB-TOP (CI), CONTROL-TEST (CI)
       with two planted faults in CONTROL-MUTANTS
   * - SR3-2
     - A frame cut by ``reset_eth_rx`` after its start delimiter was
       rewound by the receive MAC and counted nowhere, against the rule
       that every received frame is counted once.
     - medium
     - The receive side holds a cut flag through the reset when it finds a
       frame past its delimiter, and the receive MAC also takes the bytes
       of an unfinished frame at the abort. Either gives one ``dropped``
       count per reset.
     - ``top_eth_rx_reset_cut_frame`` in TB-TOP (CI), ETHERNET-UNIT (CI)
   * - SR3-3
     - The timed ``clk_eth`` reset also pulled ``phy_reset_n`` low for
       1.28 us, which restarts the PHY's auto-negotiation or leaves it
       half reset, so the recovery over the network could drop the link.
     - high
     - ``phy_reset_n`` comes from a timer that only the board reset and the
       Ethernet PLL lock restart, 10 ms long, and from ``phy_control``.
     - ``top_eth_reset_keeps_phy`` in TB-TOP (CI), ETHERNET-PHY-RESET (CI)
       at the production count
   * - SR3-4
     - The nine ADC LVDS input pairs had no termination, on die or on the
       board.
     - medium
     - ``DIFFRESISTOR=100`` on the nine pairs from the pin-plan generator,
       checked in the packed netlist and in the routed configuration.
     - PORTS (CI) and BITSTREAM (release), each with a planted copy
       without one resistor
   * - SR3-5
     - The routed hold check took clock pins only from flip-flops and LUT
       RAM and dropped every other hold check, so block RAM and multiplier
       registers went unchecked.
     - medium
     - Every clock pin of every cell is attributed to its net, paths
       launched from block RAM, multiplier and I/O registers are timed, and
       a hold check on a pin without a clock net fails.
     - FLOW-SELFTEST (CI) with a planted block RAM hold miss and two
       unattributed clock pins, PNR-SEEDS (release)
   * - SR3-6
     - ``top_reference_drop_write`` was kept out of CI under a miss that no
       longer held, so the settling after a short reference drop was
       checked only at a release.
     - low
     - The case runs in CI.
     - ``top_reference_drop_write`` in TB-TOP (CI)
