# Shared queues and level-2 words in block RAM

The trigger record queue, the register file's reply queue and the monitors'
level-2 words move from distributed RAM into DP16KD in the 1024 x 18 mode
(`ebr_simple`), on d7628f8. A TRELLIS_DPR16X4 packs as six logic cells, and
66 of the 208 DP16KD were free.

## Per unit

`make breakdown`, each unit with its submodules, from `build/breakdown/stat.txt`.
Cells are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Unit | Figure | d7628f8 | With the change |
|---|---|---|---|
| trigger_decoder | LUT4 / CCU2C / DPR16X4 | 722 / 90 / 31 | 716 / 90 / 0 |
| | TRELLIS_FF | 976 | 976 |
| | DP16KD | 0 | 7 |
| | cells | 1088 | 896 |
| register_file | LUT4 / CCU2C / DPR16X4 | 1321 / 23 / 24 | 1320 / 23 / 0 |
| | TRELLIS_FF | 657 | 660 |
| | DP16KD | 0 | 6 |
| | cells | 1511 | 1366 |
| monitors | LUT4 / CCU2C / DPR16X4 | 1216 / 84 / 16 | 1233 / 84 / 0 |
| | TRELLIS_FF | 830 | 915 |
| | DP16KD | 2 | 6 |
| | cells | 1480 | 1401 |

Out of context, `make ooc OOC_UNITS="trigger_decoder register_file monitors"
OOC_SEEDS=1` (every clock of a unit at the unit's target) and, for the
trigger decoder with each clock at its own target, `make -C tb/unit/trigger
ooc`. Frequencies are nextpnr's after routing, seed 1 unless named.

| Unit | Figure | d7628f8 | With the change |
|---|---|---|---|
| trigger_decoder, own clocks | TRELLIS_COMB | 1137 | 940 |
| | `clk_core` (96.2 MHz) | 125.66 MHz PASS | 110.64 MHz PASS |
| | `clk_trigger` (53.5 MHz) | 82.99 MHz PASS | 79.05 MHz PASS |
| trigger_decoder, flow | TRELLIS_COMB | 1120 | 935 |
| | `clk_core`, `clk_trigger` (53.5 MHz) | 115.35, 68.99 MHz PASS | 107.76, 69.81 MHz PASS |
| register_file | TRELLIS_COMB | 1529 | 1399 |
| | TRELLIS_FF | 657 | 660 |
| | `clk` (96.2 MHz) | 108.91 MHz PASS | 116.62 MHz PASS |
| monitors | TRELLIS_COMB | 1543 | 1482 |
| | TRELLIS_FF | 830 | 915 |
| | `clk` (96.2 MHz) | 100.72 MHz PASS | 101.37 MHz PASS |
| | seeds 2, 3 | 100.07 MHz PASS, 95.78 MHz FAIL | 109.42, 106.25 MHz PASS |

The whole design, `make synth pack-check`:

| Figure | d7628f8 | With the change |
|---|---|---|
| logic LUTs | 53,266 | 53,341 |
| RAM LUTs, RAMW LUTs | 6,488, 3,244 | 6,208, 3,104 |
| TRELLIS_COMB | 69,644 | 69,299 |
| TRELLIS_FF | 48,676 | 48,764 |
| TRELLIS_RAMW | 1,622 | 1,552 |
| DP16KD | 142 | 159 |

The design loses 345 logic cells (0.4 % of the device), against a fill
target of 62,730, and takes 17 of the 66 free block RAMs.

    Info: 	              DP16KD:     159/    208    76%
    Info: 	          TRELLIS_FF:   48764/  83640    58%
    Info: 	        TRELLIS_COMB:   69299/  83640    82%

## Cause and fix

Each memory is read synchronously now, so its read is issued one cycle (the
queues) or two cycles (the level-2 words) ahead of the distributed RAM read
it replaces.

* Trigger queue. Port B reads on every core edge at the slot of the next read
  pointer. The first version converted the gray pointer to binary in that
  path and reached only 92.44 MHz on `clk_core` in the flow run, below the
core target of 96.2 MHz. The slot is
  now the gray code with bit 3 XOR bit 4, one LUT. A read of the slot being
  written happens while the queue is empty and is never loaded (trigger
  chapter, Record queue).
* Reply queue. Reading at the next read index gives the head in the cycle it
  becomes the head, except for a reply written in that same edge. Leaving
  the data a cycle late made `tb_command_receiver` fail with 293 errors,
  because a consumer may take the reply in its first cycle of `reply_valid`.
  The read is now skipped in that edge, and a fresh flag in the copies (201
  bits a copy) holds `reply_valid` low for one cycle.
* Level-2 words. The DP16KD output comes 5.05 ns after the clock, and with it
  straight into the level-2 stage the unit reached 87.05 MHz on seed 1. With the read
  two cycles ahead and the word registered, the longest path became the
  global pulse index decode and its three sums (92.79, 89.12 and 93.23 MHz on
  seeds 1 to 3). Decoding the index ahead of the visit register from the
  combinational selects gave 80.81 MHz on seed 1. With the visit selects registered
  from the next position the unit passes on seeds 1 to 3.

The 512 x 36 mode of the statistics RAM would halve the block RAMs. It is not
used because nextpnr lowers PDPW16KD with DO[17:0] on DOB and DO[35:18] on
DOA, while the project's model and `monitors_ram` read bits 17:0 on DOA.

## Output stream

The top-level benches of d7628f8 and of the change were run on the same case
files with `--save`. The link words of `smoke` and `return_counters` are
identical. In `trigger_readout` 10 of 9,480 words differ and in
`stats_errors` 84 of 23,669, all of them reply records that leave one word
later, after a reply went into an empty queue. The sequence of non-idle words
is identical in both. The trigger unit bench gives the same record log, core
cycle for core cycle, as d7628f8 on seeds 1 to 3.

## Checks run

`make lint`, `make unit-trigger`, `make unit-out`, `make unit-monitors`,
`make -C tb/unit/trigger planted` (eight faults caught), `make -C tb/unit/out
planted` (31 caught), `make -C tb/top smoke` (25 passed, 0 failed, with
`trigger_readout`, `stats_errors`, `return_counters` and `smoke`),
`make floorplan-check` (159 block RAMs placed, the three broken floorplans
rejected), `make tmr-check` (passed, `core.registers` 603 flip-flops) and
`make fourstate` (4 passed, 159 block RAMs cleared, the planted X found).
Not run: place and route of the whole design, the post-route crossing and
hold checks, the gate-level smoke, the long top-level cases and `make test`
as a whole.
