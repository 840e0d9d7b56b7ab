# Peak-cancellation leakage and EVM (DR-1)

Run with `make cfr-leakage`. It drives the bit-exact model (`peak_cancellation_run`) with
8-carrier pi/4-DQPSK composites at -14 dBFS rms, 100 ms each (4,000,000 samples, 1800
symbols per carrier), three random seeds for each carrier set. The sets are those of the
system model's stand-in source. The composites are built in `scripts/cfr_leakage.py` in
floating point, exactly band-limited by the RRC (roll-off 0.35) and rounded to 18 bits.
They stand in for the baseband chain, which was not used.

| Set       | Carrier offsets (kHz)                                  |
|-----------|--------------------------------------------------------|
| spread    | -2450 to 2450 in steps of 700                          |
| adjacent  | -100 to 75 in steps of 25                              |
| clustered | 1475, 1600, 1700, 1850, 1975, 2100, 2250, 2400         |

Leakage is the cancellation signal (output minus input) through an RRC channel filter of
18 ksym/s and roll-off 0.35 centred 25 kHz either side of a carrier, over that carrier's
own power through the same filter, worst free side. A side that holds another carrier is
skipped, so in the adjacent set only the two outer carriers have a figure. EVM is the
cancellation power through the carrier's own filter over the carrier power. Both come
from one FFT of the whole cyclic record, which needs no window. The leakage follows the
definition of the figures specification applied to the cancellation signal alone. The
EVM is not the symbol-sampled one of that specification. For a noise-like error it reads
about 5% high, because the filtered carrier power averaged over time is 0.9125 of its
power at the symbol instants. The fixed limits are -59 dBc and 1.0% rms for
every carrier.

## Cause

The plan expected a long pulse concentrated on the carriers to keep the noise out of the
adjacent channels. At 40 MS/s even 1024 taps give a Blackman main lobe of about 117 kHz
each side, so the 25 kHz neighbours receive almost as much as the carrier channel. The
energy of a pulse with a unit centre tap grows with its length, so longer pulses leak
more at the same threshold. The plan's 1024 taps missed the limit on the spread set,
even with 16 generators:

```
spread/0    T  9.00 dB  L 1024 G 16 blackman peaks    199 dropped     3  PAPR  9.55-> 8.97 dB (1e-4  8.95-> 8.60)  leak  -48.41 dBc  EVM 0.554 %
adjacent/0  T  9.00 dB  L 1024 G 16 blackman peaks      4 dropped     0  PAPR  9.65-> 9.00 dB (1e-4  8.70-> 8.62)  leak  -64.92 dBc  EVM 0.152 %
clustered/0 T  9.00 dB  L 1024 G 16 blackman peaks     20 dropped     0  PAPR  9.98-> 9.01 dB (1e-4  8.84-> 8.76)  leak  -59.25 dBc  EVM 0.118 %
```

## Fix

The pulse was cut to 128 taps with a Blackman window, four generators and one stage, at a
threshold 9.0 dB above the nominal rms (code 73707). The table gives the worst case over
three seeds and all three sets for each setting of the sweep (`leakage_sweep.txt`),
Blackman and four generators unless stated. "Beyond 3 MHz" is the cancellation power
more than 3 MHz from the centre against the composite power.

| Threshold | Taps | Worst leakage | Worst EVM | Peak after | Beyond 3 MHz | Dropped |
|-----------|------|---------------|-----------|------------|--------------|---------|
| 8.75 dB   | 64   | -58.2 dBc     | 0.168%    | 9.40 dB    | -68.4 dBc    | 0       |
| 8.75 dB   | 128  | -57.6 dBc     | 0.171%    | 9.01 dB    | -84.2 dBc    | 0       |
| 8.75 dB   | 256  | -54.7 dBc     | 0.254%    | 8.88 dB    | -110.8 dBc   | 126     |
| 9.0 dB    | 64   | -64.3 dBc     | 0.075%    | 9.42 dB    | -74.5 dBc    | 0       |
| 9.0 dB    | 128  | -62.1 dBc     | 0.078%    | 9.11 dB    | -90.2 dBc    | 0       |
| 9.0 dB    | 256  | -60.8 dBc     | 0.113%    | 9.10 dB    | -115.2 dBc   | 55      |
| 9.25 dB   | 128  | -66.3 dBc     | 0.048%    | 9.26 dB    | -97.9 dBc    | 0       |
| 9.0 dB, Hann | 128 | -61.5 dBc   | 0.084%    | 9.02 dB    | -93.2 dBc    | 0       |
| 9.0 dB, 2 generators | 128 | -62.1 dBc | 0.078% | 9.68 dB   | -93.6 dBc    | 110     |

64 taps leave the broad peaks of the adjacent set 0.4 dB over the threshold and put
16 dB more power beyond 3 MHz. 256 taps run out of generators on the spread set. Two
generators drop 110 peaks at 128 taps, three and four drop none (three checked on the
operating point only).

## Result at the operating point

```
spread/0    T  9.00 dB  L  128 G  4 blackman peaks    199 dropped     0  PAPR  9.55-> 9.01 dB (1e-4  8.95-> 8.85)  leak  -64.10 dBc  EVM 0.076 %
spread/1    T  9.00 dB  L  128 G  4 blackman peaks    116 dropped     0  PAPR  9.57-> 9.01 dB (1e-4  8.82-> 8.77)  leak  -65.41 dBc  EVM 0.064 %
spread/2    T  9.00 dB  L  128 G  4 blackman peaks     59 dropped     0  PAPR  9.70-> 9.01 dB (1e-4  8.68-> 8.66)  leak  -66.42 dBc  EVM 0.058 %
adjacent/0  T  9.00 dB  L  128 G  4 blackman peaks      4 dropped     0  PAPR  9.65-> 9.11 dB (1e-4  8.70-> 8.68)  leak  -68.42 dBc  EVM 0.040 %
adjacent/1  T  9.00 dB  L  128 G  4 blackman peaks      3 dropped     0  PAPR  9.22-> 9.00 dB (1e-4  8.77-> 8.76)  leak  -77.26 dBc  EVM 0.015 %
adjacent/2  T  9.00 dB  L  128 G  4 blackman peaks      7 dropped     0  PAPR  9.60-> 9.07 dB (1e-4  8.96-> 8.92)  leak  -67.07 dBc  EVM 0.047 %
clustered/0 T  9.00 dB  L  128 G  4 blackman peaks     20 dropped     0  PAPR  9.98-> 9.01 dB (1e-4  8.84-> 8.77)  leak  -62.12 dBc  EVM 0.078 %
clustered/1 T  9.00 dB  L  128 G  4 blackman peaks     17 dropped     0  PAPR  9.94-> 9.00 dB (1e-4  8.82-> 8.78)  leak  -65.36 dBc  EVM 0.054 %
clustered/2 T  9.00 dB  L  128 G  4 blackman peaks     42 dropped     0  PAPR  9.85-> 9.01 dB (1e-4  8.96-> 8.87)  leak  -62.20 dBc  EVM 0.078 %
leakage checks: 27 passed, 0 failed
```

| Figure                          | 1024 taps, 16 generators | 128 taps, 4 generators | Limit   |
|---------------------------------|--------------------------|------------------------|---------|
| Worst carrier leakage           | -48.4 dBc                | -62.1 dBc              | -59 dBc |
| Worst carrier EVM               | 0.55%                    | 0.078%                 | 1.0%    |
| Peak-to-average ratio, input    | 9.55 to 9.98 dB          | 9.22 to 9.98 dB        |         |
| Peak-to-average ratio, output   | 8.97 to 9.01 dB          | 9.00 to 9.11 dB        |         |

Per-carrier figures are in `build/cfr/leakage.txt`. The carriers of the spread set lie
within 0.5 dB of each other. In the clustered set they span 4.2 dB, the inner carriers
being the worst. The clustered set
has only 17 to 42 peaks per 100 ms and the adjacent set 3 to 7, so their figures rest on
few events and move by 3 dB or more between seeds.

## Not checked

The reduction is small (about 0.9 dB at the peak, under 0.1 dB at 1e-4) because the
leakage limit fixes the threshold. At 8.75 dB no pulse length up to 256 taps meets
-59 dBc on every set. One stage leaves the broad peaks of the adjacent set up to 0.11 dB
over the threshold. Leakage at 50 kHz and beyond, wideband noise against an emission
mask, unequal carrier levels and the real baseband chain were not run. The short CI form
(`make cfr-leakage-check`, one 50 ms record per set) was seen to fail at an 8.0 dB
threshold (`MISS leakage -47.34 dBc above -59.0 dBc`, 3 failed, exit 1).
