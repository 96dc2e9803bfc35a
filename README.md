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
sixteen lanes, control-copy flips and three planted faults), the four-state
start-up run, and the planted-fault table (`tests/cases/mutants.tsv`).

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi protocol models (needs Debian's `rumur`) |
| `make ooc` | every unit out of context at its target, side by side |
| `make breakdown` | synthesis with every module kept, for the utilisation per unit |
| `make pnr SEED=n`, `make seeds` | place and route of the full design |
| `make post-route` | clock-crossing and hold checks on a routed seed |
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

Figures name the run that made them; `runs/` holds the records. The full
synthesis, packing and place and route come from commit b1d8fb5
(`runs/full-b1d8fb5`; e1d2ae0 only rewrites a comment), the out-of-context
runs from commits e92937f and b1d8fb5 (`runs/ooc-e92937f`), the top-level
cases from commit e1d2ae0, and the CI result from a clean clone of commit
6dd4d08. Older records name commits 33ff95b, 5553935, 6907735 and 1c68296,
which are revisions that were not kept in the project history; their RTL
and flow are in d56d40f, whose synthesis and packing give exactly the cell
counts of `runs/full-33ff95b`.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, review table | written | `doc/`; 26 review rows, each with its covering test or marked open |
| Reference model | met | 413 unit checks pass (`make model-test`, CI) |
| Protocol models | met | both Murphi models pass in 3 min 58 s, eight rejected rules replayed (`runs/formal`) |
| Lint in Verilator, Icarus, yosys-slang | met | clean on the whole design (CI) |
| Unit benches against the model or their own references | met | coding, RS, lane, builder, merge, output side, trigger, with copy-flip and planted-fault runs (CI) |
| Top-level bench against the model | met for the CI cases | `smoke` (4 lanes, mixed modes) and `smoke_sixteen` (all 16 lanes, 449 blocks byte for byte), replies, bad CRC, control-copy flips masked (CI) |
| Finding cases at top level | met | `startup` (39/0), `finding2_pause` (125/0), `finding9_realign` (129/0), `finding11_merge_idle` (126/0), `finding4_relock` (128/0) and `finding4_drift` (126/0, 2.8 ns of drift with one re-centre and no loss) pass (`tb/top/README.rst`); residual drift risk in known issue 3 |
| Pin plan | met | 47 ports, LPF checked against iodb.json, 18 bad LPFs rejected (CI) |
| Triplication kept through synthesis | met | check passes on the full netlist, 26 kinds of group (`runs/full-b1d8fb5/triplication.txt`) |
| Four-state start-up run | met | no watched signal unknown after release; a planted X is caught (CI) |
| Planted faults | met | 4 rows drawn before any run, each caught (CI) |
| CI on a clean clone | met | 15 groups passed, 0 failed, in 10 min 17 s with an empty HOME (commit 6dd4d08; later commits change only documents) |
| Fit on LFE5U-85F | met at b1d8fb5 | 74,730 logic cells of 83,640 (89.3 %), 53,959 flip-flops (64.5 %), 140 DP16KD (`runs/full-b1d8fb5`); the lane tracking change adds about 3,600 LUT4 and 2,140 flip-flops (unit synthesis, known issue 3) and was not synthesised whole |
| Full place and route, every clock, hold | **not met** | seed 1 routes under `make pnr SEED=1` (router2 converged at iteration 1,929, 2,695 s of place and route) but misses four clocks: core 21.2 MHz against 72.14, output 38.4 against 100.2, left capture 111.0 against 120.25, trigger 39.8 against 40.08; placement without timing (`runs/full-b1d8fb5`) |
| Clock-crossing bounds and hold in routed delays | **not met** | seed 1: every crossing inside its delay bound, but 7,245 structural faults (logic before the synchroniser, mostly the sender's voter); hold met on every timed register input, 4,744 distributed-RAM write-address pins untimed (`runs/full-b1d8fb5/seed1.md`), known issue 15 |
| Out-of-context timing | partly met | 13 of 14 units meet their targets on seed 1; the lane slice reaches 89.9 MHz against 96.2 (real clock 72.144 MHz) at b1d8fb5, and 97.1 MHz with the queue in block RAM at e92937f (`runs/ooc-e92937f`) |
| Line coverage 90 % | met | 97.0 % of 1,864 lines over the long set and its fault runs (`make -C tb/coverage long`), 92.2 % with the smoke case alone, commit e126ab6 with the flow changes (`doc/verification.rst`) |
| Gate-level smoke | met | smoke passes on the synthesised netlist (57 checks), its 23,669 link words equal to the RTL run, and the planted pair swap is caught (`make gate-smoke`, `make -C tb/gate smoke` and `plant`, commit e126ab6 with the flow changes) |
| Busy output, statistics RAM, output-FIFO scrubber, flash | not built | busy held low, monitors unmapped, flash pins idle |

## Known issues

Each item is also in the review table or the unit documents where it
belongs.

1. The design routes but does not meet timing. It packs to 74,730 of
   83,640 logic cells (89.3 %) at commit b1d8fb5, down from 93.8 % at
   d56d40f. Seed 1 routes, with placement that ignores timing, and misses
   four clocks (core 21.2 MHz against 72.144). The core's worst path is the
   core reset with 7,971 loads across the die. The builder with its elink
   decoder still takes 36,090 LUT-equivalents against the requirements'
   14,400, and the builder's port-A and scrubber buses and the merge's read
   tree are the most congested nets, and the other seeds had not routed
   when they were stopped (`runs/full-b1d8fb5`).
2. The lane slice misses its out-of-context target of 96.2 MHz at b1d8fb5
   (89.9 MHz on seed 1), on the path from the elink decoder's slot through
   the builder's context memory, the SECDED decoder and the flush compare.
   It passes the real 72.144 MHz. With the queue data in block RAM
   (e92937f) the same unit reached 97.1 MHz, within the spread between
   seeds. Three attempts to take the context decoder out of that path (a
   shared decoder, split tests, a narrower forwarding mux) saved area but
   not time.
3. Drift tracking (review rows 4, 18 and 26) is exact only in simulation.
   Each lane moves its tap away from the edge that its RS corrections point
   to, and re-centres by loading DEL_VALUE while the capture drops or
   repeats one sample at a word start. The splice position assumes that
   IDDRX2F presents the samples of the previous sclk cycle, as our model
   does; each extra cycle of silicon latency shifts four more samples. With
   jitter of 100 ps peak and 0.05 ps per frame, 3 of 48 unit-bench runs of
   4.5 ns delivered one uncorrectable frame, mostly on the first edge after a
   lock, before the drift direction is known (full lane list,
   `drift_bounded_early` fails 3 of 24). Votes from all 82 inner data bits
   instead of 40 cut this to 2 in 120 runs against 6, for 110 LUT4 more per
   lane. The change costs about 226 LUT4 and 134 flip-flops per lane
   (lane specification, Resources and timing), and the full design was not
   synthesised or placed again.
4. The shared alignment engine scans lanes one after another. A lane
   realigning alone meets 1,000 frames (slowest of 200 seeds 734), but all
   sixteen after start-up need about 6,400 frames (1.6 ms); the board bound
   of 10 ms is met. Tracking no longer uses the engine, so every lane follows
   its own drift; 0.05 ps per frame is tested with 100 ps peak jitter and
   0.06 ps per frame with 30 ps rms.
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
   master and multi-boot, register readout of the trigger and CRC counters.
9. Assumed device figures: DELAYF 25 ps per tap and its MOVE/DIRECTION
   sense, PLL lock time, LVDS input termination; the DP16KD 2048 x 9 pin use
   is taken from what yosys infers, not from the vendor's memory guide,
   which was not available. See the specification's top level and lane
   sections.
10. Line coverage at top level leaves out the elink ring overflow, the
    scrubber write-back, trigger broadcast frames and re-centring during
    tracking. The bench cannot yet compare blocks across an overflow or check
    the bunch counter, and the scrubber write-back is covered only in the
    builder bench (`doc/verification.rst`, Results).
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
15. The routed crossing check on seed 1 finds every crossing inside its
    delay bound but 7,245 structural faults: the lane FIFO and trigger
    crossings pass through the sending side's voter before the
    synchroniser, and the register command and trigger record buses land
    on held registers qualified by a synchronised handshake, which the
    check does not model. Each kind needs a design change (synchronise
    every copy and vote after) or a written exception with its proof. The
    hold check cannot time 4,744 distributed-RAM write-address pins fed
    inside their slice by the RAMW cell, so it fails although every timed
    register input has positive slack.
16. `make pack` stops where place and route fails its timing, so the seed-1
    bitstream was packed by hand with `ecppack --compress` to show that the
    configuration packs.
