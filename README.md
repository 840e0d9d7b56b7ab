# flagtail-dpd

FPGA image of a two-path, sixteen-carrier TETRA base-station transmitter with
peak-cancellation crest-factor reduction and adaptive lookup-table
predistortion, on an LFE5U-85F, speed grade 7, CABGA554.

Work in progress.
