.. ============================================================================
.. figures.rst
.. Figures of merit of the closed loop and how they are measured
.. ============================================================================

Figures of merit
================

Targets
-------

The closed loop is judged by four figures, after Ma, Advanced Digital
Signal Processing Technology for Nonlinear Compensation in Wireless
Communication Systems, section 2.1.5. Each path carries eight carriers and
the loop is closed through the frozen amplifier of section "Channel model".
The targets are listed below and are never eased.

==========================================  ===============================
Figure                                      Target
==========================================  ===============================
Per-carrier EVM                             2% rms or less
NMSE of the amplifier output                -40 dB or less
Adjacent-channel leakage improvement        15 dB or more
Convergence                                 within 20 adaptation blocks
==========================================  ===============================

Definitions
-----------

All figures are taken from the amplifier output and the linear target on
the 80 MS/s channel grid. The linear target is the predistorter input u,
passed through the same DAC reconstruction as the DAC words, so that the two
are aligned by construction apart from the delay of the amplifier itself.
The model writes both for 10 ms (400,000 samples at 40 MS/s) after the last
adaptation block, with the tables frozen, and ``scripts/figures.py``
computes the figures from them.

NMSE is the error energy after the best complex gain and a time alignment,
over the energy of the fitted target. The delay of the target is searched
within one channel sample, first in steps of 0.1 and then of 0.01 sample.
The block NMSE that the model prints and that decides convergence uses the
same rule on the first 16,384 channel samples of the block's captures.

EVM is measured for every carrier alone. The record is mixed down by the
carrier frequency and filtered by an ideal root-raised-cosine response
(roll-off 0.35, 18 ksym/s). It is sampled once per symbol at the timing that
gives the lowest EVM, searched over one symbol in 64 steps and then refined
in steps of a 640th of a symbol. The common rotation is removed with the
eighth power, every symbol is decided to the nearest of the eight
pi/4-DQPSK points, and the received symbols are scaled by the
least-squares complex gain. EVM is the rms error over the rms of the
decided points. Twelve symbols at each end are left out, which leaves about
156 symbols per carrier.

Adjacent-channel leakage of a carrier is the power in a neighbouring
channel 25 kHz above or below it over the power in its own channel, both
through the same ideal root-raised-cosine response, from the
Blackman-windowed spectrum of the whole record. The worse of the two
neighbours counts, and a neighbour that holds another carrier is not a
leakage channel. A carrier with both neighbours occupied has no figure,
which leaves only the two outer carriers of the adjacent set.

The improvement of a carrier is its leakage without predistortion minus its
leakage with it, at equal output power. For the run without predistortion
the tables stay at unity and the analog drive into the amplifier is lowered
until the mean output power matches that of the predistorted run, by six
fixed-point steps on 100,000 samples. Because the linearized gain is 0.85 of
the uncorrected gain, the drive is about 1.6 dB below rated in that run.

Block k of a path is measured with the tables written after block k - 1.
The path has converged at the first block from which every later block has
an NMSE of -40 dB or less. The target is met when that block is below 20.
The final NMSE of a run is the mean in dB of its last five blocks.

Results
-------

The table below gives the figures of the release runs, recorded in
``runs/closed-loop-release``. EVM is the worst carrier of the
path and the improvement the smallest over the carriers that have a
leakage figure. Every figure meets its target.

=========  ====  ====  ==========  ==========  =========  =============  ===========
Set        Taps  Path  NMSE (dB)   Without     EVM (%)    Improvement    Converged
                                   (dB)                   (dB)           at block
=========  ====  ====  ==========  ==========  =========  =============  ===========
Spread     3     0     -48.4       -26.9       0.08       30.4           2
Spread     3     1     -48.3       -27.1       0.13       23.2           2
Spread     4     0     -48.4       -26.9       0.07       31.0           2
Spread     4     1     -48.0       -27.1       0.13       23.2           2
Adjacent   3     0     -61.8       -27.0       0.08       38.8           2
Adjacent   3     1     -64.9       -27.1       0.12       43.1           2
Adjacent   4     0     -61.9       -27.0       0.08       38.8           2
Adjacent   4     1     -65.1       -27.1       0.12       43.5           2
Clustered  3     0     -53.4       -26.9       0.09       34.4           2
Clustered  3     1     -53.5       -26.9       0.11       37.2           2
Clustered  4     0     -53.7       -26.9       0.09       34.5           2
Clustered  4     1     -53.3       -26.9       0.11       37.1           2
=========  ====  ====  ==========  ==========  =========  =============  ===========

The smallest improvement, 23.2 dB on path 1 of the spread set, is limited
by the leakage of peak cancellation itself, -66.5 dBc on the worst carrier
of that path against -63.4 dBc with predistortion. That floor depends on
the peaks in the 10 ms record and moved between -63 and -76 dBc from run to
run. Without predistortion
the worst carrier has an EVM of 1.8% to 3.6%. Three and four taps give the
same figures within 0.4 dB, because the memory of the frozen amplifier
spans two samples.

The runs of 500 blocks of adjacent carriers followed by spread carriers are
recorded in ``runs/dr3-adjacent-to-spread``.
