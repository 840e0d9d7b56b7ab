.. ============================================================================
.. predistorter.rst
.. Lookup-table memory-polynomial predistorter
.. ============================================================================

Predistorter
============

Structure
---------

Each path has one ``predistorter``, a lookup-table memory polynomial after
Ma, Advanced Digital Signal Processing Technology for Nonlinear Compensation
in Wireless Communication Systems, section 5.2.1. It computes

.. math::

   x(n) = \sum_{m=0}^{T-1} G_m\bigl(|u(n-m)|\bigr)\, u(n-m)

with T taps, set by the parameter ``TAPS`` of ``flagtail_top``. The image
is built with four taps. The first release was built with three, which
stays buildable and tested, and no other value is accepted. Each tap has
its own table of 256 complex gains in each of two banks, addressed by the
magnitude of the sample that the tap multiplies.

The unit runs in ``clk_sample`` and has two 80 MHz cycles for every sample.
One multiplier forms the squared magnitude, I squared in one cycle and
Q squared in the next, and a ROM maps it to the 8-bit table address. Two
complex-gain engines form the products. Engine e owns one pair of block
RAMs, holding taps 2e and 2e + 1, and reads tap 2e + 1 in the first cycle
of a sample and tap 2e in the second. Each engine multiplies with three
real products,

.. math::

   k_1 = a(c + d), \quad k_2 = d(a + b), \quad k_3 = c(b - a), \qquad
   (a + jb)(c + jd) = (k_1 - k_2) + j(k_1 + k_3)

where a + jb is the operand and c + jd the gain. The two engines and the
squarer use seven MULT18X18D at both tap counts. At three taps the second
engine's first cycle has no tap, so its gain is forced to zero there. The
fourth tap fills that slot, as it fills the spare read slot of the second
RAM pair, and adds no multiplier, block RAM or adder.

Four-product engines at three taps, with three-product engines only at
four, were considered. The three-product form is used at both counts
because the fourth tap then changes only the slot's zero forcing, and the
unit grew by 0.4% in logic and not at all in flip-flops, block RAMs or
multipliers (commit c5608d1). With the registered multipliers the four-tap
build is the smaller of the two (section "Resources"). The cost is carried
by the three-tap build, which contains the four 18-bit pre-adders (a + b,
b - a and c + d in each engine) that the four-product form would not need,
about 72 of its 765 logic cells at commit c5608d1. The four-product
alternative was not built.

Ports
-----

The unit has the ports below. The stream ports follow the interface
description. The table port is in ``clk_ctl`` and is driven by the bank
state logic of the path's registers.

==========================  =====  ======  ===========  ==================================================
Port                        Dir    Width   Clock        Meaning
==========================  =====  ======  ===========  ==================================================
``clk_sample``              in     1                    80 MHz sample clock
``reset_sample``            in     1       clk_sample   sample-domain reset
``in_valid``                in     1       clk_sample   input strobe, every second cycle
``in_i``, ``in_q``          in     18      clk_sample   input sample, two's complement
``table_bank_select``       in     1       clk_sample   bank used by samples entering from now on
``out_valid``               out    1       clk_sample   output strobe, 16 cycles after ``in_valid``
``out_i``, ``out_q``        out    16      clk_sample   DAC word, two's complement
``clk_ctl``                 in     1                    50 MHz control clock
``reset_ctl``               in     1       clk_ctl      control-domain reset
``table_write``             in     1       clk_ctl      write strobe
``table_read``              in     1       clk_ctl      read strobe
``table_bank``              in     1       clk_ctl      bank of the access
``table_tap``               in     2       clk_ctl      tap of the access
``table_entry``             in     8       clk_ctl      entry of the access
``table_i``, ``table_q``    in     18      clk_ctl      gain parts to write
``table_read_valid``        out    1       clk_ctl      read data strobe, two cycles after ``table_read``
``table_read_data``         out    36      clk_ctl      gain read, Q in bits 35:18 and I in bits 17:0
==========================  =====  ======  ===========  ==================================================

Number formats
--------------

The input parts are 18-bit two's complement. Each is shifted right by one
bit (its LSB is dropped) to a 17-bit operand in [-65536, 65535]. The table
parts are 18-bit two's complement with unity gain at 32768 (2^15), limited
to [-65536, 65535], which is a gain range of plus or minus 2.0. A part
outside that range is saturated to it when written, and reads back
saturated.

These two limits keep every pre-sum inside the 18-bit multiplier input. The
table below gives the ranges.

=========  ======================  ==========
Pre-sum    Range                   Fits
=========  ======================  ==========
c + d      [-131072, 131070]       18 bits
a + b      [-131072, 131070]       18 bits
b - a      [-131071, 131071]       18 bits
=========  ======================  ==========

The real and imaginary parts of one tap's product are at most 2^33 in
magnitude, so the sum of four taps fits the 37-bit accumulator. Each output
part is

.. math::

   \mathrm{DAC} = \mathrm{sat}_{16}\Bigl(\Bigl\lfloor
   \bigl(\textstyle\sum_m G_m u_m + 2^{15}\bigr) / 2^{16}
   \Bigr\rfloor\Bigr)

with u_m the 17-bit operand. This rounds half up, and saturates to
[-32768, 32767]. It equals the sum with the 18-bit input shifted right by
17, where the input's LSB is cleared, so a unity table maps a full-scale
18-bit input to a full-scale DAC word.

Table addressing
----------------

Table entries are spaced uniformly in magnitude, each covering 256 LSBs of
the 17-bit operand magnitude (512 LSBs of the input), so entry 255 begins
just below the full scale of one input part. Non-uniform spacing is
discussed in Ma, Advanced Digital Signal Processing Technology for
Nonlinear Compensation in Wireless Communication Systems, section 5.2.3.
Uniform spacing was kept because the table expansion evaluates each entry
at its own representative magnitude, and because it leaves the upper
entries, where the amplifier compresses, as finely spaced as the lower
ones.

The squared magnitude :math:`|u|^2 = a^2 + b^2` (up to 2^33) is reduced to
a 16-bit power, :math:`p = \min(|u|^2 / 2^{16}, 65535)`, with the quotient
truncated. The exact entry would be the integer square root of p. A ROM of
2048 by 8 bits (one DP16KD) approximates it on bins of p whose width grows
with p, as the table below gives.

===============  =====================  ===========  ===========
Power p          ROM index              Bin width    Entries
===============  =====================  ===========  ===========
0 to 255         1024 + p               1            0 to 15
256 to 4095      p / 8                  8            16 to 63
4096 to 16383    512 + p / 32           32           64 to 127
16384 to 65535   1024 + p / 64          64           128 to 255
===============  =====================  ===========  ===========

Each ROM word is the integer square root of the lower middle of its bin,
which is its first power plus (width - 1) / 2, truncated. Below power 256
the address is exact. Above it, an entry boundary is misplaced by at most
0.1175 of an entry, measured at the first power p that the ROM maps to each
entry e as :math:`|\sqrt{p} - e|` (largest at entry 68). Unused ROM words
are zero.

The mapping is defined once, in ``firmware/dsp/lut_address.c``, which is
compiled into both the model and the firmware. The ROM contents in
``rtl/dpd/predistorter_address_rom.sv`` are generated from it by
``model/cli/predistorter_rom.cpp`` (``make dpd-rom``), and ``make
dpd-rom-check`` fails if the committed file differs. The functions are
listed below.

=========================  ===================================================
Function                   Result
=========================  ===================================================
``lut_address(m2)``        entry for a squared 17-bit operand magnitude
``lut_power(m2)``          the 16-bit power p
``lut_rom_index(p)``       ROM index of a power
``lut_rom_entry(index)``   ROM word
``lut_power_range(e)``     first and one-past-last power of entry e
``lut_magnitude(e)``       representative magnitude of entry e, in input LSBs
=========================  ===================================================

The representative magnitude is the middle of the entry's magnitude range,
:math:`\lfloor 256\sqrt{p_{first}} \rfloor + \lfloor 256\sqrt{p_{last}} \rfloor`
in input LSBs, with :math:`p_{first}` and :math:`p_{last}` the first
powers of the entry and of the next entry (65,536 for entry 255). It lies
within 42 LSBs of 512e + 256 for every entry.

Latency and schedule
--------------------

The latency is 16 ``clk_sample`` cycles from ``in_valid`` to ``out_valid``,
so output strobes stay in phase with ``sample_strobe``. The pipeline of one
output sample n is given below, with cycle 0 the cycle of its input strobe.
Taps 1 and 3 use the first slot (cycles 6, 8, 10 and so on) and taps 0
and 2 the second, one cycle later. The gains are held in the output
registers of the gain RAMs, and every operand and product in the input and
output registers of its MULT18X18D (``ram_dual_port_registered`` and
``multiplier_registered``), so no route into or out of a block adds to its
clock-to-output or setup. The history operands are given to the multiplier
inputs one cycle ahead, as they will be after the edge, and the spare slot
at three taps is zeroed between the RAM output register and the multiplier.

=======  ========================================================================
Cycle    Value available
=======  ========================================================================
0        input strobe
1        17-bit operand and sampled bank
2        I squared, operand history entry with a + b and b - a
3        Q squared
4        squared magnitude
5        ROM index
6        ROM word (entry of sample n), first-slot table addresses at the RAMs
7        first-slot gains at the RAM outputs, second-slot addresses at the RAMs
8, 9     gains in the RAM output registers, first and second slot
9, 10    c + d and the operands in the multiplier input registers
10, 11   products in the multiplier output registers
11, 12   products registered again in the fabric
12, 13   k1 - k2 and k1 + k3 of each engine
13, 14   sum of the two engines
15       sum of both slots, 37 bits
16       output strobe with the rounded and saturated DAC word
=======  ========================================================================

The multipliers are used in the two slots as shown below, at four taps.

=================  ==========================  ==========================
Multiplier         First slot                  Second slot
=================  ==========================  ==========================
Squarer            I squared of sample n       Q squared of sample n
Engine 0, k1..k3   tap 1                       tap 0
Engine 1, k1..k3   tap 3 (zero at three taps)  tap 2
=================  ==========================  ==========================

The squarer's slots are one cycle after the input strobe and the next,
independent of the engines' slots. Products per sample are 14 of 14 slots
at four taps and 11 of 14 at three.

The operand history advances with the input strobes, and the address
history with the clock. The two stay aligned only while a strobe arrives on
every second cycle, so a gap in the stream corrupts the outputs whose taps
span it. Before the first strobe after a reset a gap does no harm, because
both histories hold zero operands until then.

Gain RAMs and table port
------------------------

Each engine's pair of 1024 by 18 block RAMs (one for I, one for Q) holds
two taps in two banks. The RAM address is ``{bank, tap[0], entry}``, and
``tap[1]`` selects the pair. Port A is read by the datapath in
``clk_sample`` and port B serves the table port in ``clk_ctl``. At three
taps the tap 3 region exists and can be written and read, but the datapath
never uses it.

A write is committed to the RAM at the ``clk_ctl`` edge that samples
``table_write`` high while ``reset_ctl`` is low, with no register between,
so it is never left in flight by a reset. A read sampled the same way
returns ``table_read_valid`` and ``table_read_data`` two cycles later. A
read of the entry being written in the same cycle returns the old value.
The register bus allows at most one access every second cycle, and the port
has no other limit on its rate.

The table port does not check the bank. Refusal of writes to the active
bank is done by the bank state logic in ``clk_ctl``.

Bank swap
---------

The unit samples ``table_bank_select`` in every cycle with ``in_valid``
high and carries the value with the sample. Every tap of an output uses the
bank sampled with its newest input, so no output mixes two banks.

The bank state logic changes ``table_bank_select`` at the edge that ends
the ``sample_strobe`` cycle of the swap's recorded count S. The input
accepted at the strobe of count S + 1 is therefore the first to use the
new bank, and its output leaves at the strobe of count S + 9.

The previous bank is still read for six cycles after ``table_bank_select``
changes, by the outputs whose inputs entered before it. A write to the
previous bank must not reach port B until 8 ``clk_sample`` cycles after
the change.

Resets
------

A ``reset_sample`` alone clears the stage strobes, the operand history and
the output words. Samples in flight are dropped and ``out_valid`` stays low
until 16 cycles after the first input strobe after the reset. That input
may arrive in the first cycle after the release, and its output is computed
with zero for the earlier taps. The tables, the table port and
``reset_ctl`` logic are not affected, so writes and reads go on during a
sample reset.

A ``reset_ctl`` alone clears the read strobes, so a read in progress gives
no ``table_read_valid``. Writes and reads presented while ``reset_ctl`` is
high are ignored, and one presented in the first cycle after its release is
accepted. The datapath continues on the active bank. Because the reset
asserts asynchronously and gates the RAM write enable, a write presented in
the cycle in which it asserts may land or not, and its entry must be
written again.

Resources
---------

The table below gives one predistorter at both tap counts as synthesized
inside the whole design, with only the predistorters kept as modules
(``make dpd-growth``), and as placed and routed alone on seed 1 (``make
dpd-ooc``). The figures are from ``runs/four-taps``.

==================  ======  ======  ======  =========================
Resource            3 taps  4 taps  Growth  Source
==================  ======  ======  ======  =========================
LUT4                325     288     -11.4%  synthesis in the design
CCU2C               253     253     0.0%    synthesis in the design
TRELLIS_FF          1150    1150    0.0%    synthesis in the design
TRELLIS_DPR16X4     0       0       0.0%    synthesis in the design
DP16KD              5       5       0.0%    synthesis in the design
MULT18X18D          7       7       0.0%    synthesis in the design
TRELLIS_COMB        907     871     -4.0%   placed alone
==================  ======  ======  ======  =========================

The requirements allow the unit to grow by a tenth for the fourth tap, and
it does not grow in any resource. Both tap counts met 107 MHz on
``clk_sample`` when placed alone, with 153.1 MHz at three taps and
158.2 MHz at four. The worst path is the tap sum into the output rounding.
Every multiplier has its input and output registers in the block, and the
gain RAMs their output register on the datapath port. The two paths use 10
DP16KD and 14 MULT18X18D.

Verification
------------

The checks below run in ``make test``. The unit bench
(``tests/unit/dpd/predistorter_tb.cpp``) drives the RTL in Verilator with
``clk_sample`` at 80 MHz and ``clk_ctl`` at 0.03% under 50 MHz, so that
their phase drifts. It compares every output word and every table read with
the model ``flagtail::Predistorter`` bit for bit.

==================  ========================================================
Target              Check
==================  ========================================================
``refmodel-test``   model and address mapping (monotonic, exact below power
                    256, within a quarter entry, every entry used, scaling,
                    rounding, saturation, taps, banks, reset)
``dpd-rom-check``   committed ROM equals the one generated from the C
``dpd-lint``        Verilator ``-Wall`` at three and four taps
``dpd-tb-3``        bench at three taps
``dpd-tb-4``        bench at four taps
``dpd-tb-fault``    bench with the model applying each swap a sample late,
                    which must fail
``dpd-coverage``    bench at four taps with line coverage, fails below 90%
``dpd-synth``       synthesis at both tap counts, growth of each resource
                    within a tenth
``dpd-netlist-3``   bench on the synthesized netlist at three taps
``dpd-netlist-4``   bench on the synthesized netlist at four taps
==================  ========================================================

The netlist benches simulate the ``synth_ecp5`` output with the yosys cell
library for LUTs, flip-flops and carries. That library declares DP16KD
without contents and MULT18X18D only as a black box, so DP16KD is modelled
in ``tests/unit/dpd`` after the port conventions that ``synth_ecp5`` uses,
and MULT18X18D by the registered model of ``tests/unit/common``. The
models cover only the modes the unit's netlist uses and refuse the others.
They follow the synthesis tool's reading of the primitives, so these
benches check the synthesis, not the silicon behaviour of the primitives.

The bench loads random tables, with one bank near unity and one spread over
the whole gain range and a few parts outside it. It streams 231,000 samples,
first a sweep of the I part over every even value and then random, Gaussian
and full-scale input, and requires that every one of the 1888 ROM words in
use has been read. It swaps banks 65 times
at both phases of the stream, writes the inactive bank during traffic,
resets ``clk_sample`` alone in mid-stream with a table write during the
reset, and resets ``clk_ctl`` alone in mid-stream with accesses during it
and in the first cycle after it. For the outputs following each swap it
counts those for which every mixture of the two banks would give another
word, and requires at least 50 such outputs and three quarters of all.

The out-of-context runs (``make dpd-ooc``, about two minutes on four cores)
and ``make dpd-growth``, which synthesizes the whole design at both tap
counts and applies the same limit to one predistorter (about 13 minutes,
one core for each tap count), are release runs and not part of ``make
test``. ``dpd-growth`` also gives the report a copy of the four-tap figures
with ten more multipliers, which it must refuse. Hold timing and the
routed delay of the RAM crossing between the two clocks have not been
checked for this unit.
