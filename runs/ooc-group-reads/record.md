# Group reads over the record path, out of context

`make ooc OOC_UNITS="register_file record_mux" OOC_SEEDS=1` with the flow's
mapping (`flow/map_area.ys`), on 2c67787 and on 2c67787 with slow-control
group reads answered through the record mux. Cells are LUT4 + 2 x CCU2C +
6 x TRELLIS_DPR16X4 from `stat.txt`, and the frequencies are nextpnr's after
routing (seed 1, target 96.2 MHz).

| Unit | Figure | 2c67787 | With the change |
|---|---|---|---|
| register_file | LUT4 / CCU2C / DPR16X4 | 1980 / 23 / 24 | 1325 / 23 / 24 |
| | cells | 2170 | 1515 |
| | TRELLIS_FF | 672 | 657 |
| | TRELLIS_COMB | 2184 | 1529 |
| | seed 1 | 111.79 MHz PASS | 108.91 MHz PASS |
| record_mux | LUT4 / CCU2C | 1463 / 14 | 1500 / 14 |
| | cells | 1491 | 1528 |
| | TRELLIS_FF | 88 | 88 |
| | TRELLIS_COMB | 1521 | 1558 |
| | seed 1 | 98.66 MHz PASS | 103.18 MHz PASS |

    Info: Max frequency for clock 'clk': 108.91 MHz (PASS at 96.20 MHz)
    Info: Max frequency for clock 'clk': 103.18 MHz (PASS at 96.20 MHz)

Together the two units lose 618 cells and 15 flip-flops. Seeds 2 to 4 were
not run. In the whole design (`make synth`, statistics of the synthesised
netlist, not packed) the change gives:

| Figure | 2c67787 | With the change |
|---|---|---|
| LUT4 | 53,770 | 53,135 |
| CCU2C | 2,345 | 2,345 |
| TRELLIS_DPR16X4 | 1,622 | 1,622 |
| TRELLIS_FF | 48,435 | 48,420 |
| DP16KD | 142 | 142 |

The packed whole design (`make pack-check`) was not run.

## Cause and fix

The register file selected each lane's 64-bit group from 1,024 input bits
under sixteen selects. A group read now asks the record mux, which has the
lane load its group into the register that slow-control records use and
takes it into its word register through the existing lane OR. The register
file keeps two half selects on that word. The mux gains three read phases,
a peek per lane and the gating of the held sources in the read phases.

## Checks run

`make lint`, `make unit-out` (every bench passes, `tb_register_file` reads
every lane's group through the mux), `make tmr-check` (triplication check
passed), `make -C tb/top smoke` (24 passed, 0 failed) and the top-level
cases `registers` (40 checks passed, replies equal to the model) and
`reset_domains` (123 passed). With the low half select wired to bits 63:32,
`tb_register_file` failed with 16 errors. `tb_record_mux` does not yet
request reads, so reads against record traffic and resets in the read
phases are not tested.
