# baseband-dr2: one-carrier leakage and EVM of the shaping filter

An RRC pulse cut to 8 symbols leaks too much into the adjacent channel for
the predistorter to reach its leakage target (design review DR-2). The
shaping filter was therefore designed for a leakage of -65 dBc or better for
one carrier alone, 10 dB under the target, with the CIC droop folded into
the coefficients.

A Kaiser window alone lowered the leakage well enough but raised the EVM,
because the windowed pulse and the ideal receive RRC are no longer a Nyquist
pair. The coefficients now add the smallest window-weighted correction that
zeroes the intersymbol interference for six symbols either side. The
floating-point comparison below comes from
`python3 rtl/baseband/baseband_coefficients.py --report`.

```
8 symbols, rectangular, no droop correction      leakage  -52.1 dBc  EVM 0.932 %
16 symbols, Kaiser 5, no droop correction        leakage  -80.6 dBc  EVM 1.287 %
16 symbols, Kaiser 5                             leakage  -80.4 dBc  EVM 0.771 %
16 symbols, Kaiser 5, zero-forced +-6 (used)     leakage  -80.4 dBc  EVM 0.035 %
```

The bit-exact figures come from `model/tests/test_baseband.cpp`
(`make refmodel-test`, about 27 s). One carrier at 1.0125 MHz with 2300
random symbols, no amplifier:

```
ok   timebase rates and first-cycle values        9000 ticks, 100000 shape strobes, 36 boundaries in 0.5 s
ok   one carrier at unity gain                    -23.03 dBFS rms, limit -23.03 +- 0.15
ok   DR-2 one-carrier adjacent leakage            -79.1 dBc (RRC filter), -87.1 dBc (flat 18 kHz), limit -65
ok   half-band image rejection                    -82.6 dBc at the 10 and 20 MS/s images, limit -80
ok   DR-2 one-carrier EVM                         0.066 % rms at stated centre (best offset +0.00 samples), limit 0.2 %
ok   eight carriers at unity gain                 -14.00 dBFS rms, 0 saturations, limit -14 +- 0.3
ok   latency equal on all eight carriers          outputs identical bit for bit
ok   latency from tick to first output            first nonzero output 1186 cycles after the tick, structural latency 438
ok   missing symbols play zero, phase held        0.064 % rms with 5 missing symbols
ok   carrier change leaves no splatter            -79.7 dBc worst around both frequencies, limit -60
ok   carrier change silent until the new slot     output exactly zero from the switch
ok   splatter check fails an undrained change     6.1 dBc with an undrained change (must exceed -60)
test_baseband: passed
```

The table sets the 8-symbol pulse of the plan against the pulse in use.

| Pulse                                   | Leakage, RRC filter | EVM     | Source            |
|-----------------------------------------|---------------------|---------|-------------------|
| 8 symbols, rectangular, no droop fix    | -52.1 dBc           | 0.93 %  | float analysis    |
| 16 symbols, Kaiser 5, zero-forced, float| -80.4 dBc           | 0.035 % | float analysis    |
| same, bit-exact model at 40 MS/s        | -79.1 dBc           | 0.066 % | test_baseband     |

Not checked here: leakage with an amplifier, carriers other than the ones
named, and the NCO spur level without dither (the dither is always on). The
EVM limit of 0.2 % and the image limit of -80 dBc are this unit's own. The
latency check only bounds the first nonzero output (1186 cycles) from below
by the structural 438 cycles, because the first CIC terms round to zero.
