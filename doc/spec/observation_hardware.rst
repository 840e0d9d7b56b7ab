.. ============================================================================
.. observation_hardware.rst
.. Observation receiver, alignment, capture and correlator hardware
.. ============================================================================

Observation hardware
====================

Structure
---------

The wrapper ``observation_path`` holds the whole observation chain in
``clk_sample``. It takes the words of the ADC crossing and the predistorter
input u and output x of both transmit paths, and it serves the register
blocks at ``0x030000`` and ``0x040000`` through the shadow ports of the
event bridge. The arithmetic of every step is that of the section
"Observation receiver and correlator", and the units below match
``flagtail::ObservationReceiver``, ``flagtail::Alignment`` and
``flagtail::Correlator`` bit for bit.

The units are listed below with their latency and their share of the
multipliers and block RAMs.

========================  ===============================  ===========  =====  =====
Module                    Function                         Latency      MULT   RAM
========================  ===============================  ===========  =====  =====
``observation_receiver``  fs/4 mix, half-band, I/Q         14 cycles    8      0
``alignment``             reference delay, Farrow, gain    28 cycles    6      8
``capture_correlator``    capture buffers, correlator      see below    14     40
========================  ===============================  ===========  =====  =====

Latencies are counted from the input strobe to the output strobe, and both
are even, so every output is valid in phase with ``sample_strobe``.

Receiver
--------

Only one part of a mixed word is non-zero, so the half-band line holds that
part alone, 30 entries of 15 bits, shifted on every cycle. A cycle without a
crossing word shifts in a zero, and ``observation_restart`` clears the line,
as ``ObservationReceiver::restart`` does. The part of each entry alternates,
so only the parity of the newest entry is kept. On a ``sample_strobe`` the
centre word goes unchanged to one part (tap 65536 with a shift of 16), and
the eight symmetric pairs of the other part are added and latched. Four
multipliers take the pairs of offsets 1 to 7 in the first cycle and 9 to 15
in the second.

The I/Q correction uses four more multipliers, z_I in the first cycle and
z_Q in the second. The coefficients are taken at the strobe of the sample
and move with it, so a change never splits a sample.

Alignment
---------

The reference line holds u and x (68 bits) in a RAM of 2048 entries,
written on every strobe of the observed path. It is read when the
observation of the same sample reaches the output of the Farrow stage,
26 cycles after the observation strobe and 20 reference samples after the
write. The read address is the head less ``delay`` less 7, the receiver
latency in samples. With ``delay`` 0, the x that leaves the predistorter
at strobe k and its input u (count k - 8) are therefore paired with the
observation of strobe k. The depth of 2048 keeps 1023 samples plus the
samples written meanwhile. ``Alignment::reset`` clears the line, and the
hardware gives the same result by counting the samples written since
``reset_sample`` and returning zero for any entry older than that count.

The Farrow stage processes the I part in the first cycle of a sample and
the Q part in the second. Each Horner step v = a + R16(mu v) takes five
cycles (``horner_step``). The value has up to 22 bits, so its low 17 bits go
to one multiplier and its top five bits are added as shifts of mu. The
division by six is a fourth step with the constant 10923. The complex gain
uses two multipliers over the two cycles of a sample.

Timing of settings and captures
-------------------------------

The rules below fix which sample each register and event affects. A staged
write applied at the strobe of ``sample_count`` N reaches the unit in the
following cycle.

=====================================  ======================================
Register or event applied at N         Takes effect
=====================================  ======================================
I/Q coefficients                       observation of strobe N + 1 onwards
delay, fraction, gain                  aligned sample N + 1 onwards
path                                   reference samples from N + 1
capture start                          stores aligned samples N - 20 to
                                       N + 4075
=====================================  ======================================

Aligned sample k holds the x of the observed path that leaves the
predistorter at the strobe of ``sample_count`` k - ``delay`` and its input u
(count k - ``delay`` - 8), and y formed from the crossing word of strobe k
and the 30 before it. The alignment settings are held for the 7 samples of
the receiver latency, so that every setting of the table starts at the same
sample. This is the order of ``ClosedLoop::simulate``, in which each sample
steps the receiver twice and then the alignment once, with settings set
after the step of sample N. The model also clears its alignment line in
``run_unobserved``. The hardware clears it on ``reset_sample`` only.

The alignment shares its Farrow and gain multipliers between the two cycles
of a sample, so its observation strobe must never be high in two
consecutive cycles. Both strobes of ``observation_path`` are in phase with
``sample_strobe``, which guarantees this.

Capture
-------

Three buffers of 4096 entries hold u (36 bits), x (32 bits) and y (36
bits) in 26 block RAMs of 4096 x 4 bits, nine each for u and y and eight for
x. Built as 2048 x 9 blocks, the u and y buffers would need two halves of
the depth, whose paired blocks share every net, and the static placer can
stack such a pair and never part it (``runs/unit-margins``). The capture
write port stores every aligned sample
while a capture runs. One read port per buffer is shared by the correlator
and the register bus. A bus read of a buffer or of a sum while the
correlator runs returns zero, because the read port belongs to the
correlator then. The capture block answers a shadow read four cycles after
its strobe, and the other registers of the observation path two. The
capture block registers the request before it addresses the buffers, the
correlator registers the row and lane of a sum before the accumulator
address and takes the sum from the registered accumulator word, and the
selected buffer word and the answer are registered again.

A capture start event with bit 0 of its data set starts the correlator
when the capture is complete, and bit 1 clears the sums first. A capture
start while the correlator runs is refused and sets ``refused`` in the
status register. A capture start during a capture restarts it from the
first entry.

A counter of ``sample_strobe`` cycles restarts at every ``coupler_changed``
pulse and at ``reset_sample``, and stops at its largest value. A capture
start while the counter is below ``settle_time`` sets ``capture_invalid``,
as does a coupler pulse, a cycle without ``observation_valid`` or a slip
strobe while the capture runs. The settling check is made when the start is
applied, so a start staged before a coupler switch fails it only if the
pulse comes less than ``settle_time`` strobes before the start. ``observation_path`` combines the slip strobe
with ``observation_restart``. The three inputs have default values, so a
level above that leaves them unconnected gets the settling check alone. The
model of the bit is ``flagtail::CaptureValidity``, which follows the sample
counts of ``ClosedLoop`` to within a strobe and is not compared with the
hardware cycle for cycle.

Correlator
----------

The correlator walks the capture once. For every sample it forms the five
basis values of the input and its error, and for every correlated sample it
accumulates the Gram entries and cross products in three complex lanes. At
three taps every sample from n = 2 on is correlated. At four taps only the
samples n = 3 + 2j are correlated (stride S = 2), as in
``flagtail::Correlator`` built with a stride of 2, but the basis of every
sample still enters the tap history. The error and reference energies and
the peak entry are taken over the correlated samples only. Product p of a
sample, in the packed order of ``dsp_gram_index`` followed by the cross
products, goes to lane p mod 3 in cycle p / 3 of the period. The derived
sizes are listed below.

==============================  ===========  ===========
Figure                          3 taps       4 taps
==============================  ===========  ===========
Basis functions F               15           20
Gram entries F(F + 1) / 2       120          210
Products per sample P           135          230
Cycles per lane period C        45           77 (one idle)
Stride S                        1            2
Periods 4096 / S + 1            4097         2049
Periods with lane work          4094         2047
Start to done, from testbench   184,288      157,693
Time at 80 MHz                  2.30 ms      1.97 ms
==============================  ===========  ===========

Period p forms the basis of samples S p to S p + S - 1, one every 16
cycles, and runs the lanes on sample S p - 1 when that sample is
correlated. A period with lane work lasts C cycles and one without lasts
16 S cycles, and 10 cycles of pipeline follow the last period. At four taps
a capture takes 49% of the limit of 320,000 cycles, and the eight captures
of an adaptation block take 15.8 ms.

The basis front end shares two multipliers over the period. It forms the
squared magnitude of the 17-bit operand, maps it to the table entry through
the predistorter's own address ROM (``predistorter_address_rom``), reads
r^1 to r^4 of the entry from ``correlator_power_rom``, and multiplies u by
each. A power can reach 2^18 - 1, so its top bit is added as a shift of u
beside the multiplier. The same two multipliers form the error and
reference energies. The basis values and the error are written into an
operand RAM of six entries per slot, in LUT RAM with six read ports. The
lanes read up to four slots while the front end writes the next one or two
samples. Each write is registered once before the RAM, so the last entry of
a slot is written in the first cycle of the next period, and the lanes
first read that slot in its third cycle. There are five slots at three taps and six at four, because the
second basis of a four-tap period would otherwise overwrite the oldest tap
of the sample in the lanes.

Each lane multiplies its operands with four multipliers and keeps its sums
in a RAM of 128 entries of 112 bits (4 DP16KD), one read-modify-write per
cycle. A sum is read three stages before use, and its two 28-bit halves are
added in consecutive stages with the carry registered between them. An
address is revisited once per period, at least 45 cycles later, so no
forwarding is needed. The first accumulating sample of a run with ``clear``
adds to zero instead of the stored value, so no clearing pass is needed.

Resources
---------

The figures below are from the out-of-context runs of ``runs/unit-margins``,
with the requirement estimates of LUTs, block RAMs and multipliers beside
them. The receiver and alignment were placed without the register block and
setting holds of ``observation_path``, which was placed whole on seed 1
only. On seeds 1 to 4 the receiver and alignment reached 138.5 MHz at the
slowest, and the correlator 126.9 MHz at three taps and 122.4 MHz at four.
The whole path reached 114.3 MHz at three taps and 135.2 MHz at four.

==========================  ========  ========  ======  =========  ===================
Unit                        LUTs      FFs       RAMs    MULT       Estimate
==========================  ========  ========  ======  =========  ===================
Receiver and alignment      2,958     3,989     8       14         5,000, 8, 14
Capture and correlator, 3   4,189     3,151     40      14         7,000, 24, 14
Capture and correlator, 4   4,895     3,168     40      14         7,000, 24, 14
``observation_path``, 3     7,503     7,753     48      28         12,000, 32, 28
``observation_path``, 4     8,172     7,770     48      28         12,000, 32, 28
==========================  ========  ========  ======  =========  ===================

The correlator uses 40 block RAMs against an estimate of 24. The capture
buffers take 26, two more than planned after DR-13 because of their 4096 x 4
slices, the accumulator lanes 12 and the two ROMs one each. The LUT count
includes the operand RAM (108 ``TRELLIS_RAMW`` at three taps and 162 at
four).

Resets
------

A reset of ``clk_sample`` alone empties every pipeline, clears the
half-band line, and makes the reference line read as cleared. It stops a
capture or correlation in progress and clears the status, the capture
count, the energies and the peak entry. Every register of block
``0x030000`` returns to its reset value, the window select to u and
``settle_time`` to 1024. The settling count restarts, so a capture started
within 1024 strobes of the reset is marked invalid. The
buffers and the accumulator RAMs keep their contents, so a run cut by a
reset leaves partial sums, and the next run must set ``clear``. A register
access in the first cycle after the reset ends is served normally.

Verification
------------

The Verilator testbenches below link the model library and compare every
output with it. All of them pass on the committed RTL.

=============================  ===============================================
Testbench                      Coverage
=============================  ===============================================
``observation-chain``          receiver on 40,000 cycles of a synthetic IF
                               with full-scale words and of
                               ``flagtail::ObservationChannel`` words, three
                               coefficient changes and a crossing restart
                               each, alignment on
                               24,000 random samples with delays 0 to 1023,
                               fractions 0 to 65535, saturating gains and a
                               reset in mid-stream
``observation-correlator-3``   model with stride 1 at three taps and 2 at
``observation-correlator-4``   four, start-to-done count equal to the period
                               count, two captures accumulated, buffer
                               read-back, a refused capture start, a reset in
                               mid-correlation with a read and a write in
                               the first cycle after it, and a capture after
                               the reset, all sums against the model, then
                               ``capture_invalid`` after a clean capture, a
                               coupler pulse at sample 1600 (40 us), starts
                               500 and 1030 samples after a switch, a
                               settling time of 0, a lost observation, a
                               slip, and starts that add to or clear the sums
``observation-path``           the whole path through its registers, with
                               path 1 observed and settings changed during
                               the capture, every captured sample and sum
                               against the model
``observation-xcheck``         four-state run of ``observation_path`` after
                               reset (Icarus), control bits and register reads
``observation-faults``         ten planted faults, each caught by a testbench
``observation-coverage``       line coverage of each testbench, 94% to 99%
=============================  ===============================================

The channel words come from eight tones at half of full scale, not from
the transmit path and amplifier of the model. The top-level testbench was
not run with this chain.
