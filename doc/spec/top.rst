Top level
~~~~~~~~~

``fla_top`` holds the pins, the ECP5 clock and I/O primitives, the
supervisor, one reset synchroniser per domain, the trigger decoder with its
three reset stages and ``fla_core``. Every primitive is instantiated by name in ``rtl/ecp5/`` so that
the behavioural models in ``sim/ecp5/`` and the synthesis library fit the same
ports. The fabric sees only plain clocks, resets and 4-bit gearbox words.

=================  ======  =====  =========================================
Port               Dir     Width  Use
=================  ======  =====  =========================================
``bc_clk``         in      1      40.08 MHz bunch-crossing clock, LVDS
``lane``           in      16     lane pairs, LVDS, 480.96 Mb/s
``trigger_in``     in      1      trigger channel, LVDS, 80.16 Mb/s
``return_in``      in      1      return link, LVDS, 100.2 Mb/s
``out_data``       out     16     output link pairs, LVDS, 400.8 Mb/s
``out_clock``      out     1      forwarded clock, LVDS, pattern 1010
``busy_out``       out     1      busy to the trigger system, LVDS
``flash_cs_n``     out     1      SPI flash select, LVCMOS33
``flash_mosi``     out     1      SPI flash data out, LVCMOS33
``flash_miso``     in      1      SPI flash data in, LVCMOS33
``flash_wp_n``     out     1      held high, LVCMOS33
``flash_hold_n``   out     1      held high, LVCMOS33
``reset_n``        in      1      board reset, LVCMOS33, pull-up
``led``            out     4      status, LVCMOS33
=================  ======  =====  =========================================

The flash clock has no port. It leaves on the dedicated MCLK pin through
``USRMCLK``.

The LEDs show, from bit 0: every domain released, all three PLLs locked, any
lane locked, busy.

I/O cells
^^^^^^^^^

=================  ==========================  =============================
Cell               Primitives                  Clocks
=================  ==========================  =============================
``lane_input``     DELAYF, IDDRX2F             left or right edge clock
``return_input``   IDDRX2F                     output edge clock
``trigger_input``  IDDRX1F                     ``clk_trigger``
``output_pair``    ODDRX2F                     output edge clock, or the
                                               left edge clock for busy
=================  ==========================  =============================

Gearbox bit 0 is first on the wire in both directions. DELAYF starts at the
aligner's starting tap (64, ``lane_pkg::TAP_START``) in ``USER_DEFINED`` mode
and is stepped by the aligner in ``fla_core``.
Every IDDRX2F and ODDRX2F reset is tied to the CLKDIVF reset, as the
start-up sequence below requires.

Busy is driven from the core domain but leaves on the left side, where only
the left edge clock exists. It is therefore moved into the left capture
domain by a triplicated two-flop synchroniser and repeated on all four
gearbox bits.

Pin and bank plan
^^^^^^^^^^^^^^^^^

We read every pin, bank and pair from the Trellis database for the LFE5U-85F
in CABGA554. A pair is named by its true pin. The side banks bond out as
follows:

======  =====  ============  ============
Bank    Side   A/B pairs     C/D pairs
======  =====  ============  ============
7       left   8             8
6       left   12            12
2       right  8             8
3       right  12            12
======  =====  ============  ============

The right side therefore has the 20 A/B pairs that the plan assumes. The 16
output pairs and the forwarded clock take 17 of them. Bank 2 has exactly 8
C/D pairs, which take the 8 right lanes.

All eight left lanes fit in bank 7 with the bc pair, the trigger pair and the
busy pair. We keep them there, so the left side needs one edge clock and no
bridge. Bank 6 carries no signal and stays at 2.5 V.

======  =====  ======================  =====================================
Bank    VCCIO  Signal                  Pins (true pin of each pair)
======  =====  ======================  =====================================
7       2.5 V  ``bc_clk``              C2 (ULC_GPLL0T_IN, A/B)
7       2.5 V  ``lane[0..7]``          C4, B1, E3, E4, H5, H4, M6, N6 (C/D)
7       2.5 V  ``trigger_in``          D4 (A/B)
7       2.5 V  ``busy_out``            F2 (A/B)
2       2.5 V  ``lane[8..15]``         C23, B26, E24, E23, H22, H23, M21,
                                       N21 (C/D)
2       2.5 V  ``out_data[0..6]``      D23, D25, F25, F22, J21, K22, K23 (A/B)
3       2.5 V  ``out_clock``           H24 (A/B)
3       2.5 V  ``out_data[7..15]``     K25, L25, N26, P23, R23, V23, W23,
                                       T24, P25 (A/B)
3       2.5 V  ``return_in``           U26 (C/D)
8       3.3 V  ``flash_cs_n``          AB2 (SN/CSN)
8       3.3 V  ``flash_mosi``          AE2 (D0/MOSI)
8       3.3 V  ``flash_miso``          AD2 (D1/MISO)
8       3.3 V  ``flash_wp_n``          AF2 (D2)
8       3.3 V  ``flash_hold_n``        AE1 (D3)
0       3.3 V  ``reset_n``             B4
0       3.3 V  ``led[0..3]``           A4, D5, C5, E6
======  =====  ======================  =====================================

The forwarded clock sits on the first bank 3 pair, next to the bank boundary,
so that it is near the middle of the 16 data pairs. Spare pairs are the bank 2
pair at C25 (URC_GPLL0T_IN), the bank 3 pairs at V26 and V24, the bank 7 A/B
pairs at D2, F5, J6, K5 and K4, and all of bank 6.

Every LVDS input has the on-chip 100 ohm termination (``DIFFRESISTOR=100``).
Only ``bc_clk`` has a frequency constraint. nextpnr derives every other clock
from it through the PLL and divider settings.

The pin plan is checked by ``scripts/check_lpf.py`` against the Trellis
database. The check fails on any of these:

* a port of ``fla_top`` without a pin or IO_TYPE, or a constraint for a name
  that is not a port;
* a pin that is not bonded in CABGA554, or a pin used twice, counting the
  complement pin of every LVDS pair;
* an LVDS port on a complement pin, an LVDS port outside banks 2, 3, 6 and 7,
  or an LVDS output on anything but the A pin of an A/B pair;
* a bank with two VCCIO values, or a bank whose VCCIO differs from 2.5 V on
  the sides and 3.3 V elsewhere;
* a signal outside the banks of the table above, or a flash signal off its
  configuration pin;
* ``bc_clk`` off the true pin of a PLL input pair, or without a 40.08 MHz
  frequency constraint.

``scripts/test_check_lpf.sh`` runs the check on the real LPF, which must pass,
and on every case in ``tests/cases/lpf/``, which must fail with its expected
message. A case is the real LPF with some lines dropped and its own lines
added.

Clock plan
^^^^^^^^^^

The three PLLs use internal feedback (``FEEDBK_PATH="INT_OP"``) with
``CLKI_DIV = 1``, so each phase detector runs at 40.08 MHz. Both VCOs lie
inside the 400 to 800 MHz range of the ECP5 PLL.

=====  ===========  =========  ==========  ======  =============================
PLL    Site         CLKFB_DIV  VCO         Output  Divider and use
=====  ===========  =========  ==========  ======  =============================
A      EHXPLL_UL    6          721.44 MHz  CLKOP   /3, 240.48 MHz, left ECLK
A                                          CLKOS   /10, 72.144 MHz, core
A                                          CLKOS2  /18, 40.08 MHz, trigger
B      EHXPLL_UR    6          721.44 MHz  CLKOP   /3, 240.48 MHz, right ECLK
C      EHXPLL_LR    5          601.2 MHz   CLKOP   /3, 200.4 MHz, output ECLK
=====  ===========  =========  ==========  ======  =============================

The sites are fixed with ``BEL`` attributes, because without them the placer
put PLL C in the lower-left corner, far from the banks it feeds. PLL A takes
``bc_clk`` beside its input pin, and PLLs B and C take it over the primary
clock network. ``CLKFB`` is wired to ``CLKINTFB``. Every output has
``CPHASE = 1``, the count of CLKOP, so the outputs of one PLL are in phase.
The phase of any output to the bc pin is not compensated and is unknown.

======================  ========  ==================  =======================
Edge clock              Bank      ECLKSYNCB input     CLKDIVF /2 output
======================  ========  ==================  =======================
``eclk_left``           7         PLL A CLKOP         ``sclk_left``, 120.24 MHz
``eclk_right``          2         PLL B CLKOP         ``sclk_right``, 120.24 MHz
``eclk_out``            2 and 3   ECLKBRIDGECS        ``sclk_out``, 100.2 MHz
======================  ========  ==================  =======================

The output edge clock passes ECLKBRIDGECS and one ECLKSYNCB, which nextpnr
maps to the bridge synchroniser and routes to both right banks. A second
ECLKSYNCB after the bridge cannot be placed. Both bridge inputs are tied to
PLL C because a constant on the unused input has no dedicated route.

The supervisor runs on OSCG with ``DIV = 8``, 38.75 MHz nominal. No DCCA is
instantiated. nextpnr puts the five fabric clocks on the primary network
itself, and the supervisor stops the edge clocks at ECLKSYNCB, which is the
only gating the start-up needs.

Crossings that the top level adds to the table in Clock domain crossings:

=========================  ====================  ==============================
Crossing                   From, to              Synchroniser
=========================  ====================  ==============================
bc activity (bc / 16)      bc, supervisor        2 flops per copy, each voted
PLL lock, ``reset_n``      none, supervisor      2 flops per copy, each voted
clock events               supervisor, core      toggles, ``flag_sync``
busy                       core, capture_l       level, ``flag_sync``
=========================  ====================  ==============================

``flag_sync`` is three ``flag_sync_ctrl`` copies. Each copy samples the input
into its own first flop, and the three second flops are voted, so a flip or a
late metastable resolution in one copy is outvoted. Its flops have no reset
and follow the input through any domain reset, so a domain reset never makes
a false event.

Supervisor and start-up
^^^^^^^^^^^^^^^^^^^^^^^

The supervisor state is held in three ``tmr_register`` copies (``copy_a`` to
``copy_c``). ``supervisor`` votes them once, computes the next state from the
voted state and loads all three copies with it. Every control is a flop in
each copy and leaves through the same vote, except the domain releases and
``powered``. Those leave unvoted, copy ``a`` to copy ``a`` of each reset
synchroniser and so on, because a shared voter in front of the synchronisers
can be merged with other logic by synthesis. The first stage of the pin
synchronisers is part of the state, so each copy samples the pins into flops
of its own and the vote is taken before the second stage.

=======  ==========================  =======  ==========================
Bits     Field                       Bits     Field
=======  ==========================  =======  ==========================
37       ``reset_n``, first stage    19:17    phase
36       bc activity, first stage    16:9     timer
35:33    PLL locks, first stage      8        ECLKSYNCB stop
32       powered                     7        dividers running
31       ``reset_n`` seen            6:3      release of trigger, output,
                                              core, capture
30       bc activity seen            2        lost toggle
29       bc activity, last           1        returned toggle
28:26    PLL locks seen              0        lost event pending
25:20    watchdog
=======  ==========================  =======  ==========================

Nothing resets the supervisor. The copies take ``INIT`` zero, so they start
from configuration in the hold phase with every domain in reset and the
dividers in reset, and simulation starts there too (specification, Start
values).

The clock is good while all three PLL locks are high and the watchdog has
seen an edge of bc / 16 within the last 32 oscillator cycles (0.83 us
nominal). Any bad cycle, or ``reset_n`` low, returns the supervisor to the
hold phase at once.

=========  ===================================================  ============
Phase      Outputs                                              Leaves after
=========  ===================================================  ============
hold       STOP low, CLKDIVF in reset, every domain held        255 cycles of
                                                                good clock
stop       STOP high                                            9 cycles
divide     STOP high, CLKDIVF and gearboxes released            9 cycles
start      STOP low                                             9 cycles
capture    left and right capture released                      9 cycles
core       core released                                        9 cycles
output     output released                                      9 cycles
run        trigger released                                     clock bad
=========  ===================================================  ============

The stop, divide and start phases are the ECP5 edge-clock start-up: the edge
clocks are stopped, the dividers and every gearbox leave reset while no edge
clock runs, and the edge clocks restart together. All dividers and gearboxes
then start on the same ECLK edge. One phase lasts 9 cycles, 232 ns nominal,
and start-up takes 310 cycles, 8.0 us, after the clock is good.

Each domain reset comes from ``reset_sync`` and the local stages, all on that
domain's own clock, so a domain sees its reset only while its clock runs. When bc is lost the PLL
outputs may stop, and the reset takes effect on the first edges after the
clock returns, ahead of the release.

When the clock goes bad after the capture domains were released, a lost
event is kept pending. In the next run phase the supervisor toggles the lost
flag on the first cycle and the returned flag 8 cycles later, so the core
receives the clock lost and clock returned events in that order.

I/O timing budgets
^^^^^^^^^^^^^^^^^^

Figures marked (assumed) are not from a data sheet or a measurement and must
be confirmed for the board. Static skew does not appear in the lane and return
budgets, because both receivers find their own sampling point.

Lanes, 480.96 Mb/s, one IDDRX2F sample per bit:

=====================================================  ==========
Item                                                   ps
=====================================================  ==========
unit interval                                          2079
transmitter jitter, peak to peak (assumed)             -400
channel intersymbol interference (assumed)             -250
IDDRX2F setup and hold window (assumed)                -300
240.48 MHz edge clock jitter, peak to peak (assumed)   -120
DELAYF step, half of 25 ps                             -13
margin left for drift between tracking steps           996
=====================================================  ==========

DELAYF spans 128 taps of 25 ps, 3.2 ns, which is more than one unit interval,
so the tap can always reach the eye centre. A re-centre loads DEL_VALUE (64)
from a tap within 16 of either end, which moves the sampling point by 48 to
60 taps and leaves it within 370 ps of the centre of the neighbouring eye,
inside the 498 ps half of the margin above.

Output link, 400.8 Mb/s, forwarded clock edge-aligned with the data:

=====================================================  ==========
Item                                                   ps
=====================================================  ==========
unit interval                                          2495
200.4 MHz edge clock jitter, peak to peak (assumed)    -150
ODDRX2F output skew across banks 2 and 3 (assumed)     -250
board skew between pairs (assumed)                     -100
left for the receiver's own deskew and sampling        1995
=====================================================  ==========

Return link, 100.2 Mb/s, four IDDRX2F samples per bit at 2495 ps spacing.
The picked sample lies within 1247 ps of the bit centre, so at least 3742 ps
remain to either bit edge. Against 1000 ps of sender jitter (assumed) and
300 ps for the IDDRX2F window (assumed), 2442 ps of margin remain.

Trigger channel, 80.16 Mb/s, one IDDRX1F sample on each edge of
``clk_trigger``. The unit interval is 12475 ps. Internal feedback leaves the
phase of ``clk_trigger`` to the trigger data fixed but unknown, within
2000 ps (assumed) on top of 2000 ps of sender jitter and skew (assumed) and a
1000 ps IDDRX1F window (assumed). This leaves 7475 ps, more than half the
unit interval, so at most one of the two sampling edges can be marginal. If
the board shows it is, ``CLKOS2_CPHASE`` moves the sampling point in steps of
one VCO period, 1386 ps. A shift of a whole unit interval only swaps A and B,
which the decoder finds from the idle levels.

SPI flash, SCK from ``USRMCLK`` at 18.036 MHz, the core clock divided by
four (Flash access). The flash changes MISO after a falling SCK edge, and the
master samples it three core cycles (41.6 ns) after the core edge that
launched that falling edge. A flash clock-to-output of 8 ns (assumed) and
10 ns of pad, board and input delay in both directions (assumed) leave
23.6 ns of setup. The next change comes one core cycle after the sample plus
the same delays, which is the hold margin (13.9 ns with a flash output hold
of zero). MOSI changes with the falling SCK edge and is sampled by the flash
two core cycles (27.7 ns) later, which covers any skew between the MOSI pad
and the MCLK path.

``reset_n`` is asynchronous and synchronised in the supervisor. The LEDs have
no timing requirement.

Results
^^^^^^^

The top level has been placed and routed with a stand-in for ``fla_core``
that only keeps every pin in use, so the figures below say that the clock
and I/O structure is legal and nothing about the fabric. nextpnr reported
these clocks (seed 1, static placer):

=========================  ============  ============
Clock                      Constraint    Fmax
=========================  ============  ============
``bc_clk``                 40.08 MHz     538 MHz
``clk_trigger``            40.08 MHz     658 MHz
``clk_core``               72.14 MHz     173 MHz
``sclk_out``               100.20 MHz    136 MHz
``sclk_left``              120.24 MHz    213 MHz
``sclk_right``             120.24 MHz    193 MHz
``clk_osc``                38.75 MHz     144 MHz
=========================  ============  ============

The edge clocks have no fabric loads and are not listed. nextpnr derived
240.5 MHz for both capture edge clocks and 200.4 MHz for the output edge
clock, and put ``eclk_left`` on bank 7 ECLK0, ``eclk_right`` on bank 2 ECLK1
and ``eclk_out`` on ECLK0 of banks 2 and 3. The bitstream packs.

These figures were taken with the trigger decoder as a port-only stand-in,
so its IDDRX1F was removed by synthesis in that run.
