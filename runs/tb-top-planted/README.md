# tb-top-planted: reference faults against the design

`make tb-top-planted` runs two traffic cases against the design with a
fault planted in the reference, and each case must fail. It was run on the
sources of commit 58dd68f of the bench branch (main at a763950) and took
1 min 32 s with the build.

The faults and what the scoreboard reported are listed below.

| Plant | Case | Without the plant | With the plant |
|---|---|---|---|
| `model-word`: LSB of one expected I word flipped | top_carrier_traffic | 0 of 1,221,574 samples mismatched | 1 mismatched, at sample 1134123 (DAC -1,0 model -2,0) |
| `late-swap`: every table swap replayed a sample late | top_bank_swap_drift | 0 of 1,235,622 samples mismatched | 1 mismatched, at sample 1214248 (DAC -2504,3487 model -2710,3712) |

The second line shows that a swap one sample off its recorded count changes
exactly one output word, the one whose newest input enters at the swap, as
the predistorter specification states.

The framing, setup and FCS checkers were shown failing on bad input in
`runs/tb-bfm-checkers`, against C++ stand-ins of the FPGA rather than the
design.
