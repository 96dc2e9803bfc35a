Lane front end
~~~~~~~~~~~~~~

Each lane passes through three modules. ``lane_capture`` packs the IDDRX2F
output into 20-bit words in the capture domain of its side. ``lane_fifo``
carries the words into the core domain. ``lane_align`` reads one word every
third core cycle, cuts a 120-bit frame at any bit offset, searches for the
header, drives the DELAYF pins and decides which frames are delivered. One
``align_engine`` in ``fla_core`` serves the sixteen aligners one at a time. It
runs the eye scan of a newly locked lane and the tracking loop of the
delivering lanes, and it moves the tap of the lane it serves. All control
state of these modules is triplicated as described under Triplication, and
every data register is single.

The two sides of the FIFO run at exactly the same word rate (120.24 MHz / 5
and 72.144 MHz / 3, both 24.048 Mword/s) because both clocks come from the
bunch-crossing clock. The FIFO level therefore only moves with phase wander,
and the aligner never stops or doubles a read.

Ports in addition to those under Unit boundaries:

==================  ============  ============================================
Module              Port          Meaning
==================  ============  ============================================
``lane_capture``    ``clk``       sclk of its side, 120.24 MHz
                    ``reset``     capture domain reset
``lane_fifo``       ``wr_clk``    sclk of its side
                    ``wr_reset``  capture domain reset
                    ``rd_clk``    core clock
                    ``rd_reset``  core domain reset
``lane_align``      ``clk``       core clock
                    ``reset``     core domain reset
``align_engine``    ``clk``       core clock
                    ``reset``     core domain reset
==================  ============  ============================================

Capture
^^^^^^^

The four IDDRX2F bits of each sclk cycle are shifted in ``q[0]`` first. After
five cycles the word is complete, and ``wr_en`` is asserted for one cycle with
the word on ``wr_word``, bit 19 received first. The word phase counter (0 to 4)
is the only control state.

Elastic FIFO
^^^^^^^^^^^^

The FIFO holds 16 words of 20 bits in distributed RAM (five DPR16X4). Both
pointers are 5 bits, the top bit telling full from empty. The write pointer is
sent across in Gray code and passes two flip-flops in the core domain. The
first stage (``lane_fifo_crossing``) has one flip-flop per write copy, each
sampling its own copy, so no voter sits in front of the crossing. The second
stage is part of the read copies and is loaded with the vote of the three
first stages, which is a valid Gray value because the three copies differ by
at most one count.

``rd_level`` is the synchronised write count minus the read count.
``rd_word`` is read combinationally at the voted read pointer, in the cycle of
``rd_en``.

``rd_error`` is set and held until ``restart`` in any of these cases:

* a read when ``rd_level`` is 0,
* ``rd_level`` of 15 or more. The synchronised write pointer lags the true one
  by at most one word, so at a level of 15 no unread word has been overwritten
  yet.
* the write side has left reset within the last seven sclk cycles. The writer
  drops words during that time and holds a quiet flag, which crosses through
  its own two flip-flops. A capture reset of any length is seen this way, also
  one too short to move the pointers by a full word.

``restart`` sets the read pointer to the synchronised write pointer (level 0)
and clears ``rd_error``. The reader waits until ``rd_level`` reaches 8 before
it reads again. From there the level may wander by 6 words either way before
an error is raised, which is about 250 ns of phase movement between the two
clock trees.

Aligner cadence
^^^^^^^^^^^^^^^

While framing, the aligner counts core cycles 0 to 17. It reads in cycles 0,
3, 6, 9, 12 and 15 (word slots 0 to 5). Each word is joined to the one before
it and shifted left by ``shift`` (0 to 19) bits, and the top 20 bits enter a
120-bit assembly register two cycles after the read. Three cycles after slot
``slot`` is read, the assembly register is copied to ``frame``.
``frame_valid`` is asserted in cycle 1, exactly every 18 cycles, whatever the
offset. The bit offset reported in the status is ``offset = 20 * slot +
shift``.

An offset change reaches the frames as follows:

* a change of ``slot`` alone takes effect at the next frame, since only the
  copy time moves,
* a change of ``shift`` spoils the next frame, which holds words shifted both
  ways, and takes effect at the one after.

The aligner ignores the frames it knows to be spoiled, and five frames after
every tap move. Five frames (90 cycles) cover the data still in the FIFO (up
to 15 words, 45 cycles) and in the assembly register.

``frame_count`` counts the frames presented since reset. In the cycle of
``frame_valid`` it already includes the frame presented, so the first frame
after reset carries 1. It is a plain register, as is ``relock_count``,
because a flip there is no worse than a link error.

RS feedback
^^^^^^^^^^^

The aligner expects one ``rs_valid`` per frame, between 1 and 17 cycles after
``frame_valid``. A frame is good when its header is good
(``rs_header_ok``) and neither codeword is uncorrectable
(``rs_uncorrectable``). The feedback is registered in the triplicated state,
so it arrives in cycles 3 to 19 and never meets the local header check of the
presented frame, which is made in cycle 2.

The engine counts errors per frame as a bad header, plus an uncorrectable
frame, plus the corrected symbols (``rs_corrected``), during the eye scan and
the tracking loop alike.

Header search and lock
^^^^^^^^^^^^^^^^^^^^^^

After reset the aligner pulses ``restart``, holds ``delay_loadn`` low for four
cycles (the tap returns to ``DEL_VALUE``, 64) and waits for the FIFO to reach
half full. It then searches one offset at a time:

* a presented frame with a bad local header check moves to the next offset,
* a frame with a good header whose feedback is not good also moves on,
* eight good frames in a row give lock.

The search steps ``slot`` first and ``shift`` after every sixth step, so that
only one step in six costs a spoiled frame. A full pass over the 120 offsets
takes at most 140 frames, plus about one frame for each of the wrong offsets
whose header happens to match (one in 16).

When a pass of 120 offsets ends without lock, the sampling point may sit on
the data edges, where jitter corrupts about a quarter of the bits. The lane
then moves its tap by half a bit period (42 taps, towards the middle of the
range) and starts a new pass. The lane does this move itself, so it never
waits for the engine during the search.

After lock the lane waits in the queue for the engine (mode ``QUEUE``,
``locked`` asserted).

Alignment engine
^^^^^^^^^^^^^^^^

The engine serves one lane at a time. A lane locked by its search is queued
for the eye scan, and a delivering lane is visited round robin for tracking.
Scan requests go first. When no scan waits, the engine steps through the
lanes in order and visits each delivering lane. While it serves a lane the
engine owns that lane's tap. It sends a goal tap, the lane moves towards it,
one tap per ``delay_move`` pulse, and the engine waits until the tap it
reads back equals the goal. It then skips five frame results and counts the
errors of the following frames.

Eye scan. The tap is moved to 4 and stepped by 8 taps up to 124 (16 steps).
At each step the engine counts the errors of 16 frames. A step is clean when
the count is zero. The tap is parked at the centre of the widest run of clean
steps (``4 * (first + last) + 4``). Of two equally wide runs the one whose
centre is nearer step 7.5 is taken. If no step is clean the tap returns to
where the search locked. The engine then tells the lane to relock and leaves
it.

Past an eye edge the sampled stream slips by one bit, so the header is always
wrong there. The scan therefore sees only the eye of the locked offset, and
nothing it sees is delivered or counted in the statistics.

Relock. The lane skips five frames and then counts eight good frames in a row.
A bad frame sends it back to the header search. After the relock run
``delivering`` is set, and the next frame is presented with
``frame_deliver`` and ``frame_first``. ``locked_event`` is asserted together
with ``frame_first``. Errors during the search, the scan and the relock run
never count as loss of lock. The statistics must count only frames presented
with ``frame_deliver``.

Tracking. A visit counts the errors of 64 frames at the parked tap. If there
are none, the engine moves on. Otherwise it dithers:

1. the tap moves one step down and the errors of 64 frames are counted,
2. the tap moves one step up from the centre and 64 frames are counted,
3. the tap returns to the centre, moved one step towards the side with fewer
   errors, and stays if both are equal.

After a step the dither is repeated at once, up to four steps in one visit,
so that the sampling point keeps moving inwards until both sides are equally
clean, and one noisy lane cannot hold the engine. Frames stay delivered while
the tap moves by one step, because RS still corrects the errors this causes.
When a scan request arrives, the visit ends after the measurement in progress,
with the tap back at the centre.

Re-centre. When the tracking centre falls below 8 or rises above 119, the
sampling point must move by one bit period (83 taps). The move crosses a data
edge while traffic flows, so we treat it as a realignment. The engine sends a
re-centre command, the lane stops delivering (``lock_lost`` is pulsed) and
moves its offset by one bit (up when the tap increases). The engine moves the
tap 83 taps towards the middle and tells the lane to relock. If the relock run
fails, the header search takes over.

Loss of lock
^^^^^^^^^^^^

Lock is lost on four bad headers in a row among delivered frames, or on
``rd_error``. Loss clears ``delivering`` before the next frame, pulses
``lock_lost``, increments ``relock_count`` (saturating at 255) and returns to
the header search, or to the FIFO restart after ``rd_error``. The tap is kept.
A served lane that leaves the mode its job expects is dropped by the engine
within eight cycles.

The elink decoder restarts its elinks on ``lock_lost``, and the pulse does not
pass through the RS decoder. A realign, ``rd_error``, disable or re-centre can
come while the last delivered frame is still in the RS decoder. The pulse then
waits until the cycle after that frame leaves the descrambler, so the frame is
decoded whole. A loss on bad headers is decided on the result of the last
frame, so its pulse is never held.

Engine buses
^^^^^^^^^^^^

``lane_align`` has two more ports, ``engine_up[ENGINE_UP_BITS-1:0]`` and
``engine_down[ENGINE_DOWN_BITS-1:0]`` (15 and 10 bits, set in ``lane_pkg``).
``align_engine`` takes the sixteen of each as ``lanes_up[16*ENGINE_UP_BITS-1:0]``
and ``lanes_down[16*ENGINE_DOWN_BITS-1:0]``, lane ``k`` at bit ``k *
ENGINE_UP_BITS`` and ``k * ENGINE_DOWN_BITS``.

=========  ========  ===================================================
Bits       Field     Meaning, lane to engine
=========  ========  ===================================================
0          queue     locked by the search, waiting for the scan or in it
1          track     delivering
2          result    RS feedback of one frame (``rs_valid`` while queued
                     or delivering)
3          header    ``rs_header_ok``
4          uncorr    ``rs_uncorrectable``
7:5        corr      ``rs_corrected``
14:8       tap       the lane's tap
=========  ========  ===================================================

=========  ========  ===================================================
Bits       Field     Meaning, engine to lane
=========  ========  ===================================================
0          serve     the engine owns the tap of this lane
2:1        command   one-cycle pulse: 1 relock, 2 re-centre with the tap
                     and offset going up, 3 going down
9:3        goal      tap to move to while served, the same on every lane
=========  ========  ===================================================

Control bits on both buses come from the sender's voted state, so every copy
of the receiver sees the same value and a flip in one copy of the sender never
crosses. Result fields 3 to 7 are RS data and pass unvoted. The receiver
registers what it takes from the bus in input registers that belong to its
triplicated state, so they are voted with it. The next state is computed once
from the vote, and an upset in one input register of a single copy would
otherwise reach all three copies. The engine judges the tap it reads back and
the lane mode only from the eighth cycle after it sent a goal or command,
which covers the four-cycle round trip.

DELAYF
^^^^^^

The aligner drives ``DELAYF`` in ``USER_DEFINED`` mode with ``DEL_VALUE``
equal to ``TAP_START`` (64). We use the ports as described in the ECP5 and
ECP5-5G High-Speed I/O Interface technical note, section on input and output
delay:

* ``LOADN`` low returns the delay to ``DEL_VALUE``,
* each ``MOVE`` pulse moves the delay by one tap,
* ``DIRECTION`` 0 increases the delay and 1 decreases it.

``MOVE`` rises only in cycles 0, 4, 8 and 12 of the frame cadence and is high
for one cycle, so four taps are moved per frame. ``DIRECTION`` is changed only
while ``MOVE`` is low and at least one cycle before it rises. The aligner
keeps its own tap count (``tap``) and never moves past 0 or 127, so ``CFLAG``
is not used. The step of 25 ps per tap is assumed, not measured. With it, 83
taps make one bit period (2.079 ns) and the 128 taps span 1.54 bit periods.

Budgets
^^^^^^^

The requirement is realignment within 1,000 clean frames for one lane, and
recovery of the board within 10 ms (40,080 frames) of clock return. The worst
case for one lane, with the sampling point starting on the data edges and the
engine busy with a tracking visit:

=====================================  ==========================  ========
Step                                   Derivation                  Frames
=====================================  ==========================  ========
FIFO restart and fill                  40 cycles                   3
first search pass, no lock             100 + 2 x 20 spoiled        140
headers matching by chance             120 / 16                    8
half-bit move and settling             42 taps / 4 + 5             16
second search pass and lock run        140 + 8 + 2 + 8             158
wait for the engine                    64 + 5 frames, one tap      70
move to the first scan step            up to 120 taps / 4          30
scan steps                             16 x (5 + 16)               336
moves between steps                    15 x 8 taps / 4             30
park                                   up to 120 taps / 4          30
relock run                             5 + 8                       13
Total                                                              834
=====================================  ==========================  ========

When all lanes realign at once, for example after a clock loss, the searches
run side by side and the scans follow one another. A scan with its moves takes
at most 427 frames, so the sixteenth lane starts delivering after about 330 +
16 x 427 + 13 = 7,200 frames (1.8 ms), a fifth of the 10 ms budget. The unit
testbench allows 8,000 frames in its sixteen-lane cases.

A re-centre costs the 83-tap move, the settling and the relock run, about 35
frames.

Tracking revisit interval. A visit to a clean lane takes 69 frames, and a
visit with four dither steps at most 69 + 4 x 141 = 633 frames. Each visit
moves the tap by at most four taps (100 ps).

* One drifting lane among clean ones is revisited within 15 x 69 + 633 = 1,668
  frames, so tracking follows up to 0.06 ps per frame (240 ps/ms). We test
  0.05 and 0.03 ps per frame in both directions.
* When all sixteen lanes drift together, each is revisited within 16 x 633 =
  10,128 frames, so tracking follows up to 0.0099 ps per frame (40 ps/ms). We
  test 0.005 ps per frame on all sixteen lanes.

Triplicated state
^^^^^^^^^^^^^^^^^

The FIFO, the aligner and the engine vote their three state copies once and
compute the next state once from the vote. Their copies are ``tmr_register``
instances loaded from that one next state. ``lane_capture`` keeps three
``lane_capture_ctrl`` copies, each computing its own next state.

=======================  ================  =====  =====================================
Module                   Copies            Bits   Content
=======================  ================  =====  =====================================
``lane_capture``         ``copy_a`` to c   4      word phase, write strobe
``lane_fifo``            ``write_copy_a``  15     write count, Gray count, quiet count
                         to c                     and flag, and a flag set while
                                                  writes are held off
``lane_fifo``            ``read_copy_a``   12     read count, second synchroniser
                         to c                     stage of the Gray count and of the
                                                  quiet flag, error flag
``lane_fifo_crossing``   ``first_a`` to c  6      first synchroniser stage, one per
                                                  write copy
``lane_align``           ``copy_a`` to c   53     mode (3), cadence (5), slot and shift
                                                  (8), tap (7), DELAYF pins (3), run
                                                  (4), count (7), loss pulse, held
                                                  loss, delivered frame in the RS
                                                  decoder, and 13 bits of input
                                                  registers
``align_engine``         ``copy_a`` to c   140    job, phase, lane, serve, command,
                                                  goal and centre taps, frame count,
                                                  error sums, scan window, and 43 bits
                                                  of input registers (one for all
                                                  lanes)
=======================  ================  =====  =====================================

The lane's ``run`` holds the frames still to skip (values 8 to 15) and then
the good-frame run, or the bad-header run while delivering. ``count`` holds
the offsets tried in the pass, the taps left of the half-bit move, or the load
flag during the FIFO restart. The input registers of the aligner hold the RS
feedback and the engine bus of the last cycle, and those of the engine hold
the queue and tracking requests of all lanes and the bus of the served lane.

Each write copy's quiet flag and Gray count leave ``lane_fifo`` unvoted
towards its own first-stage flip-flop. The triplication check sees the three
copies meet at the ``lane_fifo_crossing`` instance, which is kept as a
hierarchy for that reason, and the vote sits inside it behind the first stage.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

Measured after synthesis (yosys ``synth_ecp5 -nowidelut``, hierarchy kept).
The engine share is a sixteenth of the engine.

==================  ======  =======  =====  ====================================
Module              LUT4    CCU2C    FF     Other
==================  ======  =======  =====  ====================================
lane_capture        22      0        32
lane_fifo           64      11       99     5 DPR16X4
lane_align          385     54       498
align_engine        797     46       420
engine share        50      3        26
per lane            521     68       655
==================  ======  =======  =====  ====================================

With the next state computed once per unit, the copies hold registers only.
Before that change the same modules took 211, 896 and 1,833 LUT4 (36, 110
and 129 CCU2C) for the FIFO, the aligner and the engine. Counting a carry cell
as two LUTs, the whole receiver now comes to about 660 LUTs per lane and
sixteen lanes to about 10,500, against the requirements' estimate of 8,000 for
receiver, alignment and elastic FIFO.

The word shifter of ``lane_align`` is split at a register. The shift by a
multiple of four is registered with the two low shift bits in the cycle after
the read, and the remaining 0 to 3 bits are selected in front of the assembly
register. Against a single 20-way shifter behind one register it saves 62
LUT4 per lane and costs five flip-flops. The frames are the same in every
cycle, because the assembly register takes the shifted word in the same
cycle as before.

nextpnr-ecp5, LFE5U-85F speed 7, CABGA554, ``--out-of-context --placer
static``, seed 1. The FIFO run has one target for both clocks, and its read
side needs only the core target of 96.2 MHz.

==============  ===========  ==========  ===========
Module          Clock        Target      Achieved
==============  ===========  ==========  ===========
lane_fifo       wr_clk       160.4 MHz   208.7 MHz
lane_fifo       rd_clk       160.4 MHz   134.3 MHz
lane_align      clk          96.2 MHz    144.1 MHz
align_engine    clk          96.2 MHz    107.0 MHz
==============  ===========  ==========  ===========

The engine meets the core target with 11 % margin. Its critical path runs
from the voted error sum through the dither decision into the goal tap.

The hierarchy must be kept when the sources are read (``read_slang
--keep-hierarchy``). Without it the three register copies are flattened and
merged into one, and the figures above do not apply.

Verification
^^^^^^^^^^^^

The unit testbench (``tb/unit/lane``, Verilator) holds the capture, FIFO and
aligner of each lane and one engine. It is built twice, with one lane and with
sixteen, and the lanes not built have an idle engine bus. The sender of each
lane makes frames of header ``0101`` and 116 random bits with a phase of its
own. The IDDRX2F samples are taken at the sclk phase through a delay of 25 ps
per tap, which the testbench follows from ``delay_loadn``, ``delay_move`` and
``delay_direction``, with Gaussian jitter and a slow drift of the data phase.
A stand-in decoder compares each frame with the frames recently sent, symbol
by symbol. It reports the header, counts the differing symbols as corrected
when each codeword has at most two, and reports the frame uncorrectable
otherwise. It answers a fixed number of cycles after ``frame_valid``.

Every run checks on every lane that:

* the first frame is delivered within the budget (1,000 frame periods for one
  lane, 8,000 with sixteen),
* no delivered frame is uncorrectable,
* consecutive delivered frames are consecutive sent frames, unless the second
  carries ``frame_first``,
* ``frame_valid`` comes every 18 cycles when nothing restarts the FIFO,
* ``tap`` equals the tap of the delay model,
* after every loss the lane delivers again within the budget.

Upset runs repeat a run with single flips in one copy of the triplicated
registers of every lane and of the engine, found by name, and require every
output of every lane to be the same in every cycle.

The case lists are in ``tests/cases/lane``, one line per case with the number
of lanes built. ``make -C tb/unit/lane test`` runs the short list, ``full`` the
long one and ``planted`` a list of faulty inputs that must each make the bench
fail.

Results of the runs made for this section (jitter 30 ps rms unless given,
drift in ps per frame, 120,000 frames are 30 ms):

=========================  ==============================  =====  =============================
Case                       Conditions                      Runs   Result
=========================  ==============================  =====  =============================
random phase               RS latency 17                   200    slowest delivery 734 frames
random phase               RS latency 1                    50     slowest delivery 708 frames
data edge at the start     jitter 60 ps                    50     slowest delivery 732 frames
data edge at the start     jitter 100 ps                   20     slowest delivery 712 frames
drift, data later          jitter 60 ps, +0.03, 3.6 ns     4      no loss, 1 or 2 re-centres
drift, data earlier        jitter 60 ps, -0.03, 3.6 ns     4      no loss, 1 re-centre each
drift with upsets          jitter 60 ps, +0.05, 2,000      2      no loss, outputs identical
                           flips over 60,000 frames
re-centre                  (from the drift runs)           14     relock after 35 frames
FIFO underflow, overflow   clock stopped for 20 words      1+1    lock lost, delivery again
capture or core reset      20 words, mid-traffic           1+1    delivery again
realign, disable           one lane                        1+1    delivery again
sixteen lanes from reset   random phase                    10     all delivering by 6,388 frames
sixteen lanes from reset   data edge, jitter 60 ps         4      all delivering by 6,520 frames
sixteen lanes realign      all at once, mid-traffic        1      all delivering again after
                                                                  6,326 frames
sixteen lanes, upsets      drift 0.005, 3,000 flips over   1      outputs identical
                           40,000 frames
sixteen lanes drifting     jitter 60 ps, 0.005, 600 ps     2      no loss, no re-centre
=========================  ==============================  =====  =============================

In the drift runs no delivered frame was uncorrectable, out of order or
missing. Between one delivered frame in 4,500 and one in 8,500 had a bad
header with intact codewords, because tracking holds the sampling point where
the first errors appear. The planted list (a corrupted and a dropped delivery,
an inverted delay direction, a lane without an eye, the same flip in two
copies with one lane and with sixteen, and a sixteen-lane start held to 3,000
frames) fails as it should.

Not covered here: the RS decoder itself (the stand-in only compares symbols),
the real DELAYF step and its direction, which are assumed, the round trip of
the engine buses through ``lane_slice`` and ``fla_core``, and a four-state run
of the reset behaviour.
