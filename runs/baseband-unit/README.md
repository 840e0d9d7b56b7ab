# baseband-unit: RTL of one path against the model

`make baseband-unit` builds `tests/unit/baseband` with Verilator and runs one
path and the timebase against `flagtail::Baseband` bit for bit, about 20 s
including the build. Eight carriers play at -2.4 to +2.45 MHz with gains from
0x2000 to 0xFFFF and 5 % of symbols missing. After 1.6 slots carrier 1 moves
from -1 MHz to +1 MHz and carrier 5 is disabled. After another 1.6 slots the
path is reset in mid-traffic and runs 1.6 slots more.

```
ok   eight carriers with gaps and a move 1813333 samples, 1245684 nonzero, 0 mismatches, 0 taken and 0 timebase mismatches
ok   after a reset in mid-traffic       912840 samples, 345203 nonzero, 0 mismatches, 0 taken and 0 timebase mismatches
baseband_unit: 2 passed, 0 failed
```

The first build of the bench read the 18-bit outputs without sign extension
and failed on every negative sample. With that fixed the RTL matched at once.
To see the bench fail on a real fault, the `+ 1` of the half-band pre-sum
rounding was removed in a copy of the RTL:

```
mismatch at cycle 3626698: rtl -1470 -7048, model -1469 -7048
FAIL after a reset in mid-traffic       912840 samples, 345201 nonzero, 178120 mismatches, 0 taken and 0 timebase mismatches
baseband_unit: 0 passed, 2 failed
```

| Version                      | Mismatching samples |
|------------------------------|---------------------|
| pre-sum rounding removed     | 178120 of 912840 (second part) |
| RTL as committed             | 0 of 2726173        |

Not covered: saturation (none occurs at these gains), a `symbol_valid`
arriving late, and a pending change that is raised within a few cycles of a
slot boundary.
