# Peak-cancellation testbench line coverage

Run with `make cfr-coverage`, which builds the unit testbench at 128 taps and four
generators with `verilator --coverage-line` and annotates the result.

```
peak cancellation testbench: 12 passed, 0 failed
Total coverage (973/978) 99.00%
```

The five lines counted as missed are listed below.

| Line                                   | Reason                                               |
|----------------------------------------|------------------------------------------------------|
| three lines of the `saturate` function | Verilator counts no hits inside the function, although 371 outputs saturate in the run and the planted fault "output saturates one step early" fails the testbench |
| `default` of the reciprocal ROM        | addresses 768 to 1023 cannot be formed               |

Toggle and branch coverage were not measured. The 1024-tap build was not run with
coverage.
