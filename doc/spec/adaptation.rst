.. ============================================================================
.. adaptation.rst
.. Adaptation firmware: alignment, solve, expansion and swap checks
.. ============================================================================

Adaptation
==========

Learning scheme
---------------

The predistorter is adapted by direct learning (Ma, Advanced Digital Signal
Processing Technology for Nonlinear Compensation in Wireless Communication
Systems, section 3.4.1). Each adaptation block fits an increment of the
memory-polynomial coefficients c to the error e = u - y between the
predistorter input and the aligned observation, in the basis of u that the
correlator forms (section "Observation receiver and correlator"), and the
new coefficients are

.. math::

   c' = c + \mu\, \Delta - \rho\, (c - c_I), \qquad
   \Delta = \arg\min \lVert \Phi(u)\, \Delta - e \rVert^2

with mu the step, rho the coefficient leakage and c_I the identity (unity on
order 0 of tap 0). The basis multiplies the table entries directly, so
G_m(r) = sum over k of c_{m,k} r^k is the gain of tap m at magnitude r, and
the predistorter output in units of its input is sum over m of
G_m(|u(n-m)|) u(n-m).

Direct learning was chosen over indirect learning for the reasons below,
with the figures of the runs in ``runs/learning-scheme``.

* The basis is formed from the clean reference u. Observation noise and
  residual impairments enter only the cross products, where they average
  out, and not the Gram matrix, where indirect learning turns them into a
  bias of the fitted inverse.
* The error that is minimized is the error of the output itself, so the
  swap checks can predict the residual of a new set from the same sums and
  compare it with the measured one.
* The same correlator sums serve the solve, the residual check and the
  confirmation of a new bank.

Indirect learning converged one block sooner in the model and reached the
same NMSE with the nominal ADC noise, so the choice rests on the noise
figures and on the checks, not on convergence speed.

Solve
-----

``dsp_solve`` (``firmware/dsp/solver.c``) works in IEEE double with
addition, multiplication, division and square root only, and is compiled
without contraction and without fast-math for the control core and the
host. It converts the 56-bit sums to double, which is exact below 2^53 and
rounds to nearest above. Then it runs the following steps.

#. Column normalization: s_a = 1 / sqrt(R_aa), giving a matrix with a unit
   diagonal. A diagonal entry that is zero or negative refuses the solve.
#. Diagonal loading: the normalized diagonal becomes 1 + loading.
#. LDL^H factorization. A pivot below the pivot floor refuses the solve.
#. Forward and back substitution, then rescaling by s.
#. Predicted residual, E - 2 mu Re(p^H d) + mu^2 d^H R d over the reference
   energy, with d^H R d taken from the normalized solution.
#. The step with leakage toward the identity.

The settings in the model and for the firmware are listed below.

=====================  ==========  ===============================================
Setting                Value       Effect
=====================  ==========  ===============================================
Loading                1e-6        bounds steps along near-collinear memory taps
Step mu                0.8         two blocks from -24 dB to below -43 dB
Leakage rho            1e-3        pulls unobserved directions back to identity
Pivot floor            1e-9        refuses singular or corrupt sums
Captures per block     8           peaks of 8 captures cover the table range
=====================  ==========  ===============================================

The Gram matrix of eight adjacent carriers is close to singular along the
memory taps, because u(n), u(n-1) and u(n-2) hardly differ at 200 kHz of
bandwidth. Loading and leakage together keep those directions bounded. In
the 500-block adjacent run of ``runs/dr3-adjacent-to-spread`` the largest
table part stays between 1.0 and 1.3 of unity, far from the limit of 2.

Table expansion
---------------

``dsp_table_expand`` (``firmware/dsp/table.c``) uses integers only. Each
coefficient is rounded half away from zero to a word with 24 fraction bits
and clamped to 2^40. The gain of tap m at entry e is

.. math::

   G_m(e) = R25\Bigl(\sum_{k=0}^{4} C_{m,k}\, P_k(e)\Bigr)

with P_k the power table of the correlator (16 fraction bits) and R25 a
rounded right shift by 25, which leaves unity at 2^15. Each part is clamped
to [-65536, 65535] and every clamp is counted. Entries are computed up to
the highest peak entry seen since the start plus a margin of 8 entries, and
every entry above repeats the last one computed, because the polynomial is
not fitted there.

Swap checks and bank sequence
-----------------------------

A block whose sticky invalid bit is set (coupler switch, settling
violation, slip or clock fault) is never solved. Otherwise the firmware
applies the checks below to the new table before it writes anything.

=======================  ==========================================================
Check                    Rule
=======================  ==========================================================
Pivot floor              every LDL pivot at least 1e-9
Gain range               no table part clamped
Peak output              new table replayed on the block's last capture of u gives
                         no DAC part above 29490 (0.9 of full scale)
Residual                 predicted residual no worse than the measured one
=======================  ==========================================================

The replay uses the predistorter's own arithmetic and address mapping. The
tenth of headroom covers peaks that the capture did not hold. A table that
passes is written to the inactive bank and swapped in at a recorded
``sample_count``, and it is pending until the next valid block. That block
confirms it when its measured residual is at most 4 times (6 dB above) the
residual of the last good bank, or below 3.16e-5 (-45 dB), where the
residual follows the data more than the table. Otherwise the last good bank
is swapped back. An invalid block, or a loss of the observation, while a
bank is pending also swaps the last good bank back. The sequence is
``dsp_adaptation_block`` in ``firmware/dsp/adaptation.c``.

Alignment and I/Q estimate
--------------------------

The firmware estimates the alignment of each path when adaptation starts
and after any restart, slip, ADC clock fault or reset of either side of the
crossing, in the steps below (``firmware/dsp/alignment.c``).

#. Coarse lag. With delay 0, fraction 0, unity gain and no image
   correction, one capture is correlated over lags 0 to 1023 on every fourth
   sample. The correlation power is divided by the energy of the lagged
   reference, so that by the Cauchy-Schwarz inequality it peaks at the true
   lag. Evenly spaced carriers give near-equal peaks 1 / spacing apart (57
   samples for the spread set), so every local maximum within 10% of the
   best is decided again on every sample by the vertex of its parabola.
   The squared correlation coefficient must exceed 0.25. The reference
   delay becomes the lag rounded up and the fraction the remainder, because
   the Farrow stage adds one sample.
#. Gain and image, normalized. The fit y = a u + b conj(u) is summed over
   32 captures, and the update w1' = w1 - k conj(w2), w2' = w2 - k conj(w1),
   with k = b_z / conj(a_z) referred to the corrected observation, cancels
   the image. The gain is set so that y matches u.
#. Fine delay, three times. The fit y = a u + b u', u' the central
   difference, is summed over 32 captures and the residual delay
   -Re(b / a) moves the fraction, carrying into the reference delay. A step
   is limited to half a sample, and none is taken when less than 1e-3 of u'
   is independent of u.
#. Gain and image again, with the gain set to the target ratio. On the
   first alignment the target is 0.85 of the uncorrected gain, so the
   linearized amplifier runs 1.4 dB below the gain it has without
   predistortion. After that the ratio is one.

A single capture holds under two symbols per carrier, so the image estimate
from one capture was 10 dB noisier than the image itself (-37 dB against
-32 dB). Summing 32 captures brings the error below -50 dB.

Time per adaptation block
-------------------------

The table below gives the time of each step of one block at 50 MHz for
the control core and 80 MHz for the correlator. The correlator times follow
from three complex-product lanes and 4096 samples per capture. The firmware
times use the operation counts of ``dsp_solve_operations`` and assumed
soft-float costs on the RV32IM core of 80 cycles per addition, 120 per
multiplication, 500 per division and 800 per square root, which have not
been measured. Expansion, replay and table writes are estimated from their
loops at about 20 cycles per 64-bit multiply-add and 20 cycles per register
write. The replay assumes the 2048-entry address ROM held as a table in
data memory rather than computed with square roots.

==========================  =================  =================
Step                        3 taps (ms)        4 taps (ms)
==========================  =================  =================
Capture, 8 x 4096 samples   0.8                0.8
Correlation, 8 captures     18.4               31.4
Solve                       16.8               35.2
Expansion                   6.6                8.8
Replay check                9.8                13.1
Table write                 0.6                0.8
Total                       53                 90
==========================  =================  =================

The block must take under 100 ms. The four-tap block meets it with a tenth
to spare, and only if the soft-float costs hold. The machine-cycle count in
the Verilator run with the real firmware has not been made, because neither
the firmware build for the core nor the correlator RTL exists yet.
