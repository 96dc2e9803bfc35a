# Out-of-context unit runs, commit 5553935

Commit 5553935 was not kept in the project history. Its RTL and flow were committed as part of d56d40f. These unit runs were not repeated on d56d40f.

`make ooc` on commit 5553935 (the RTL has not changed since): yosys
`read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer
static --seed 1` with one target for every clock of the unit. Fourteen units
ran side by side in 1 min 59 s. The table is written by `scripts/report.py`;
the result column is nextpnr's figure after routing. The output FIFO ran at
96.2 MHz on both sides, and its read side also passes its own 133.6 MHz.

| Unit | LUTs | FF | DP16KD | Result |
|---|---|---|---|---|
| align_engine | 888 | 420 | 0 | clk 110.30 PASS |
| block_builder | 1836 | 1066 | 0 | clk 110.28 PASS |
| elink_decoder | 673 | 535 | 0 | clk 115.82 PASS |
| lane_align | 490 | 504 | 0 | clk 142.86 PASS |
| lane_capture | 22 | 32 | 0 | clk 320.31 PASS |
| lane_slice | 3942 | 2961 | 8 | clk_capture 227.43 PASS; clk_core 93.41 FAIL |
| merge | 1828 | 2587 | 0 | clk 128.06 PASS |
| output_fifo | 279 | 517 | 8 | wr_clk 151.24 PASS; rd_clk 152.67 PASS |
| record_mux | 623 | 9 | 0 | clk 254.45 PASS |
| register_file | 1860 | 501 | 0 | clk 148.54 PASS |
| return_receiver | 345 | 354 | 0 | clk 154.80 PASS |
| rs_decoder | 688 | 274 | 0 | clk 142.05 PASS |
| transmitter | 2435 | 1356 | 0 | clk 144.53 PASS |
| trigger_decoder | 626 | 677 | 0 | clk_core 141.50 PASS; clk_trigger 84.13 PASS |

## Before and after

| Unit | Target MHz | Commit 77c06f2 | Commit 5553935 |
|---|---|---|---|
| lane_slice (core clock) | 96.2 | 89.35 FAIL | 93.41 FAIL |
| block_builder | 96.2 | 89.90 FAIL | 110.28 PASS |
| transmitter | 133.6 | 111.43 FAIL | 144.53 PASS |
| align_engine | 96.2 | 106.24 | 110.30 |
| merge | 96.2 | 107.92 | 128.06 |

Thirteen of the fourteen units meet their targets. The lane slice misses
96.2 MHz on the path from the builder's context memory through the SECDED
decoder into the flush compare, and passes the real 72.144 MHz. The builder
gained from computing its next state once; the transmitter from its
two-stage 8b/10b encoder.
