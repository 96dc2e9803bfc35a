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
| `make pnr SEED=n`, `make seeds` | timing-driven place and route of the full design with the block RAM floorplan (`constraints/floorplan.py`) and the static placer (`PLACER=heap` for HeAP); a run that routes but misses a clock still leaves its configuration; `REGIONS_ON=1` adds the copy regions |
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
this revision is that of commit 2a28e63. Its synthesis, packing, placement,
long set, rate runs, coverage and gate-level smoke are in
`runs/full-2a28e63`, with the unrouted seeds of 63ce2a9; the routed seed of
95a34f2 and its post-route checks are in `runs/full-63ce2a9`, and the unit
records in the chapters of `doc/spec/` and the other folders of `runs/`.
Older records name commits 33ff95b, 5553935, 6907735 and 1c68296, which are
revisions that were not kept in the project history; their RTL and flow are
in d56d40f.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, review table | written | `doc/`; 52 review rows, each with its covering test or marked open |
| Reference model | met | 416 unit checks pass, frame statistics included (`make model-test`, CI) |
| Protocol models | met | both Murphi models pass in 3 min 58 s (`runs/formal`); each of the eight counterexamples is also a bench case against the RTL that fails with its rejected rule planted (`doc/verification.rst`) |
| Lint in Verilator, Icarus, yosys-slang | met | clean on the whole design (CI) |
| Unit benches against the model or their own references | met | coding, RS, lane (with the engine handshake, losses timed into it and engine memory upsets), builder and elink decoder pair (phase sweep against one-lane runs), merge, output side, flash master, monitors, trigger, with copy-flip runs (CI) and planted-fault runs (outside CI), the return receiver's restart after reset (976 command starts), statistics clears in traffic, the decoder's ageing across a relock at all 18 phases and the first approach to an edge (48 seeds); the lane bench's full list outside CI has two misses, known issue 4 |
| Top-level bench against the model, in CI | met | the smoke set, each run also checking the frame spacing at every elink decoder: `smoke` and its copy-flip of the lane record flags, `smoke_sixteen`, `smoke_errors` (random bit errors and codewords beyond correction, a 40 us pause, buffer-word flips with the stream unchanged and the upset counters as predicted), `reset_smoke`, control-copy flips, `flash_access`, `flash_golden_refused`, `flash_reset`, `stats_errors`, `trigger_readout`, `return_counters`, `reset_first_command` (24 commands sent 230 to 430 ns after the output domain's release after clock stops and late clocks), eleven planted cases caught |
| Finding and reset cases at top level | met | the long set, 46 runs, passed on 2a28e63 (`make long`), with `drift_first_approach`, `pause_lane_events` and `reset_stats_clear` new and the lane event-order check in every run |
| Rate runs at full length | met | on 2a28e63: full occupancy in mixed modes 5.127 Gb/s in, 526.0 MB/s of blocks out, 4.85 % output headroom, 0.27 merge idle cycles per block; 40-byte chunks at 100 kHz on 64 and on 36 elinks; 50 us pauses under both loads with slow control on every lane; clock loss with non-default modes and flush time; five planted rate cases caught (`make rates`, `runs/full-2a28e63`) |
| Statistics RAM and monitors, scrubbers, flash, trigger and return-link registers | built | register map in the specification; unit and top-level cases above; voter-disagreement inputs of most groups not connected, known issue 7 |
| Pin plan and floorplan | met | 47 ports, LPF checked against iodb.json, 18 bad LPFs rejected; block RAM and copy-region floorplan checked inside nextpnr on the synthesised netlist (165 block RAMs), three broken floorplans rejected (CI) |
| Copies in separate regions | placed on f35903b, **not routed** | the region check passed on the f35903b placement with the regions and fails on the free placement; not tried on later netlists, known issue 3 (`runs/full-dd8fb8e`) |
| Triplication kept through synthesis | met | check passes on the full netlist, memory copies in distributed and block RAM, the 58 reset stages, lane record flags and start values included (CI) |
| Four-state start-up run | met | no watched signal unknown after release; a planted X is caught (CI) |
| Planted faults | met | 4 rows drawn before any run, each caught (CI) |
| CI on a clean clone | met | 16 groups passed, 0 failed, with an empty HOME, in 14 min 27 s on 2a28e63 (14 min 30 s on 63ce2a9) |
| Fill: 75 % of logic cells, 65 % of flip-flops | **not met**, 123 cells over | 62,853 logic cells of 83,640 (75.15 %, target 62,730), 47,660 flip-flops (57.0 %), 165 DP16KD, with every unit in (2a28e63, `runs/full-2a28e63`); 62,721 on 63ce2a9; known issue 1 |
| Full place and route, every clock, hold | **not met** | 2a28e63 placed on seeds 1 to 4 (core 49.3 to 56.3 MHz against 72.14 after placement), router2 stopped unconverged with 744 to 1,124 wires overused after 924 to 1,262 iterations; 63ce2a9 likewise (229 to 774 after 2,080 to 3,030); the last routed design is 95a34f2 seed 1 (core 52.0, output 71.6, capture right 114.6; `runs/full-63ce2a9`); known issue 2 |
| Clock-crossing bounds and hold in routed delays | bounds and hold met on 95a34f2 seed 1, structure check failed | 928 crossings each inside its bound, no hold fault; 240 lane FIFO synchroniser faults, fixed in f417ecf and not rerun on a routed design, known issue 15 |
| Out-of-context timing | **not met** for one unit | block builder 107.2 to 115.9 MHz on seeds 1 to 4, elink pair 105.3 to 111.0 (with the due slot), lane slice 103.9 and 106.4 core and 174.2 and 199.7 capture on seeds 1 and 2 (2a28e63), register file 116.6, monitors 101.4, trigger 107.8 and 69.8 against 96.2 and 53.5 (chapters of `doc/spec/`); the alignment engine reaches 89.6 to 93.1 against 96.2, known issue 17 |
| Line coverage 90 % | met | 97.7 % of 2,457 lines in 48 files over 33 runs, every case of the long set but the planted and double-fault runs (2a28e63, `make coverage`), known issue 10 |
| Gate-level smoke | met | the smoke case passes 70 checks on the 2a28e63 netlist, its 23,669 link words equal to the RTL run (`make gate-smoke`) |
| Busy output | not built | held low; it follows after release |

## Known issues

Each item is also in the review table or the unit documents where it
belongs.

1. The fill target is not met: 62,853 logic cells (75.15 %) against 62,730,
   123 over, with 47,660 flip-flops (57.0 %) against 54,366 (2a28e63,
   `make synth pack-check`). 63ce2a9 met it by 9 cells, below the mapper's
   noise (equivalent RTL variants pack 60 cells apart). The repairs of this
   revision moved it: the elink decoder's due slot (+118 on its own), the
   lane event queue and relock hold (+112 on its own) against the drift
   votes from every corrected symbol (-69). No area work was done in this
   revision to take the cells back. The largest users are the lane slices
   (about 3,080 cells each, `make breakdown`), in which the builder's three
   context copies take 288 cells as 48 DPR16X4, the merge (2,170), the record
   mux (1,434, mostly the OR of sixteen lane records) and the register file
   (1,152).

2. No seed of the current netlist is routed, so no clock, crossing, hold or
   region check can be judged on it and `make signoff`, `make pack` and
   `make flash-image` fail. 2a28e63 placed on seeds 1 to 4 with the core at
   49.3 to 56.3 MHz after placement against 72.14, output 77.8 to 92.0
   against 100.2 and the captures 98.2 to 121.0 against 120.25; router2 was
   stopped after about 1 h 40 min with 744 to 1,124 wires overused. The four
   seeds of 63ce2a9 and of 578a1ae were stopped the same way (229 to 850
   overused after 2,080 to 3,030 iterations). The last routed design,
   95a34f2 seed 1 (81.3 %), gave core 52.0 MHz, output 71.6 and right
   capture 114.6, with the worst core path through the command receiver,
   record mux and register file into a lane; a fix that starts every
   record-path handshake at a state register, voted at the receiver, passed
   the unit benches and the smoke set but was not taken in for the fill.
   Why the later netlists route worse with fewer cells is not known
   (`runs/full-2a28e63`).

3. The copies are placed in separate regions only with `REGIONS_ON=1`, which
   was last tried on f35903b: the static placer placed it and the region check
   passed, with 82 % more wire, and it was not routed. HeAP aborts with the
   copies bound (`std::out_of_range` in nextpnr 0.11). The 58 reset stages and
   the new block RAM copies of the engine have no regions of their own yet.

4. Drift tracking (review rows 4, 18 and 26) is checked only in simulation.
   The aligner now votes with every symbol the RS decoder corrects, so the
   first approach to an edge after a lock steps in time: the directed
   first-approach cases (75 ps peak jitter, 700 ps at 0.5 ps a frame, then
   0.05 ps a frame) fail 0 of 48 seeds in CI and 0 of 800 runs with a copy
   of the bench, against 47 of 800 before. In the lane bench's full list
   (outside CI) `drift_bounded_early` still fails seed 4301, on a later
   approach, in the first frame with any error, which no rule driven by
   errors can prevent; `errors_drift_early` now fails seed 4305 with a lock
   loss after a false step, where it passed before. Random votes come about
   2.5 times as often, so at a bit error rate of 1e-3 a false step comes
   about every 590,000 frames instead of 1.3 million (lane chapter,
   Tracking and re-centre). Drift faster than the interface's 0.05 ps a
   frame through an edge (0.25 and 0.5 ps a frame with 75 ps jitter) loses
   lock in every seed tried.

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

10. Line coverage (97.7 % on 2a28e63) leaves out lines of the block builder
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

15. The post-route checks ran on seed 1 of 95a34f2: every crossing inside
    its bound and no hold fault, but 240 structure faults in the lane elastic
    FIFOs, where the vote and the Gray conversion sat between the two
    synchroniser stages. f417ecf moves them behind the second stage; the check
    passed on an out-of-context routed lane slice and was not rerun on a
    routed design. The FIFO's read side now reaches 103.2 MHz alone against
    96.2. The IOLOGIC delay and reset inputs driven from fabric registers are
    not checked, and the lane bench's upset targets do not include the new
    second stages.

16. A flush time write reaches each elink slot at its next tick.
    `flush_write_open` (long set) writes the floor and back while blocks are
    open and every block equals the model, but both writes land where no
    block is as old as the new limit, and a write among the slots' ticks
    could reach slot 0 a frame later than slots 1 to 3, which the model, with
    one limit per lane, cannot follow. After a frame time cut by the first
    frame of a relock, the slots read the limit for one frame up to about 14
    cycles apart, instead of within the 5 cycles of one frame time's ticks.

17. Out of context the alignment engine misses its target: 89.6 to 93.1 MHz
    on seeds 1 to 4 against 96.2, after its entry copies moved into block RAM
    (101.0 MHz on seed 1 and 94.8 on seed 4 before). Its worst paths are 12 to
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

28. The elink decoder sees where a relocked frame lands in its 18-cycle grid
    only, so a frame that arrives more than 7 cycles later or more than 10
    cycles earlier than the free-running frame time ages every slot of the
    lane once more or once less than the model (builder chapter). Relocks at
    top level land 0 to 2 cycles earlier or at the same phase.

29. A `power_on_reset` of exactly one cycle leaves statistics word 0 and
    lane 0's level-2 word stale, because the fold's sum and result are not
    cleared in the first clear cycle. The supervisor never gives so short a
    reset; the monitors bench holds it 2 to 40 cycles.

30. The XOFF bound of 1.80 us (specification, Return link) leaves out the
    latency of the device's IDDRX2F and ODDRX2F, which the models do not
    have.
