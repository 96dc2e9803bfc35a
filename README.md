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
pin-plan check and its bad cases, the post-route checks on hand-made inputs,
the netlist chain (synthesis of the whole design, the triplication netlist
check and its negative case, a nextpnr pack for LFE5U-85F CABGA554), the
top-level Verilator smoke runs against the reference model (four lanes, all
sixteen lanes, frame errors with a pause and buffer-word flips, resets of
every domain, control-copy flips and four planted faults), the four-state
start-up run, and the planted-fault table (`tests/cases/mutants.tsv`).

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi protocol models (needs Debian's `rumur`) |
| `make ooc` | every unit out of context at its target, side by side (`OOC_UNITS`, `OOC_SEEDS` to choose) |
| `make breakdown` | synthesis with every module kept, for the utilisation per unit |
| `make pnr SEED=n`, `make seeds` | place and route of the full design; a run that routes but misses a clock still leaves its configuration |
| `make pack SEED=n` | packs that configuration with ecppack, then fails if any clock misses its constraint (`make timing` checks alone) |
| `make post-route` | clock-crossing and hold checks on a routed seed |
| `make -C tb/top long` | every top-level case, the finding and reset cases included |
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

Figures name the run that made them; `runs/` holds the records. The last
routed place and route is seed 1 of commit b1d8fb5 (`runs/full-b1d8fb5`);
later netlists, e126ab6 and 3bca4b5, did not route (`runs/full-e126ab6`).
The out-of-context runs come from commits e92937f, b1d8fb5 and 6bbc60c
(`runs/ooc-e92937f`, `runs/ooc-6bbc60c`). The top-level long cases come from
commit 6bbc60c, whose RTL is that of the CI commit, with `reset_board` and
`reset_clock_loss` run again on the bench of the CI commit. The synthesis
figures come from the CI run on a clean clone of f60d9b9, whose RTL is also
unchanged since, and the CI result from a clean clone of commit 423bc4e. Older
records name commits 33ff95b, 5553935, 6907735 and 1c68296, which are
revisions that were not kept in the project history; their RTL and flow are
in d56d40f, whose synthesis and packing give exactly the cell counts of
`runs/full-33ff95b`.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, review table | written | `doc/`; 27 review rows, each with its covering test or marked open |
| Reference model | met | 413 unit checks pass (`make model-test`, CI) |
| Protocol models | met | both Murphi models pass in 3 min 58 s, eight rejected rules replayed (`runs/formal`) |
| Lint in Verilator, Icarus, yosys-slang | met | clean on the whole design (CI) |
| Unit benches against the model or their own references | met | coding, RS, lane, builder, merge, output side, trigger, with copy-flip and planted-fault runs (CI); the lane bench's full list outside CI has one miss, known issue 3 |
| Top-level bench against the model, in CI | met | 11 runs: `smoke` (4 lanes, mixed modes), `smoke_sixteen` (all 16 lanes, 449 blocks byte for byte), `smoke_errors` (random bit errors and codewords beyond correction equal to the model, a 40 us pause, slow drift, five live buffer words flipped with the stream unchanged, a double flip caught), `reset_smoke` (every domain reset alone in mid-traffic with an access after it), control-copy flips masked, four planted cases caught |
| Finding and reset cases at top level | met, one listed miss | `finding2_pause` (50 us pause at the worst arbiter phase, 980 blocks), `finding4_drift` (2.8 ns of drift, one re-centre, no loss of lock, no frame damaged), `finding4_relock`, `finding9_realign`, `finding11_merge_idle` (0.00 idle cycles per block), `startup`, `registers`, `reset_domains`, `reset_board` and `reset_clock_loss` (all sixteen lanes back 1,597 us after the clock returns) pass; `reset_capture_age` fails one check, known issue 2 (`tb/top/README.rst`) |
| Pin plan | met | 47 ports, LPF checked against iodb.json, 18 bad LPFs rejected (CI) |
| Triplication kept through synthesis | met | check passes on the full netlist, 26 kinds of group (`runs/full-e126ab6/triplication-f60d9b9.txt`) |
| Four-state start-up run | met | no watched signal unknown after release; a planted X is caught (CI) |
| Planted faults | met | 4 rows drawn before any run, each caught (CI) |
| CI on a clean clone | met | 15 groups passed, 0 failed, in 8 min 54 s with an empty HOME (commit 423bc4e; later commits change only documents) |
| Fit on LFE5U-85F | packs | 80,224 logic cells of 83,640 (95.9 %), 56,647 flip-flops (67.7 %), 140 DP16KD (nextpnr pack in CI); 66,322 LUT4 and 2,367 CCU2C from synthesis |
| Full place and route, every clock, hold | **not met** | the current netlist (95.9 %) was not placed, since smaller ones did not route. Seed 1 of b1d8fb5 routed (89.3 %, router2 converged at iteration 1,929) and missed four clocks: core 21.2 MHz against 72.14, output 38.4 against 100.2, left capture 111.0 against 120.25, trigger 39.8 against 40.08. Seed 1 of e126ab6 (88.9 %) came within 30 overused wires but swung up to 550 until stopped at iteration 6,715 after 2 h 52 min, and 3bca4b5 (93.3 %) levelled off near 3,000 (`runs/full-e126ab6`), known issue 1 |
| Clock-crossing bounds and hold in routed delays | **not met** | on the b1d8fb5 route every crossing is inside its bound and hold has no fault; 9 structural faults remain on the trigger reset, removed in RTL since but not yet seen in a routed netlist (`runs/full-e126ab6`) |
| Out-of-context timing | met | every unit meets its target on seed 1, and the seven units changed since e92937f on seed 2 as well; lane slice 104.5 and 102.0 MHz against 96.2 (`runs/ooc-6bbc60c`) |
| Line coverage 90 % | met at e126ab6 | 97.0 % of 1,864 lines over the long set and its fault runs (`make -C tb/coverage long`), 92.2 % with the smoke case alone, commit e126ab6 with the flow changes of b754450 (`doc/verification.rst`); not repeated after the lane tracking change |
| Gate-level smoke | met at e126ab6 | smoke passes on the synthesised netlist (57 checks), its 23,669 link words equal to the RTL run, and the planted pair swap is caught (`make gate-smoke`, `make -C tb/gate smoke` and `plant`, commit e126ab6 with the flow changes of b754450); not repeated after the lane tracking change |
| Busy output, statistics RAM, output-FIFO scrubber, flash | not built | busy held low, monitors unmapped, flash pins idle |

## Known issues

Each item is also in the review table or the unit documents where it
belongs.

1. The design does not route at its current size, and the last route missed
   timing. The netlist packs to 80,224 of the 83,640 logic cells (95.9 %).
   Seed 1 of b1d8fb5 routed at 89.3 % with placement that ignores timing
   and missed four clocks (core 21.2 MHz against 72.144, its worst path then
   the record mux behind the record sources, which is now pipelined). Seed 1
   of e126ab6 came within 30 overused wires but did not converge, and the
   lane tracking of 3bca4b5 (93.3 %) levelled off near 3,000. The builder
   with its elink decoder takes 35,854 LUT-equivalents against the
   requirements' 14,400 and the lane receiver 16,582 against 8,000 at
   f60d9b9 (`runs/full-e126ab6/units-f60d9b9.md`). The builder's port-A and
   scrubber buses and the merge's read tree are the most congested nets
   (`runs/full-b1d8fb5`, `runs/full-e126ab6`). Area in the builder and the
   tracking comes first, then timing-driven placement.
2. `reset_capture_age` (long set, `tests/known_misses.txt`) fails one
   check: after a capture reset, the blocks open across the relock are
   closed by the flush timer one frame earlier than in the model, 2 bytes
   short on elinks 1 to 3. The builder ages blocks per frame time (a frame,
   or 18 cycles without one), and the restart of framing may add a tick
   where the model ages once per frame sent. The specification does not yet
   say how a block ages while its lane delivers nothing.
3. Drift tracking (review rows 4, 18 and 26) is checked only in simulation.
   Each lane steps its tap away from the edge that its RS corrections point
   to, tallies the votes against signs of noise so that random bit errors do
   not move the tap, and re-centres by loading DEL_VALUE while the capture
   drops or repeats one sample at a word start. The splice position assumes
   that IDDRX2F presents the samples of the previous sclk cycle, as our model
   does. In the lane bench's full list (outside CI) `drift_bounded_early`
   fails 3 of 24 seeds with one uncorrectable frame each, mostly at the
   first edge after a lock, before the drift direction is known. With random
   errors at 1e-3 and drift together, 2 to 4 uncorrectable frames pass per
   approach to an edge, and at 8e-3 the tap wanders about 650 ps a second.
   The tracking costs about 365 LUT4 and 170 flip-flops a lane (lane
   specification, Resources and timing).
4. The shared alignment engine scans lanes one after another. A lane
   realigning alone meets 1,000 frames (slowest of 200 seeds 734), but all
   sixteen after start-up need about 6,400 frames (1.6 ms); the board bound
   of 10 ms is met. Tracking does not use the engine.
5. Every unit with more than a few bits of state computes its next state
   once from the voted state (review rows 22 and 25). Register upsets are
   masked; an upset in that shared logic is a transient, outside the
   protected state. The copies are kept through synthesis but are not yet
   placed in separate regions, because no placement constraint is written.
   The command-toggle copies of the return receiver are plain kept modules
   that the netlist check does not see, and `tmr_register` has no start
   value, so the supervisor zeroes its copies in a simulation-only initial
   block.
6. The builder keeps the 56-bit partial word outside SECDED as data, and its
   queued bundles are unprotected data whose slot and close bits drive the
   ring pointers.
7. Scrubbers: the lane scrubber's correction and write-back are tested with
   injected upsets in the builder bench (922 single, 461 double), but no bench
   injects an upset in the word under scrub at the moment it is rewritten
   (review row 7); the output-FIFO scrubber is not built, so the 10 ms visit
   assertion (review row 12) is open.
8. Not built: statistics RAM and monitors (row 3), busy output, SPI flash
   master and multi-boot, register readout of the trigger, CRC and dropped
   command counters. A command dropped because the one before it still
   waits is seen by the host only as a missing reply tag.
9. Assumed device figures: DELAYF 25 ps per tap and its MOVE/DIRECTION
   sense, PLL lock time, LVDS input termination, the IDDRX2F latency that
   the re-centre splice relies on; the DP16KD 2048 x 9 pin use is taken
   from what yosys infers, not from the vendor's memory guide, which was not
   available. See the specification's top level and lane sections.
10. Line coverage at top level leaves out the elink ring overflow, the
    scrubber write-back, trigger broadcast frames and re-centring during
    tracking. The bench cannot yet compare blocks across an overflow or check
    the bunch counter, and the scrubber write-back is covered only in the
    builder bench (`doc/verification.rst`, Results). Coverage and the
    gate-level smoke were measured at e126ab6 and not repeated after the lane
    tracking change.
11. `make model` needs Debian's `rumur`, which CI does not install; the
    models run outside CI by design.
12. The eight protocol counterexamples in `tests/cases/protocol` are covered
    by planted faults in the merge and FIFO benches only in part.
13. The transmitter's two-stage 8b/10b encoder repeats the code tables of
    `encode_8b10b`; an exhaustive bench (`tb_encode_staged`, all 1,024
    inputs) keeps the two equal, but a change must be made in both files.
14. The elink decoder keeps the history bits of its slots as a queue of the
    last four closing steps. This relies on every delivered frame time
    reaching cycle 15, which holds because the aligner presents frames
    exactly 18 cycles apart while it delivers and pulses a lock loss, whose
    restart clears every search floor, whenever it stops. No testbench
    assertion watches the frame spacing at the decoder. A side-by-side run
    of the old and new decoder outside the project's tests (60 million
    random cycles) gave equal outputs under that spacing and different ones
    without it.
15. The post-route checks have run only on the b1d8fb5 route. The 9
    crossing faults left there (the trigger reset fed through a shared
    voter) and the new command acknowledge crossing wait for a routed
    netlist.
16. A flush time write reaches each elink slot at its next step, so the
    first frame tick after the write may still use the old time. No bench
    writes the flush time while blocks are open.
