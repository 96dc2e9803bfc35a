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
checks and the flash-image sign-off gate on hand-made inputs, the netlist chain (synthesis of the whole design,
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
| `make pnr SEED=n`, `make seeds` | timing-driven place and route of the full design with the block RAM floorplan (`constraints/floorplan.py`), the static placer (`PLACER=heap` for HeAP) and router1 (`ROUTER=router2` for router2); a run that routes but misses a clock still leaves its configuration; `REGIONS_ON=1` adds the copy regions |
| `make region-check SEED=n` | counts each triplicated group's copies per region on a routed seed |
| `make flash-image` | packs the operating and golden images (`OPERATING_SEED`, `GOLDEN_SEED`) into one flash image with its jump record, and packs nothing unless each seed passes every post-route check |
| `make pack SEED=n` | packs that configuration with ecppack, then fails if any clock misses its constraint (`make timing` checks alone) |
| `make post-route` | every check of a routed seed (`scripts/signoff_seed.sh`): clocks, copy regions, crossings, hold |
| `make signoff` | the same for every seed of `SEEDS`, all reported; passes when the committed seed and at least one other pass |
| `make long` | every top-level case, the finding and reset cases included |
| `make rates` | the full-length rate runs (about 45 minutes on three cores) |
| `make gate-smoke`, `make coverage` | the smoke case on the synthesised netlist, line coverage over every case of the long set but the planted and double-fault runs |
| `make full` | the release run: `test ooc breakdown signoff pack long rates gate-smoke coverage flash-image`, every stage run even after another fails, then the run records under `runs/latest`; it fails if any stage fails |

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
this revision is that of commit 7741923 and its synthesis flow that of
6d00831. Synthesis, packing, place and route on seeds 1 to 4, post-route
checks, long set, rate runs, coverage and gate-level smoke are in
`runs/full-6d00831`, with the routed seeds of 7741923 under the flow before;
the routed seeds of the commits before back to 2a28e63 are in
`runs/full-94c3d27`, and the unit records in the chapters of `doc/spec/` and
the other folders of `runs/`.
Older records name commits 33ff95b, 5553935, 6907735 and 1c68296, which are
revisions that were not kept in the project history; their RTL and flow are
in d56d40f.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, review table | written | `doc/`; 52 review rows, each with its covering test or marked open |
| Reference model | met | 420 unit checks pass, the frame-time count over a relock at every cycle of the cut included, frame statistics included (`make model-test`, CI) |
| Protocol models | met | both Murphi models pass in 3 min 58 s (`runs/formal`); each of the eight counterexamples is also a bench case against the RTL that fails with its rejected rule planted (`doc/verification.rst`) |
| Lint in Verilator, Icarus, yosys-slang | met | clean on the whole design (CI) |
| Unit benches against the model or their own references | met | coding, RS, lane (with the engine handshake, losses timed into it and engine memory upsets), builder and elink decoder pair (phase sweep against one-lane runs), merge, output side, flash master, monitors, trigger, with copy-flip runs (CI) and planted-fault runs (outside CI), the return receiver's restart after reset (976 command starts), statistics clears in traffic, the decoder's ageing across a relock at all 18 phases against the model alone, the first approach to an edge (48 seeds), pair and header-end edge votes, and the registered vote flags of every delivered frame against a reference classing; the lane bench's full list outside CI has six failing cases (first approaches and drift at 75 and 100 ps peak jitter), known issue 4 |
| Top-level bench against the model, in CI | met | the smoke set, each run also checking the frame spacing at every elink decoder: `smoke` and its copy-flip of the lane record flags, `smoke_sixteen`, `smoke_errors` (random bit errors and codewords beyond correction, a 40 us pause, buffer-word flips with the stream unchanged and the upset counters as predicted), `reset_smoke`, control-copy flips, `flash_access`, `flash_golden_refused`, `flash_reset`, `stats_errors`, `trigger_readout`, `return_counters`, `reset_first_command` (24 commands sent 230 to 430 ns after the output domain's release after clock stops and late clocks), eleven planted cases caught |
| Finding and reset cases at top level | met | the long set, 47 runs, passed on 945c850 (RTL of 7741923; `make long`), `relock_age_pairs` included, with the lane event-order check and the register-file, record-mux and record-flag assertions in every run |
| Rate runs at full length | met | on 945c850 (RTL of 7741923): full occupancy in mixed modes 5.127 Gb/s in, 526.0 MB/s of blocks out, 4.85 % output headroom, 0.27 merge idle cycles per block; 40-byte chunks at 100 kHz on 64 and on 36 elinks; 50 us pauses under both loads with slow control on every lane; clock loss with non-default modes and flush time; five planted rate cases caught (`make rates`, `runs/full-94c3d27`) |
| Statistics RAM and monitors, scrubbers, flash, trigger and return-link registers | built | register map in the specification; unit and top-level cases above; voter-disagreement inputs of most groups not connected, known issue 7 |
| Pin plan and floorplan | met | 47 ports, LPF checked against iodb.json, 18 bad LPFs rejected; block RAM and copy-region floorplan checked inside nextpnr on the synthesised netlist (165 block RAMs), three broken floorplans rejected (CI) |
| Copies in separate regions | **not met**, placed, not routed | the regions place again on 2a28e63 with registered register-file ranges (placer wirelength 842,000 against 499,000), router1 made no headway in 42 minutes; the region check fails on every routed seed, known issue 3 (`runs/full-94c3d27`) |
| Triplication kept through synthesis | met | check passes on the full netlist, memory copies in distributed and block RAM, the 58 reset stages, lane record flags and start values included (CI) |
| Four-state start-up run | met | no watched signal unknown after release; a planted X is caught (CI) |
| Planted faults | met | 4 rows drawn before any run, each caught (CI) |
| CI on a clean clone | met | 16 groups passed, 0 failed, with an empty HOME, in 10 min 38 s on 41615f2 (RTL of 7741923, flow of 6d00831) |
| Fill: 75 % of logic cells, 65 % of flip-flops | met | 61,977 logic cells of 83,640 (74.1 %, target 62,730), 48,514 flip-flops (58.0 %), 165 DP16KD, with every unit in (6d00831, `runs/full-6d00831`) |
| Full place and route, every clock, hold | met on seeds 1 and 4 | 6d00831 with router1: seeds 1 and 4 meet every clock (core 74.38 and 72.98 MHz against 72.14, output 117.97 and 120.32 against 100.2, captures 128.29 to 144.38 against 120.25, trigger 65.76 and 65.29 against 40.08) and hold; seeds 2 and 3 miss the core clock (70.07 and 71.38 MHz) and meet the others; on 7741923 with the mapping before, no seed met the core clock (61.36 to 72.13 MHz); known issue 2 (`runs/full-6d00831`) |
| Clock-crossing bounds and hold in routed delays | met | 1,072 crossings, 0 faults, and no hold fault on seeds 1 to 4 of 6d00831 (worst core hold slack 0.031 ns); the lane FIFO synchroniser structure passes since f417ecf |
| Sign-off and flash image | **not met** | no seed passes `scripts/signoff_seed.sh`, because the copy regions are not applied (known issue 3); `make signoff` and `make flash-image` therefore fail; the seed 1 configuration of 6d00831 packs with ecppack |
| Out-of-context timing | **not met** for one unit | block builder 107.2 to 115.9 MHz on seeds 1 to 4, elink pair 105.3 to 111.0 (with the due slot), lane slice 107.7 and 105.4 core and 179.9 and 168.7 capture on seeds 1 and 2 (7741923), register file 109.5 and record mux 100.4 (e89eaf0), monitors 101.4, trigger 107.8 and 69.8 against 96.2 and 53.5 (chapters of `doc/spec/`); the alignment engine reaches 92.3 and 93.1 against 96.2 (6d00831), known issue 17; the builder, elink pair, monitors and trigger were not rerun after the mapping change of f915fa2 |
| Line coverage 90 % | met | 97.7 % of 2,508 lines in 49 files over 34 runs, every case of the long set but the planted and double-fault runs (945c850, RTL of 7741923, `make coverage`), known issue 10 |
| Gate-level smoke | met | the smoke case passes 70 checks on the 6d00831 netlist (RTL of 7741923), its 23,669 link words equal to the RTL run (`make gate-smoke`) |
| Busy output | not built | held low; it follows after release |

## Known issues

Each item is also in the review table or the unit documents where it
belongs.

1. The fill target is met with 753 cells to spare (61,977 of 62,730 on
   6d00831), after 123 over on 2a28e63. The edge-vote repair of 96ecb23 and
   7741923 took about 47 cells per lane. The cells came back from a shared
   SECDED encoder and the aligner's offset table (633, both proved equal to
   the old RTL with yosys outside the repository) and from mapping adders and
   comparators of up to six bits as plain logic (about 1,000), because
   nextpnr adds about two logic cells to every carry chain. The largest users
   are still the lane slices, in which the builder's three context copies take
   288 cells as 48 DPR16X4, a DPR16X4 costing six logic cells.

2. Timing is met on two seeds of four, with little margin. On 6d00831
   seeds 1 and 4 meet every clock and hold, the committed seed 1 with 74.38
   MHz core (0.41 ns of slack) and seed 4 with 72.98; seeds 2 and 3 reach
   70.07 and 71.38 MHz, on a lane aligner whose copies sit apart from its
   next-state logic and on the engine's write into its entry block RAM. On
   7741923 with the mapping before, the four seeds reached 62.43, 61.36,
   68.49 and 72.13 MHz. Most worst paths have 10 to 13 ns of routing, from
   copies and logic of one lane that the placer pulls towards the shared
   units in the middle of the die, so a small change of RTL or tools moves
   every seed by several MHz. Router2, which the flow used before, did not
   converge on any netlist after 95a34f2, and the flow uses router1. On the
   7741923 netlist `--parallel-refine` and a 10 % tighter clock constraint
   changed neither placement nor routing, HeAP stopped in legalisation, and a
   region per lane front end stalled the strict legaliser
   (`runs/full-6d00831`).

3. The copies are not placed in separate regions, so the region check fails
   on every routed seed and no seed is signed off, which also blocks the
   flash image. With `REGIONS_ON=1` the floorplan now places (distributed RAM
   is left to its cluster since fd1726e), but the placer's wirelength rises
   from 499,000 to 842,000, the placement estimates fall to 39.0 MHz core and
   35.2 MHz trigger, and router1 made no headway in 42 minutes. HeAP aborts
   with the copies bound (`std::out_of_range` in nextpnr 0.11). The 58 reset
   stages and the block RAM copies of the engine have no regions of their own
   yet. Fewer and larger regions did not help either: one region per lane
   around its capture, FIFO and aligner together (15,521 cells) stalled the
   static placer's strict legaliser for over 15 minutes on the 7741923
   netlist (`runs/full-6d00831`).

4. Drift tracking (review rows 4, 18 and 26) is checked only in simulation.
   The interface (Lanes) lets an approach to an edge deliver frames beyond
   correction, and the lane bench's approach and drift cases require none,
   so their misses give the rates. First approaches at 75 ps peak jitter
   (700 ps at 0.5 ps a frame, then 0.05 ps a frame) deliver one frame beyond
   correction in 0 of 48 seeds in CI, 0 of 800 runs with a copy of the bench
   (seeds 9000 to 9399, 12,000 frames, `runs/edge-votes-bb12619`) and 5 of
   400 runs of the full list (`approach_late` seeds 50, 60 and 167,
   `approach_early` seeds 166 and 170). At 100 ps peak
   (`approach_wide_late`, `approach_wide_early`) it is 6 of 400 runs, 4 of
   them on the first approach after the lock. `drift_bounded_early` (100 ps
   peak, 4.5 ns at 0.05 ps a frame) delivers one in seed 4301, on a later
   approach, in the first frame with any error, which no rule driven by
   errors can prevent. `errors_drift_early` (bit error rate 1e-3) loses lock
   in seed 4305 after a false step of the tally, which comes about every
   590,000 frames at that rate (lane chapter, Budgets). These six cases of
   the full list (outside CI, run on a9c0296, `runs/full-6d00831`) stay in
   as misses. Drift of 0.25 and 0.5 ps a frame through an edge with 75 ps
   jitter lost lock in every seed tried (runs not kept in `runs/`), and
   `finding4_relock` in the long set (2 ns in 20 us, `runs/full-6d00831`)
   shows a fast drift ending in a reported relock. Two wrong bits on either
   side of a word boundary give no vote, because the first and last bit of
   a word are not classed.

5. The shared alignment engine scans lanes one after another. A lane
   realigning alone meets 1,000 frames, but all sixteen after start-up need
   about 6,400 frames (1.6 ms) in the lane bench; the board bound of 10 ms is
   met. With the bit slip a lane's worst case is 927 frames by the lane
   chapter's budget (779 before), and the directed worst-case case of review
   row 41 is not built; the slowest random-phase run is 857 frames. Review row
   50 (a pass must start at slot 0) has no failing test: without the fix the
   realign case still passes, at 906 frames.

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

10. Line coverage (97.7 % on 945c850) leaves out lines of the block builder
    and `block_step` (close paths at a block end), the monitors' clear, the
    RS decoder's failure cases in one step, four lines of the lane slice's
    record selection and single lines elsewhere
    (`build/verif/coverage/report.txt` of a `make coverage` run).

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

15. The crossing check passes on seeds 1 to 4 of 6d00831 (1,072
    crossings, no fault), the lane elastic FIFO synchronisers included since
    f417ecf. The IOLOGIC delay and reset inputs driven from fabric registers
    (51 inputs) are not checked, and the lane bench's upset targets do not
    include the second synchroniser stages. The hold check's skew allowance
    (0.25 ns) and its halving of routed delay for the fast corner are
    assumptions, and the worst core hold slack is 0.031 ns.

16. A flush time write reaches each elink slot at its next tick.
    `flush_write_open` (long set) writes the floor and back while blocks are
    open and every block equals the model, but both writes land where no
    block is as old as the new limit, and a write among the slots' ticks
    could reach slot 0 a frame later than slots 1 to 3, which the model, with
    one limit per lane, cannot follow. After a frame time cut by the first
    frame of a relock, the slots read the limit for one frame up to about 14
    cycles apart, instead of within the 5 cycles of one frame time's ticks.

17. Out of context the alignment engine misses its target: 92.3 and 93.1 MHz
    on seeds 1 and 2 against 96.2 (6d00831), after its entry copies moved
    into block RAM (101.0 MHz on seed 1 and 94.8 on seed 4 before). With its
    short adders mapped as logic (f915fa2 to 7741923) it reached only 83.5
    and 85.3 MHz, and 6d00831 keeps its carry chains. Its worst paths are 12 to
    13 LUT levels in the scan's lane pick and the tracking decision. The
    builder, which missed before, now reaches 107.2 to 115.9 MHz. The new
    front hold of the builder is never exercised by the builder bench (no case
    puts a bundle at the front within two cycles of its slot's header); a
    proof that it equals the old check was run outside the repository.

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

21. The record-mux bench now applies its stimulus away from the clock edge
    and holds reads across a reset, and the plant `peek_in_reset` is caught.
    It has no lane slice, so a peek that clears a lane's pending flag is not
    covered there.

22. The clock-event check now requires the lost event after the clock's
    return and the core's release, and both events within 10 ms; it was seen
    to fail with shifted event times in a bench copy only, and no planted
    top-level case keeps it.

23. Lane events keep their order while the record FIFO has no room (review
    row 52): two losses and one relock wait per lane, and a relock that
    finds the previous relock's record still waiting does not deliver until
    it has left. Such a lane then delivers later than 1,000 frames after its
    loss (1,600 in a scratch run); nothing reports the gap but the next
    locked event's frame count. The hold in `MODE_RELOCK`, the `MODE_FIRST`
    cycles without a loss pulse and a second relock held inside one pause
    have no directed case. A second overflow of one elink while the first
    overflow event still waits overwrites its sequence number, so the first
    event is lost (found by reading the RTL, not simulated); flag 9 of the
    blocks still shows both gaps.

24. The DP16KD pin order of the 512 x 36 mode used by the statistics RAM
    follows yosys's ECP5 memory library (read bits 17:0 on DOA), while
    nextpnr's own PDPW16KD lowering puts them on DOB. Neither is checked on
    hardware; the new block RAMs use the 1024 x 18 mode to stay clear of it.
    The output register behaviour of the project's DP16KD model (used by the
    engine) is not checked against Lattice's documentation.

25. While the trigger queue is empty its block RAM is read at the slot being
    written (about 6,000 such reads per run); no such word is ever loaded,
    which relies on a colliding read spoiling only the read data.

26. The RS code corrects two symbols per codeword, so a frame with three or
    more wrong symbols in a codeword can be miscorrected and delivered as
    wrong data without the RS flag. The first-approach case at top level saw
    such frames on the approach that failed before the drift repair; row 3 of
    the statistics does not count them.

27. The top-level bench's trigger-read check accepts a read at least 1 us
    after the last accept with no accept within 2 us after the command, where
    the specification's rule is 2 us before the command and no accept until
    the reply.

28. The model counts a frame time cut by the first frame after a relock as
    the Building rules say, given the cycle of the cut, and the builder bench
    checks it at all 18 cycles. The top-level bench measures that cycle at
    the elink decoder between frame arrivals. Every relock of the long set
    lands in cycle 0, 1 or 16, where the old count of one frame time per sent
    frame gives the same blocks, so at top level the new count is not yet
    seen to matter. The gate-level run keeps no decoder inputs and uses the
    old count. A relock within 19 to 35 cycles of a frame held to its lane's
    parity would be counted a cycle off, which no realignment can reach.

29. A `power_on_reset` of exactly one cycle leaves statistics word 0 and
    lane 0's level-2 word stale, because the fold's sum and result are not
    cleared in the first clear cycle. The supervisor never gives so short a
    reset; the monitors bench holds it 2 to 40 cycles.

30. The XOFF bound of 1.80 us (specification, Return link) leaves out the
    latency of the device's IDDRX2F and ODDRX2F, which the models do not
    have.

31. Three timing repairs rest on rules that only simulation assertions check.
    The register file's registered range flags equal the held command's
    whenever it is decoded; the record mux leaves `lane_read` out of the peek
    because the register file's and the mux's reset stages assert in the same
    cycle; a lane's tenth record flag equals the OR of the other nine. Each
    assertion runs in every bench run and was seen to fire on a planted break,
    but none is proved, and a reset stage added to only one of the two units
    would break the second rule without a failing check outside simulation.

32. The voters mostly do not fold into the next-state LUTs as the
    specification's inventory assumes: the block builder keeps 144 stand-alone
    majority LUTs per lane and the aligner 61 (read from a module-alone
    synthesis). The inventory's LUT costs count them with the next state.
