# alpheratz-fla

Radiation-tolerant 16-lane front-end link aggregator for the LFE5U-85F (speed
grade 7, CABGA554). Sixteen 480.96 Mb/s LVDS lanes of RS-protected 120-bit
frames carrying 8b/10b elinks are built into SECDED-protected 1 KB blocks and
merged onto a 16-pair source-synchronous output link, with all control state
triplicated.

The design is specified in `doc/specification.rst`, the view from the pins
and registers in `doc/interface.rst`, and the review findings with their
covering tests in `doc/design_review.rst`.

## Testing

```
make test
```

runs what CI runs (`.ci/run` calls it). Its groups run side by side, each
with its own log under `build/groups/`: lint of all RTL in Verilator, Icarus
and yosys-slang, the reference model's unit tests, every unit testbench, the
pin-plan check and its bad cases, the post-route, region and flash-image
checks on hand-made inputs, the netlist chain (synthesis of the whole design,
the triplication netlist check and its negative cases, a nextpnr pack for
LFE5U-85F CABGA554, the block RAM and copy-region floorplan check and three
broken floorplans), the top-level Verilator smoke runs against the reference
model (four lanes, all sixteen lanes, frame errors with a pause and
buffer-word flips, resets of every domain, control-copy flips, the flash
access through the registers, the statistics, trigger and return-link
counters, and eleven planted faults), the four-state start-up run, and the
planted-fault table (`tests/cases/mutants.tsv`).

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi protocol models (needs Debian's `rumur`) |
| `make ooc` | every unit out of context at its target, side by side (`OOC_UNITS`, `OOC_SEEDS` to choose) |
| `make breakdown` | synthesis with every module kept, for the utilisation per unit |
| `make pnr SEED=n`, `make seeds` | timing-driven place and route of the full design with the block RAM floorplan (`constraints/floorplan.py`) and the static placer (`PLACER=heap` for HeAP); a run that routes but misses a clock still leaves its configuration; `REGIONS_ON=1` adds the copy regions |
| `make region-check SEED=n` | counts each triplicated group's copies per region on a routed seed |
| `make flash-image` | packs the operating and golden images of a routed seed into one flash image with its jump record |
| `make pack SEED=n` | packs that configuration with ecppack, then fails if any clock misses its constraint (`make timing` checks alone) |
| `make post-route` | clock-crossing and hold checks on a routed seed |
| `make -C tb/top long` | every top-level case, the finding and reset cases included |
| `make -C tb/top rates` | the full-length rate runs (about 45 minutes on three cores) |
| `make gate-smoke`, `make coverage` | the smoke case on the synthesised netlist, line coverage over the long set |
| `make full` | everything above and the run records under `runs/latest` |

`build/` may be a link to a cache folder. Stages are redone when the content
of their inputs changes (`scripts/stage.py`), not their dates.

## Layout

`rtl/` (SystemVerilog; `rtl/ecp5/` is the clock and I/O layer), `sim/ecp5/`
(project-written primitive models for simulation), `model/` (C++ reference
model and its tests), `tb/` (unit benches, the top-level bench, four-state,
gate-level and coverage flows), `constraints/` (LPF and crossing bounds),
`flow/`, `formal/` (Murphi), `scripts/`, `tests/cases/`, `doc/`, `runs/`.

## Status

Figures name the run that made them; `runs/` holds the records. The RTL of
this revision is that of commit dd8fb8e; the commits after it touch tests,
documents, scripts and the flow's default placer. Synthesis, packing, out-of-context timing and the
place and route of the f35903b netlist are in `runs/full-dd8fb8e`, the rate
runs of 806d9d6 in `runs/rates-806d9d6`. The post-route checks and packing
last ran on a9259b2 (`runs/full-a9259b2`), because no later seed has routed.
Older records name commits 33ff95b, 5553935, 6907735 and 1c68296, which are
revisions that were not kept in the project history; their RTL and flow are
in d56d40f.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, review table | written | `doc/`; 44 review rows, each with its covering test or marked open; rows 37 to 43 belong to two reviewed proposals not yet built |
| Reference model | met | 416 unit checks pass, frame statistics included (`make model-test`, CI) |
| Protocol models | met | both Murphi models pass in 3 min 58 s (`runs/formal`); each of the eight counterexamples is also a bench case against the RTL that fails with its rejected rule planted (`doc/verification.rst`) |
| Lint in Verilator, Icarus, yosys-slang | met | clean on the whole design (CI) |
| Unit benches against the model or their own references | met | coding, RS, lane, builder, merge, output side, flash master, monitors, trigger, with copy-flip runs (CI) and planted-fault runs (outside CI); the lane bench's full list outside CI has one miss, known issue 4, and one output-side plant is not caught, known issue 21 |
| Top-level bench against the model, in CI | met | 25 runs, each also checking the frame spacing at every elink decoder: `smoke` and its copy-flip of the lane record flags, `smoke_sixteen`, `smoke_errors` (random bit errors and codewords beyond correction, a 40 us pause, buffer-word flips with the stream unchanged and the upset counters as predicted), `reset_smoke`, control-copy flips, `flash_access`, `flash_golden_refused`, `flash_reset`, `stats_errors`, `trigger_readout`, `return_counters`, eleven planted cases caught |
| Finding and reset cases at top level | met | the long set, 42 runs, passes on bf89eae (the RTL of dd8fb8e; bench before the record-time fix of 94db97f), the block-end cases of review row 1, `flush_write_open`, `reset_capture_age` and the lane record flags' copy flip included (`make -C tb/top long`) |
| Rate runs at full length | met on 806d9d6 | full occupancy in mixed modes 5.127 Gb/s in, 526.0 MB/s of blocks out, 4.85 % output headroom, 0.22 merge idle cycles per block; 40-byte chunks at 100 kHz on 64 and on 36 elinks; 50 us pauses under both loads with slow control on every lane; clock loss with non-default modes and flush time, whose one failed event-order check came from the bench's record time stamps and passes with the bench fix of 94db97f on 806d9d6 and on the RTL of dd8fb8e, known issue 22 (`runs/rates-806d9d6`); the other five not rerun on dd8fb8e |
| Statistics RAM and monitors, scrubbers, flash, trigger and return-link registers | built | register map in the specification; unit and top-level cases above; voter-disagreement inputs of most groups not connected, known issue 7 |
| Pin plan and floorplan | met | 47 ports, LPF checked against iodb.json, 18 bad LPFs rejected; block RAM and copy-region floorplan checked inside nextpnr on the synthesised netlist, three broken floorplans rejected (CI) |
| Copies in separate regions | placed, **not routed** | with the 51 regions the static placer placed the f35903b netlist and the region check passes on it (225 groups); on the free placement it fails (19,639 copy cells outside); the regions placement has 82 % more wire and was not routed, known issue 3 (`runs/full-dd8fb8e`) |
| Triplication kept through synthesis | met | check passes on the full netlist, memory copies, lane record flags and start values included (CI) |
| Four-state start-up run | met | no watched signal unknown after release; a planted X is caught (CI) |
| Planted faults | met | 4 rows drawn before any run, each caught (CI) |
| CI on a clean clone | met | 16 groups passed, 0 failed, with an empty HOME, in 12 min 15 s on commit ef7935e (14 min 39 s on 94db97f and 17 min 28 s on bf89eae beside up to twenty other jobs) |
| Fill: 75 % of logic cells, 65 % of flip-flops | **not met** for logic | 69,644 logic cells of 83,640 (83.3 %), 48,676 flip-flops (58.2 %), 142 DP16KD; 53,266 LUT4, 2,345 CCU2C and 1,622 DPR16X4 from synthesis (dd8fb8e, `runs/full-dd8fb8e`), down from 77,679 cells on 99b59a4; known issue 1 |
| Full place and route, every clock, hold | **not met**, does not route | f35903b with timing-driven placement: four HeAP seeds placed, router2 overuse stalled at 8,895 to 10,562 wires after 75 to 98 iterations when stopped; after placement core 44.2 to 46.9 MHz against 72.14, output 66.4 to 73.3 against 100.2; two static-placer seeds stalled lower, at 3,901 and 3,936 wires after 296 and 242 iterations, so the flow now places with the static placer; the last routed design is b0b283a (`runs/full-b0b283a`), known issue 2 |
| Clock-crossing bounds and hold in routed delays | met on seed 1 of a9259b2 | 904 crossings each inside its bound, no hold fault (`make post-route SEED=1`); not rerun since, no routed seed |
| Out-of-context timing | **not met** for one unit | seed 1 of dd8fb8e with the flow's mapping: every unit meets its target (lane slice core 103.3, transmitter 151.5, return receiver 151.1, output FIFO read 140.9, record mux 103.2, register file 108.9) except the block builder, 95.8 on seed 1 and 91.2 to 93.9 on seeds 2 to 4 against 96.2 (`runs/full-dd8fb8e/units.md`), known issue 17 |
| Line coverage 90 % | met | 94.1 % of 2,414 lines in 44 files over the long set's coverage list on bf89eae (the RTL of dd8fb8e, `make coverage`), known issue 10 |
| Gate-level smoke | met | the smoke case passes 66 checks on the dd8fb8e netlist, its 23,669 link words equal to the RTL run (`make gate-smoke`) |
| Busy output | not built | held low; it follows after release |

## Known issues

Each item is also in the review table or the unit documents where it
belongs.

1. The fill target is not met for logic. With every unit of the
   requirements in, the design packs to 69,644 logic cells (83.3 %) against
   62,730 (75 %), while the flip-flops (48,676, 58.2 %) are inside their 65 %
   (dd8fb8e, `runs/full-dd8fb8e`). This is the best of three reworks of the
   lane slice and the shared units (b0b283a at 88.1 %, 99b59a4 at 92.9 % with
   every unit in, dd8fb8e). The lane slice is still the limit, at about 3,140
   LUTs out of context against about 2,800 budgeted; the aligner,
   builder and elink decoder rows of `units.md` are over their budgets, and
   a TRELLIS_DPR16X4 packs into six logic cells. Two reviewed proposals, the
   lane tracking in the alignment engine and the bit slip in the capture
   (lane chapter, review rows 37 to 43), are worth about 1,330 and 1,540
   cells and are not built; with both the design would still be about 4,000
   cells over. Neither wide-LUT mapping (−596 cells) nor yosys's default
   abc9 script (+1,407) changes this.
2. The design does not route. On the f35903b netlist (83.9 %) the four
   timing-driven HeAP seeds placed in 7 to 8.5 minutes, but router2's
   overuse stalled at about 9,000 wires after 50 iterations (8,895 to 10,562
   when stopped at iterations 75 to 98). The static placer, with 8 % less
   wire, left 3,901 and 3,936 wires overused on seeds 3 and 4 after 296 and
   242 iterations, falling by a few wires an iteration, so it is now the
   flow's default; no seed was routed to the end. The placement estimates
   give core 44.2 to 46.9 MHz against 72.14 and output 66.4 to 73.3 against
   100.2, while every unit but the builder meets its target alone, so the
   worst paths run between units across the die; they cannot be read until
   a seed routes. The last routed design is b0b283a.
3. The copies are placed in separate regions only with `REGIONS_ON=1`. With
   the copies bound the static placer places and the region check passes,
   but the wirelength is 82 % above the free placement and the run was not
   routed. HeAP aborts 30 s into placement with the copies bound
   (`std::out_of_range` in nextpnr 0.11). The step named in
   `runs/regions-eb885d3`, smaller regions per group where the free
   placement puts each group, is not done.
4. Drift tracking (review rows 4, 18 and 26) is checked only in simulation.
   In the lane bench's full list (outside CI) `drift_bounded_early` fails 3
   of 24 seeds with one uncorrectable frame each. A trace of seed 4305 shows
   the cause: on the first approach to an edge after a lock the lane has no
   trend, bad headers and corrections outside d[82:43] give no direction, and
   the four wrong bits inside it each differ from both neighbours, so none
   votes; the first votes come one frame too late (`doc/spec/lane.rst`,
   Verification).
5. The shared alignment engine scans lanes one after another. A lane
   realigning alone meets 1,000 frames, but all sixteen after start-up need
   about 6,400 frames (1.6 ms); the board bound of 10 ms is met. A lane's
   worst case is 779 frames by the lane chapter's budget, which counted a
   chance header match as one frame until review row 40 (765).
6. Every unit with more than a few bits of state computes its next state
   once from the voted state (review rows 22 and 25). An upset in that shared
   logic is a transient, outside the protected state. Some single stage
   registers reach every copy: in the builder the stage-2 context register
   (cursor, sequence number, used count and age), the plan and the queued
   bundle's slot, close, valid and cursor bits (review row 35, an injection
   showed a wrong word written); in the register file the read selects and
   the held command fields, which are reply data (row 32); in each lane the
   record data registers (counts, locked data, overflow numbers), which
   change a record's contents but not which records are sent. No bench
   injects upsets into the distributed-RAM copies of the builder and decoder
   or into the FIFO scrubbers' copies.
7. Upset counters: the statistics RAM, the lane buffers and builder context,
   both FIFO scrubbers and the monitors' own copies are counted, and the fault
   runs predict them. The voter-disagreement inputs of every other group are
   tied to zero: counting a disagreement needs a compare of the three copies
   of every bit, about one LUT per protected bit, which the fill does not
   allow. FIFO words found uncorrectable and the flash master's copies have
   no counter.
8. Scrubbers: the lane-buffer upset at the moment of a rewrite (review row 7)
   and the 10 ms visit assertion for the lane buffers (row 12) are open. A
   FIFO scrub pass stretches past 10 ms if the writer leaves no free cycle
   for 0.62 ms or two core resets come less than 5 ms apart.
9. Assumed device figures: DELAYF 25 ps per tap and its MOVE/DIRECTION
   sense, PLL lock time, LVDS input termination, the IDDRX2F latency that
   the re-centre splice relies on, the DP16KD pin use in the 2048 x 9 and
   512 x 36 modes and its synchronous output reset acting whatever the clock
   enable (both taken from yosys's ECP5 memory library; the merge's OR of
   four lanes relies on the reset), the flip-flop REGSET value applied at
   configuration with GSR disabled (the start values of `tmr_register`), the
   ECP5 dual-boot sequence and jump record that the flash image follows, the
   flash part and its SPI timing. None is checked on hardware. The flash map
   puts the operating image at 0 and the golden image at 0x800000, because
   the ECP5 configuration logic always loads from address 0 and falls back
   to the image that the jump record at 0xFFFF00 names (`doc/spec/flash.rst`).
10. Line coverage (94.1 % on bf89eae) leaves out most of the flash master,
    whose cases are not in the coverage list, lines of the lane capture's
    re-centre splice and of the return receiver, and 15 of 121 lines of
    `block_step` (`build/verif/coverage/report.txt` of a `make coverage`
    run).
11. `make model` needs Debian's `rumur`, which CI does not install; the
    models run outside CI by design. They do not cover the FIFO scrubbers.
12. The planted-fault runs of the unit benches (`make -C tb/unit/<bench>
    planted`, merge `faults.py`) are outside CI; CI runs the planted table
    and the top-level planted cases only. The eight protocol counterexample
    cases run in CI, their plants outside it.
13. The transmitter's table encoder (`encode_8b10b_table`) repeats the code
    tables of `encode_8b10b`; an exhaustive bench keeps the two equal.
    `tb_transmitter` applies no reset; the cycle-by-cycle comparison of the
    shared encoders against the old transmitter, with resets, was run outside
    the repository.
14. The elink decoder's history queue relies on every delivered frame time
    reaching cycle 15. The top-level bench checks this at the decoder's
    inputs in every case (delivered frames 18 cycles apart, none cut short),
    except in the gate-level run, whose netlist keeps no decoder inputs. The
    decoder reads characters 0 to 2 from the RS decoder's held output, which
    only the top-level bench exercises.
15. The post-route crossing and hold checks have run on seed 1 of a9259b2
    only. The IOLOGIC delay and reset inputs driven from fabric registers are
    not checked by them.
16. A flush time write reaches each elink slot at its next tick.
    `flush_write_open` (long set) writes the floor and back while blocks are
    open and every block equals the model, but both writes land where no
    block is as old as the new limit, and a write among the slots' ticks
    could reach slot 0 a frame later than slots 1 to 3, which the model, with
    one limit per lane, cannot follow.
17. Out of context on dd8fb8e (flow mapping) the block builder reaches 95.8
    MHz on seed 1 and 91.2, 93.9 and 93.6 on seeds 2 to 4 against 96.2; its
    worst path runs from the state copies through the header pointer step
    and the port-A decision into the queue take (12 LUT levels). The word
    memory change alone measured 103.6 MHz on 06ee7f9; with the space-test
    change of fdaa915 beside it, as in main, it is below the target. Every
    other unit meets its target.
18. The aligner accepts RS results at most 13 cycles after the frame, which
    is exactly the decoder's latency, so a register added to the decoder's
    output would break the tracking votes without a failing check outside
    the lane bench.
19. A burst of trigger accepts in consecutive crossings outruns the record
    mux: about 26 accepts fill the trigger queue with nothing else waiting,
    about 18 with every source waiting, and a burst of 40 drops about 10
    records (review row 30, trigger chapter). The design assumes the trigger
    system spaces its accepts; the requirement's 100 kHz is far below.
20. The top-level chunk check (`check_chunks`) counts a chunk as due once it
    was sent `tail_us` before the end, whatever the flush time, so a case
    whose blocks stay open longer than `tail_us` fails it with correct
    blocks. `block_end_flushed` sets `tail_us` above the flush time.
21. The output-side plant `peek_in_reset` (a lane peek not gated by reset) is
    not caught: the record-mux bench's requester drops its request as reset
    rises, so the one cycle where the reset term matters is never driven.
    The same bench's random `record_space` and reset stimulus is applied at
    the clock edge, which Verilator's timing mode resolves a cycle early;
    the results are repeatable but a cycle off from what the code reads.
22. The top-level bench took record times from its own list, which kept the
    time of a record that the link decoder dropped, so after a cut record the
    next one carried the wrong time; `rates_clock_loss` failed on it on
    806d9d6 until the fix of 94db97f. Every other use of the record times
    (cut-block exclusion, reply and trigger times, the pause check) had the
    same exposure after a drop; the cases with output resets and clock stops
    passed before the fix and have not all been rerun with it. The
    clock-event check asks for the lost event after the stop, not after the
    clock returns as the specification gives it.
23. With a loss, a relock and a second loss of one lane all waiting for the
    record mux, only one loss and the relock are sent, relock first (review
    row 31). It needs a record to wait longer than a relock takes, which a
    record FIFO full beyond the 50 us pause allows.
