Fill budget
~~~~~~~~~~~

The placement must leave room for timing-driven placement, the delay-first
mapping and three separated copies, and the busy output must still fit after
release. We therefore hold the whole design, every unit in, to 75 % of the
logic cells (62,730 TRELLIS_COMB) and 65 % of the flip-flops (54,366) as
packed by nextpnr with the flow's final mapping.

Packing turns the LUT-equivalents of the kept-hierarchy synthesis (LUT4, two
per CCU2C, two per DPR16X4) into 1.07 logic cells each on b0b283a (73,658
cells from 68,997), so the logic budget is about 58,700 LUT-equivalents. We
share out 57,000 of them and keep the rest as margin. Per lane slice this
leaves about 2,800 LUT-equivalents (3,000 logic cells) and 2,900 flip-flops,
against 3,671 and 3,212 on b0b283a.

======================================  ===========  ==========  =============================
Unit (all instances)                    LUT-equiv.   Flip-flops  Per lane
======================================  ===========  ==========  =============================
Lane capture, elastic FIFO, aligner     10,900       11,550      650 and 700, engine 500
Descrambler and RS decoder              8,960        5,760       560 and 360
Elink decoder and block builder         21,600       22,400      1,350 and 1,400
Merge, output and record FIFOs, mux     4,500        3,600
Transmitter and return receiver         2,200        1,600
Trigger decoder and counters            700          750
Register file, monitors, flash master   3,700        1,900
Slice glue, supervisor, clocks, events  4,440        6,200       240 and 350 per slice
Total                                   57,000       53,760
======================================  ===========  ==========  =============================

``scripts/report.py`` writes each unit against its budget into the run
record (``units.md``) from ``make breakdown``. The packed totals are in the
seed records.

Adders and comparators of up to six bits are mapped as LUT logic
(``flow/map_area.ys``), because nextpnr adds about two logic cells to every
carry chain. The alignment engine is left out. Its scan and tracking
decisions run through several short adders and comparators, and as logic
they took the engine from 92.3 and 93.1 MHz to 83.5 and 85.3 MHz out of
context (``runs/full-6d00831``).

Floorplan
~~~~~~~~~

The LFE5U-85F has four block RAM rows (Y 22, 46, 70 and 82), each of 52
DP16KD sites between X 4 and X 120. ``constraints/floorplan.py`` runs in
nextpnr before placement (``--pre-place``) and binds every DP16KD of the
design to a site:

============================  ========================================
Memory                        Sites
============================  ========================================
lane buffers 0 to 7           sites 0 to 15 of a row, two lanes a row
lane buffers 8 to 15          the last 16 sites of a row, two lanes a row
output FIFO (8 DP16KD)        middle of row Y 46
record FIFO (4 DP16KD)        row Y 46, right of the output FIFO
statistics RAM (2 DP16KD)     middle of row Y 70
reply queue (6 DP16KD)        beside the statistics RAM
trigger queue (7 DP16KD)      middle of row Y 82
monitors level-2 (4 DP16KD)   middle of row Y 82, after a free site
============================  ========================================

Lanes n and n + 8 share row n / 2. The eight RAMs of a lane buffer share its
address and port-A data nets, so they sit side by side and the rest of the
lane gathers around them. Left to itself the static placer spread each
buffer over the whole die, and the port-A and merge buses crossed it; on the
same netlist the floorplan cut the placer's wirelength by 13 % and the
router's overuse by more than half (``runs/full-a9259b2``). The record FIFO
sits beside the output FIFO, on the side of the output pins, because the
transmitter reads both. With the record FIFO in row Y 70 its read side was
placed 40 rows from the transmitter, and the output clock missed on two of
four seeds (``runs/full-94c3d27``).

Place and route
~~~~~~~~~~~~~~~

``flow/pnr.sh`` runs nextpnr with the static placer and router1. Router2
(with its alternative weights) did not converge on any netlist after 95a34f2:
on 2a28e63 it was still at about 750 overused wires after 1 h 40 min on every
seed, with the overuse in the middle of the die, where the shared units meet
the buses of all sixteen lanes. Router1 routed the same placements in about
ten minutes, and a whole run takes 21 to 35 minutes on this design.

``scripts/check_floorplan.py`` runs the floorplan inside nextpnr
(``--run``) on the synthesised netlist and fails unless every DP16KD gets a
site of its own and each lane's eight RAMs are adjacent in one row. The CI
netlist group runs it, and the broken floorplans in ``tests/cases/floorplan``
must fail it.

Copy regions
^^^^^^^^^^^^

The three copies of every triplicated group are to be placed in three
rectangles that do not overlap. A placement with these regions does not yet
route (runs/regions-eb885d3), so the flow applies them only with
``make pnr REGIONS_ON=1`` (``FLA_REGIONS=1`` for the floorplan script), and
the default seeds are placed without them. The floorplan check in CI binds
them on the synthesised netlist every time. ``constraints/regions.txt`` lists 51 of them: copies A, B
and C of each lane, and of the shared control. A copy is any instance named
``copy_a`` to ``copy_c`` or ending in ``_copy_a`` to ``_copy_c`` (the
``tmr_register`` copies, the ``*_ctrl`` copies and the command toggles). A
copy belongs to the lane whose path it lies under, and every other copy
(arbiter, register file, trigger decoder, supervisor, FIFO pointers,
transmitter, reset synchronisers and the shared units' reset stages) belongs
to the shared control. The reset stages of a lane and of an elink datapath
lie under the lane and its pair. The voters and the next-state
logic are not constrained, so the placer puts them beside the logic they
feed.

=====================  =================================  ====================
Regions                X (A, B, C)                        Y
=====================  =================================  ====================
lanes 0, 2, 4, 6       2-8, 9-15, 16-21                   band of the EBR row
lanes 1, 3, 5, 7       22-28, 29-35, 36-42                band of the EBR row
lanes 8, 10, 12, 14    84-90, 91-97, 98-103               band of the EBR row
lanes 9, 11, 13, 15    104-110, 111-117, 118-124          band of the EBR row
shared control         44-56, 57-69, 70-83                35-75
=====================  =================================  ====================

The bands are Y 2-25, 26-49, 50-72 and 73-93 for the EBR rows at Y 22, 46, 70
and 82. Each lane's strips lie over its own eight block RAMs, and the shared
strips lie around the output FIFO and the record FIFO in row Y 46. The bands share the 85 logic rows about evenly, since the block RAM rows
at Y 70 and Y 82 are only 12 apart.

A copy of one lane holds 284 flip-flops (alignment 89, builder 83, decoder 45,
packer 20, capture 16, FIFO write 15 and read 12, RS sequencing 4). A copy of
the shared control holds 1,149 flip-flops and 27 LUTs, most of them in the
arbiter (337), the register file (167), the trigger decoder (172) and the
engine (111). That is 17,160 cells, 29 % of the design's flip-flops. A lane
region has 120 to 154 tiles (960 to 1,232 flip-flops), so a lane's copy takes
23 % to 30 % of the flip-flops of its region. A shared region has 494 to 532
tiles, and a shared copy takes 28 % to 30 % of it. The 51 regions cover 81 %
of the logic tiles, since the lanes fill most of the die.

The floorplan does three things with the copies:

* Every copy cell is constrained to its region.
* The packer puts a flip-flop into the logic cell of the LUT on its ``DI``
  input. Where three copies load one next state, that LUT is paired with one
  of them, so the LUT (or its whole carry chain) is constrained to that copy's
  region as well. There are 5,561 such cells.
* The copy flip-flops and their paired LUTs are bound before placement,
  packed by clock, reset and enable into the tiles of their region nearest the
  block RAM row, eight to a tile. They are bound fixed. The refinement that
  follows legalisation swaps a weakly bound cell out of its region when another
  cell takes its site, and on seed 1 that moved 266 copy cells out. The 17
  carry chains that feed copies are left to the legaliser, which places the
  largest clusters first.

The binding is needed because both strict legalisers in nextpnr 0.11 fail on
region constraints alone in this design. A tile takes flip-flops of one clock
and one reset only, and neither legaliser rips up a LUT and flip-flop pair
that it has already placed. The copies are legalised after the unconstrained
pairs that the analytic placer put in the same tiles, so they can find no
legal site left in their region. The static legaliser has no attempt limit
per cell and did not finish in 26 minutes, and the HeAP legaliser stopped
with "Unable to find legal placement" on a next-state LUT of the aligner
(``runs/regions-eb885d3``). Packing four copies to a tile instead of eight
stalled the static legaliser again, because the copies then claim twice as
many tiles for their clocks and resets.

The regions add 71 % to 78 % to the placer's wirelength on seed 1, because
every copy's next-state net and voter nets now span three strips. That placement
had not routed after the time given to it, and the block RAM floorplan alone
routed in 709 iterations. Distributed RAM cells of a copy (the builder's context
memories) keep the slice of their cluster and are only held in the region,
because binding them to spare logic sites breaks the RAM clusters. On the
2a28e63 netlist with registered register-file ranges the regions then placed,
at a placer wirelength of 842,000 against 499,000 without them. The placement
estimate of the core clock fell to 39.0 MHz and that of the trigger clock to
35.2 MHz, and router1 made no headway (305,000 arcs left after 2,000
iterations, 290,000 after 93,000, 42 minutes). Closure with the regions is
still open.

``scripts/check_regions.py`` reads the placed or routed netlist written by
nextpnr and fails unless:

* each region line is well formed and a unit's three regions do not overlap;
* each region overlaps its unit's block RAM columns and reaches its row
  (the lane buffer, or the output FIFO for the shared control);
* every copy cell is placed, inside the region of its unit and letter;
* no two copies of one group have cells in the same region;
* every group has all three copies and every region holds a copy.

``make region-check`` runs it alone on a routed seed. ``make post-route`` runs
``scripts/signoff_seed.sh``, which runs the timing check, the region check, the
crossing check and the hold check on the seed and fails if any of them fails.
``make signoff`` does the same for every seed and passes when the committed
seed and at least one other pass. ``scripts/test_check_regions.sh`` runs it in CI on a hand-made placement
in ``tests/cases/floorplan/regions``, which must pass, and on nine variants of
it, which must each fail with their own message. ``scripts/check_floorplan.py``
also fails when a region holds no copy or overlaps another of its unit, with
``tests/cases/floorplan/region_overlap.py`` as its broken case.

Post-route checks
~~~~~~~~~~~~~~~~~

Two scripts read every routed seed: ``scripts/check_crossings.py`` finds and
bounds the clock domain crossings, and ``scripts/check_hold.py`` estimates hold
slack, which nextpnr-ecp5 does not report. Both read the routed netlist
(``--write``) and the JSON report written with ``--detailed-timing-report``, and
both fail when either file is missing or lacks the detailed net timing.
``scripts/report.py`` runs them for each seed folder and writes the run record.

The detailed net timing gives, for every register input and every launching
clock, the earliest and latest data arrival after the launching edge. Each
figure is clock-to-output plus routing plus logic along the fastest and the
slowest path. nextpnr takes the routed delay of a connection at the slow corner
and gives global clock nets zero delay, so neither figure contains clock skew.

Clock names
^^^^^^^^^^^

The clock of a register is the net on its ``CLK`` pin (``CLKA``/``CLKB`` for a
block RAM port, ``WCK`` for a distributed RAM write), followed back through
DCCA, ECLKSYNCB, ECLKBRIDGECS and CLKDIVF to the primitive that makes it. A
PLL output is named by its frequency, computed from the PLL dividers and a
40.08 MHz reference that must itself trace back to the bc pin, and by the side
of the CLKDIVF it passes.

============  ======================================================
Name          Source
============  ======================================================
bc            input pin that also feeds a PLL ``CLKI``
core          PLL output at 72.144 MHz, no divider
trigger       PLL output at 40.08 MHz, no divider
capture_l     CLKDIVF on the left side, 120.24 MHz
capture_r     CLKDIVF on the right side, 120.24 MHz
output        CLKDIVF on the right side, 100.2 MHz
supervisor    OSCG
none          PLL lock, other hard-block outputs, asynchronous pins
============  ======================================================

Anything else (a clock made in the fabric, a wrong divider, a PLL fed from
elsewhere) is reported as an unknown clock and fails the check.

Crossings
^^^^^^^^^

A crossing is a register input on one clock whose cone of logic reaches back
to a register on another clock or to a ``none`` source. Each one must pass
every rule below:

* The input is the ``DI`` or ``M`` pin of a slice flip-flop. A crossing into a
  block RAM port, an IOLOGIC register, a distributed RAM write or a ``CE`` or
  ``LSR`` pin is a fault.
* Nothing lies between the launching register and that flop, except a 2-of-3
  voter (or its complement) on three launching registers. The voter is allowed
  because a majority is monotone, so three copies that switch together cannot
  make it glitch. The supervisor's clock-event toggles cross this way, while
  each copy of a domain reset synchroniser samples one supervisor flop.
* The flop is the first stage of a synchroniser. Its output reaches only
  flip-flops on the same clock, directly or through a 2-of-3 voter, which is
  how ``reset_sync`` and ``flag_sync`` vote their second stage.
* The clock pair appears in the bounds file, and the latest arrival at the first
  stage is within its bound. The bound includes clock-to-output.

The bounds file (``constraints/crossings.txt``) repeats the table in
Clock domain crossings as lines of from clock, to clock, bound in ns (``-``
for asynchronous by design) and a name. ``*`` matches any clock. A line
``input NAME`` marks an input pin that is timed by its own I/O budget and not
synchronised (``flash_miso``). Every bound is checked against the latest
arrival, which also bounds the skew between the bits of a gray pointer.

A line ``held FROM TO SOURCE SINK`` lifts the synchroniser rule for held data
between the named registers (cell-name patterns with ``*``) on that clock
pair. Every other rule still applies, and the sink flop must also have its
``CE`` driven by logic. A held line that matches no crossing is a fault, so a
renamed register cannot leave a stale exception behind. Only the register
command fields are listed, and the rule that makes them safe is asserted in
``command_receiver``.

A distributed RAM is treated as storage. Its write pins (``WAD``, ``WD``,
``WRE``) are register inputs on the write clock, and only the read address
leads through to its output. ``TRELLIS_RAMW`` is followed bit by bit, as the
fixed slice wiring it is, from each write pin back to the one input that drives
it. Dual-clock block RAMs and distributed RAM read in another domain are listed
separately with their two clocks. Their data is kept safe by the FIFO
pointers, which are crossings in their own right.

The check lists, without judging them, the IOLOGIC pins driven from another
domain that are not data pins: the DELAYF controls (``LOADN``, ``MOVE``,
``DIRECTION``) from the aligner and the gearbox reset ``LSR`` from the
supervisor. nextpnr times them against the capture clock, but DELAYF has no
clock and the gearbox reset is released by the start-up sequence. Outputs to
pins and asynchronous hard-block inputs (ECLKSYNCB ``STOP``, CLKDIVF ``RST``)
are not crossings.

Hold
^^^^

For every register input fed from a register on the same clock, the hold check
takes the earliest arrival from the report and scales its routing down to the
fast corner. Because the report does not split the earliest arrival into its
parts, everything after the fastest clock-to-output is scaled, which also
shortens the logic delays and errs on the safe side:

``fastest = 0.378 + 0.5 x (earliest - 0.378)``

``slack = fastest - hold - 0.25``

==========================  ================  ======================================
Figure                      Value             Source
==========================  ================  ======================================
clock-to-output, slice      0.378 ns          Trellis speed-7 cell database,
                                              SLOGICB, the smallest figure
hold, slice ``DI``/``M``    0.268, 0.269 ns   Trellis speed-7 cell database,
                                              SLOGICB, the largest figure
hold, other pins            per pin           Trellis speed-7 cell database
                                              (SLOGICB, SDPRAME, DP16KD), the
                                              largest figure
fast-corner routing         0.5 x routed      (assumed) 95% of the interconnect
                                              classes in the Trellis speed-7
                                              database have a minimum of at least
                                              half their maximum
clock skew                  0.25 ns           (assumed)
==========================  ================  ======================================

The skew figure has no data sheet source. Every primary clock reaches its
flops through the same chain of centre mux, quadrant spine and row branch
(Project Trellis documentation, Global Routing), so two flops see different
clock delay only through their position on the spine and the branch. nextpnr
gives these nets zero delay and the Trellis database has no timing for them
(nextpnr pull request "Add clock skew and hold time checks"), so the figure
cannot be derived from the tools. It must be confirmed before release.

The check does not cover:

* hold between clocks, including the phase-related PLL outputs;
* the edge clocks and the IOLOGIC paths they time (IDDRX2F, ODDRX2F);
* reads of distributed RAM, whose write-clock-to-output path nextpnr does not
  model;
* distributed RAM write pins that ``TRELLIS_RAMW`` ties to a constant (the
  upper address bits of a shallow memory). They have no launching register,
  so nextpnr gives them no timing and the check passes over them;
* real fast-corner cell delays, since it uses the smallest database figure at
  one corner;
* skew that grows with distance. The same 0.25 ns is applied to neighbours and
  to flops at opposite corners of the die.

The result is sensitive to the skew figure. On the stand-in top level the
worst path is a supervisor flop feeding its neighbour, earliest arrival
0.740 ns and 0.040 ns of slack. At 0.30 ns of skew it would fail by 0.010 ns.

Results on the stand-in top level
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top level with the stand-in for ``fla_core`` (seed 2, static placer)
gives the figures below. They show the checks working on real routing. The
crossings with a bound, which sit in ``fla_core``, are not yet present.

==========================  =======  =========  ==========
Crossing                    Count    Worst ns   Bound
==========================  =======  =========  ==========
bc to supervisor            3        4.56       asynchronous
core to capture_l (busy)    3        2.69       asynchronous
none to supervisor          12       n/a        asynchronous
supervisor to every domain  63       3.96       asynchronous
==========================  =======  =========  ==========

==========  ======  ==============  ==========
Clock       Inputs  Earliest ns     Slack ns
==========  ======  ==============  ==========
bc          4       4.339           1.841
capture_l   29      1.027           0.183
capture_r   19      1.093           0.218
core        47      1.055           0.198
output      195     1.135           0.238
supervisor  138     0.740           0.040
trigger     3       1.057           0.200
==========  ======  ==============  ==========

``scripts/test_checks.sh`` runs both checks on a small hand-made netlist in
``tests/cases/crossings/base.json``, which must pass, and on 21 variants of it,
which must each fail with their own message: logic before the synchroniser, a
bound exceeded, a missing routed delay, a first stage without a second, a
fabric clock, a wrong PLL divider, a clock pair outside the table, a crossing
into a block RAM address, a PLL lock through logic, a negative hold slack, a
register input without timing, and a report without detailed net timing for
each check. The base also holds a lane FIFO memory (``TRELLIS_RAMW`` and a
DPRAM slice) and one held command field. Their variants are a gate between the
memory and the synchroniser, a read address from the write domain, write data
from the read domain, held data into an unlisted register, held data without
an enable, a held line that matches nothing, and an untimed write address
reached through ``TRELLIS_RAMW`` or straight from the fabric.
