# Reference drop during a table write in CI

`top_reference_drop_write` (DR-5) was registered outside `make tb-top`
under a known miss: `reset_sample` released about 6 us after a 5 us
reference drop and asserted again when the window holding the drop
reported the fault. The clock monitor has since held the reference fault
until a whole 100 us window is clean, and `runs/release-checks` and
`runs/release-2.0` record the case passing with 43 checks. The miss no
longer held, so the case was kept out of every landing for no reason.

The case is now registered for CI, the known miss is gone from the test
plan, and DR-5 names the CI run. The other cases kept out of `make tb-top`
were read for the same fault: `top_rates` and `top_adaptation_release` are
full-length runs, `top_adaptation_loop` runs in `make tb-loop`,
`top_adaptation_wrap` in `make tb-loop-wrap`, and the four loop fault cases
in `make tb-loop-faults` (CI, one case) and `make tb-loop-faults-release`.
Each is out for its run time, not for a miss.

Run on main at 04e69a8 with the flag changed, on this machine with one
other Yosys job running:

| run                                   | result                     | wall time |
|---------------------------------------|----------------------------|-----------|
| `tb_top top_reference_drop_write`     | pass, 43 checks, 0 failed  | 37.5 s    |
| `make -j4 tb-top` (three shards)      | 41 passed, 0 failed        | 2 min 1 s |
