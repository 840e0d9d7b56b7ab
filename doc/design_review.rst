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
now in the design and the test or run that covers it. A cover marked
"planned" has no test in the repository yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Cancellation noise of a wide pulse lands in the 25 kHz neighbours, so
       a low threshold alone breaks the leakage target.
     - high
     - Threshold, pulse and generator count set in the model so that the
       cancellation leaks at least 6 dB under the leakage target.
     - planned
   * - DR-2
     - An 8-symbol RRC span leaks -51.6 dBc for one carrier, above the
       leakage target.
     - high
     - Windowed span of at least 16 symbols, CIC droop folded into the
       coefficients.
     - planned
   * - DR-3
     - The unregularized solve drifts for adjacent carriers, with a Gram
       condition number beyond double precision.
     - high
     - Double-precision solve with column normalization, diagonal loading
       and coefficient leakage.
     - planned
   * - DR-4
     - Firmware values and register writes reach the datapath on cycles the
       model cannot know, so DAC words differ.
     - medium
     - Shared C for every firmware value that reaches the datapath, and
       sample-domain shadows loaded on recorded sample counts.
     - planned
   * - DR-5
     - A sample reset alone returns the bank select to 0 and puts a
       half-written bank on air.
     - high
     - Bank state held in ``clk_ctl`` and loaded during the sample reset,
       writes to the active bank refused.
     - planned
   * - DR-6
     - A restart of the observation crossing comes up one sample off, and a
       one-entry slip passes a detector with jitter allowance.
     - high
     - Write-side count carried with each entry, strict check, every restart
       or slip invalidates both paths' alignment.
     - planned
   * - DR-7
     - A solve from a capture spoiled by a selector write is swapped in and
       frozen on air by a later clock loss.
     - high
     - Sticky invalid bit per block, checks before each swap, confirmation
       by the next valid block, rollback to the last good bank.
     - planned
   * - DR-8
     - After a lost frame the next block plays on arrival, off the slot
       grid, and a one-sided reset replays stale symbols.
     - medium
     - Placement by stamp, zeros for gaps, late blocks dropped, FCS checked
       before commit, flush handshake on a one-sided reset.
     - planned
   * - DR-9
     - Without a frame signal the DAC pairs Q(n) with I(n+1) after a sample
       reset in half the cases.
     - high
     - Frame pin per DAC, high during the I word, with the data's output
       timing.
     - planned
   * - DR-10
     - A divide-by-eight toggle in 1 us windows misses a reference up to
       20% off frequency.
     - medium
     - Presence in 1 us windows, frequency over 100 us windows at 1%
       resolution.
     - planned
   * - DR-11
     - A fourth tap with its own RAM pair and multipliers grows the
       predistorter by far more than a tenth.
     - high
     - Tap count a parameter, the fourth tap in the spare RAM slot, resource
       growth reported at three and four taps.
     - planned
   * - DR-12
     - Soft-double solve and expansion take 56 to 93 ms of a 100 ms block.
     - medium
     - Double arithmetic for the solve only, integer table expansion, step
       times tabulated.
     - planned
   * - DR-13
     - One accumulator RAM pair gives 23.6 ms per capture, and a
       three-multiplier product needs a 19-bit pre-sum.
     - medium
     - Three complex lanes of four multipliers, accumulators circulating in
       block RAM lanes.
     - planned

Findings of the second review
=============================

A second reading of the architecture reported the cases below. Each is
entered with the rule now in the specification and its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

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
     - planned
   * - SR-2
     - A block stamped far ahead, or from before a sample reset, aliases
       into the carrier FIFO and airs in the wrong timeslot.
     - high
     - Blocks whose last symbol is 2048 or more ahead are dropped, and every
       block carries the sample epoch.
     - planned
   * - SR-3
     - A carrier change retunes old-slot symbols still in the shaping
       filter.
     - medium
     - Zero symbols under the old settings until the filter drains, then the
       new settings.
     - planned
   * - SR-4
     - A ``clk_ctl`` reset reloads a stale last-good mark and a later
       rollback airs a half-written bank.
     - high
     - Last-good mark mirrored in the sample domain through an acknowledged
       update, no write to the other bank until it is acknowledged.
     - planned
   * - SR-5
     - The four-tap predistorter was planned to exceed the growth limit,
       though fourteen products fit seven multipliers.
     - medium
     - Four taps with three-product complex multiplication on the same
       seven multipliers.
     - planned
