Monitors
~~~~~~~~

``monitors`` keeps the statistics counters of the lanes and the upset counters
of the design in a statistics RAM of 512 words of 72 bits, two DP16KD in the
512 x 36 mode (write on port A, read on port B), with SECDED (72,64) on every
word. Each counter is 32 bits, two counters to a word. Events are not counted
in the RAM directly. Each event source has a small pre-counter in fabric. A
sweep visits every lane once per lane frame and moves the pre-counter steps
into a level-2 word of the lane in a second block RAM, and each visit also
folds one word pair of the lane into the statistics RAM. The RAM sees the same
accesses in every round whatever the event rates, so a count never moves a
reply and no event is ever dropped (finding 3 of the design review).

The unit is in the core domain. Its control state is triplicated, and the
counter values, the pre-counters and the level-2 words are data.

==========================  ======  =====  ===========================================
Port                        Dir     Width  Use
==========================  ======  =====  ===========================================
``clk``                     in      1      core clock
``power_on_reset``          in      1      ``por_core``, the only reset of the unit
``lane_events``             in      16x14  per-lane event inputs (below)
``buffer_corrected``        in      16     lane buffer or builder context word
                                           corrected, one bit per lane
``buffer_uncorrectable``    in      16     the same, uncorrectable
``upset_events``            in      11     upset pulses of other units (global row,
                                           columns 4 to 14)
``request``                 in      1      ``monitor_request`` of the register file
``opcode``                  in      8      held command, ``cmd_opcode``
``address``                 in      16     held command, ``cmd_address``
``done``                    out     1      one-cycle pulse, accepts the command
``read_data``               out     32     reply data, valid with ``done``
``status``                  out     8      reply status, valid with ``done``
==========================  ======  =====  ===========================================

Every input pulse counts once for each cycle in which it is high, and
``corrected`` counts its value. ``buffer_corrected`` and
``buffer_uncorrectable`` add the number of lanes that are high in the cycle.

Address layout
^^^^^^^^^^^^^^

Counter ``(row, column)`` is read at register address
``0x0100 + 16 * row + column``. Rows 0 to 10 hold one counter per lane, and the
column is the lane. Row 15 holds the global counters. Rows 11 to 14 are
unmapped.

=====  =========  =================================  =============
Row    Addresses  Counter, per lane                  Event input
=====  =========  =================================  =============
0      0x0100     delivered frames                   ``frame``
1      0x0110     frames with a bad header           ``header``
2      0x0120     corrected symbols                  ``corrected``
3      0x0130     codewords beyond correction        ``failed``
4      0x0140     8b/10b characters in error         ``character``
5      0x0150     lock losses                        ``lost``
6      0x0160     realignments                       ``relocked``
7      0x0170     re-centres                         ``recentred``
8      0x0180     chunks closed                      ``chunk``
9      0x0190     blocks closed                      ``block``
10     0x01A0     ring overflows                     ``overflow``
=====  =========  =================================  =============

======  =====================================================  ==========================
Column  Global counter (row 15, address 0x01F0 + column)       Input
======  =====================================================  ==========================
0       statistics RAM words corrected                         internal
1       statistics RAM words uncorrectable                     internal
2       lane buffer and builder context words corrected        ``buffer_corrected``
3       lane buffer and builder context words uncorrectable    ``buffer_uncorrectable``
4       output FIFO words written back by its scrubber         ``upset_events[0]``
5       record FIFO words written back by its scrubber         ``upset_events[1]``
6       output or record FIFO words uncorrectable              ``upset_events[2]``
7       voter disagreements, lane slices                       ``upset_events[3]``
8       voter disagreements, alignment engine                  ``upset_events[4]``
9       voter disagreements, merge and flush limit             ``upset_events[5]``
10      voter disagreements, FIFO pointers                     ``upset_events[6]``
11      voter disagreements, register file, record mux,        ``upset_events[7]``
        command receiver, core events
12      voter disagreements, transmitter, return receiver      ``upset_events[8]``
13      voter disagreements, trigger decoder                   ``upset_events[9]``
14      voter disagreements, supervisor, synchronisers         ``upset_events[10]``
15      voter disagreements, monitors                          internal
======  =====================================================  ==========================

A read of a mapped counter answers status 0 with the counter value. A read of
rows 11 to 14 answers status 1 with data zero, and a write anywhere in the
range answers status 3 (mapped) or 1 (unmapped), as for the other read-only
registers. Counters are never written by commands.

Counters are 32 bits and wrap from 0xFFFFFFFF to zero. A reader takes
differences modulo 2^32. The fastest counter, delivered frames, wraps after
2^32 / 4.008 MHz = 1,072 s, so a reader must poll it at least every 17 minutes.

Lane events
^^^^^^^^^^^

``lane_slice`` drives the 14 event bits of its lane, all in the core domain.
Every count follows the bit-exact reference model where the model has one.

===============  =====  ==================================================================
Input            Bits   High in the cycle in which
===============  =====  ==================================================================
``frame``        0      the RS decoder gives the result of a frame tagged ``frame_deliver``
                        (``rs_valid`` with the deliver tag)
``header``       1      the same result has a header other than ``4'b0101``
``corrected``    4:2    the same result, with the number of symbols corrected in both
                        codewords (0 to 4). A codeword that is corrected counts its
                        symbols even when the other codeword of the frame is flagged.
``failed``       6:5    the same result, with the number of its codewords flagged
                        uncorrectable (0 to 2)
``character``    7      the elink decoder gives a character with a code violation or a
                        disparity error (``char_valid`` and ``char_error``). Only aligned
                        elinks in delivered frames produce characters.
``lost``         8      ``lock_lost`` (a delivering lane loses lock)
``relocked``     9      ``locked_event``, with the first delivered frame after lock
``recentred``    10     the re-centre toggle of the aligner changes while the lane delivers
``chunk``        11     the builder writes the whole or last trailer of a chunk ended by
                        EOP. Truncated chunks and chunks lost to an overflow do not count.
``block``        12     the builder closes a block (full, split or flushed)
``overflow``     13     ``overflow_valid``, a ring overflow of one of the lane's elinks
===============  =====  ==================================================================

Frames are counted once they are delivered. Frames seen during the header
search, the eye scan and the relock run are not counted at all, as the lane
chapter requires. The per-frame counts are taken together, from one RS
result, and ``header``, ``corrected`` and ``failed`` are zero in a cycle
without ``frame``, which the frame pre-counters rely on.

Slot schedule
^^^^^^^^^^^^^

A sweep is 18 cycles, exactly one lane frame, in 18 positions. A round is six
sweeps (108 cycles), and sweep ``k`` of the round folds word pair ``k``. The
state is the position ``p`` (0 to 17) and the pair ``k`` (0 to 5).

=========  ============================================================
Position   Slot
=========  ============================================================
0 to 11    lanes 0 to 11
12         read slot in pairs 0 to 4, scrub slot in pair 5
13 to 15   lanes 12 to 14
16         read slot
17         lane 15
=========  ============================================================

In the slot of lane ``n`` in sweep ``k`` the RAM folds word ``{k, n}``, and the
level-2 word of lane ``n`` takes the pre-counter steps of the lane. The RAM
address of a counter word is ``{2'b00, pair[2:0], lane[3:0]}``, with the low
counter in bits 31:0 and the high counter in bits 63:32:

====  ==============================  ==============================
Pair  Bits 31:0                       Bits 63:32
====  ==============================  ==============================
0     row 0, delivered frames         row 1, bad headers
1     row 2, corrected symbols        row 3, codewords beyond correction
2     row 4, characters in error      row 5, lock losses
3     row 6, realignments             row 7, re-centres
4     row 8, chunks closed            row 9, blocks closed
5     row 10, ring overflows          row 15, global counter ``n``
====  ==============================  ==============================

A lane row ``r`` is therefore in pair ``r / 2`` and the global row in the high
half of pair 5. Words 0 to 95 are folded. Words 96 to 511 are never folded and
hold zero.

A fold of the word of lane ``n`` read in cycle ``s`` proceeds as follows:

========  ============================================================
Cycle     Step
========  ============================================================
s         read address ``{k, n}`` on port B, level-2 read address ``n``
s + 1     read data from the block RAM, registered, and the level-2 word
          of lane ``n`` from its block RAM, registered. The pre-counters of
          lane ``n`` and of global column ``n`` are selected and
          registered, with every event up to cycle ``s``, and the index of
          the global pre-counter is decoded into its own register.
s + 2     SECDED check and correction, registered. Each total of the
          level-2 word adds its pre-counter step. The new word is
          registered.
s + 3     the two totals of pair ``k`` are added to the two 32-bit
          counters, registered. The level-2 word is written back with
          these two totals at zero.
s + 4     encoded word written to ``{k, n}`` on port A
========  ============================================================

A lane is visited every 18 cycles, and each visit sees the events of the 18
cycles after the one before. A word is folded every 108 cycles, so a fold
never meets another fold of its word, and a level-2 total holds at most the
events of 108 consecutive cycles.

Pre-counters
^^^^^^^^^^^^

The pre-counters run free and are read at each visit without a restart. The
level-2 word keeps the index of each pre-counter at the last visit, and the
step is the difference of the indices modulo the pre-counter's period. An
event that arrives in the cycle of a visit is seen by the next one. Most
pre-counters are maximal XNOR shift registers (x^3 + x^2 + 1, x^4 + x^3 + 1,
x^5 + x^3 + 1), which advance with one LUT, start at zero and never reach
all ones. The level-2 stage decodes the state to its index.

The bound of each pre-counter comes from the events its input can give in the
18 cycles between two visits, and the bound of each total from the 108
cycles between two folds:

================  ==================================  ======  ==================  =====
Counter           Pre-counter                         Visit   Total               Width
================  ==================================  ======  ==================  =====
frames            toggle on every frame               1       6 per round         3
bad headers       header of the last frame            1       6                   3
corrected         symbols of the last frame           4       24                  5
failed            codewords of the last frame         2       12                  4
characters        shift register, period 15           9       54                  6
lock losses       toggle                              1       1                   1
realignments      toggle                              1       1                   1
re-centres        toggle                              1       1                   1
chunks            shift register, period 7            6       29                  5
blocks            shift register, period 7            4       4                   3
overflows         shift register, period 7            4       4                   3
global, one bit   shift register, period 31           18      108                 7
buffer sums       9-bit sum, restarts at each visit   288     1,728               11
================  ==================================  ======  ==================  =====

The rates behind these bounds:

* ``frame``, ``header``, ``corrected``, ``failed``: delivered frames are 18
  cycles apart, so a visit sees at most one frame. The toggle tells the
  level-2 stage that a frame arrived, and the values of that frame are held
  until the next one. A round holds at most 6 frames, 4 corrected symbols and
  2 failed codewords each.
* ``character``: the decoder gives at most one character every two cycles,
  9 in a visit and 54 in a round.
* ``chunk``: a chunk end is an EOP, and each elink needs a SOP between two
  ends, so at most (9 + 4) / 2 = 6 in a visit and (54 + 4) / 2 = 29 in a round.
* ``block``: a block closes only with 1,020 bytes used or at an age of at
  least 801 frames. A step writes at most two bytes into a block that stays
  open, and an elink takes at most 9 steps per frame, so two closes of one
  elink are at least 56 frames apart. At most 4 per lane in a visit and in a
  round.
* ``overflow``: an elink that overflows drops characters until a SOP finds a
  free block, and it can overflow again only after closing that block. At most
  one per elink, 4 per lane, in a visit and in a round.
* ``lost``, ``relocked``: a lane delivers again only after a relock run of 13
  frames (234 cycles), so at most one in a round.
* ``recentred``: after a re-centre the tap is at 64 and needs six tracking
  steps of at least six frames each before the next one.
* Global inputs of one bit: at most one per cycle. ``buffer_corrected`` and
  ``buffer_uncorrectable``: at most 16 per cycle, summed in the cycle and
  added to a 9-bit sum that restarts with the sum of its visit cycle.

In simulation every pre-counter asserts that it never passes its period
between two visits, and every level-2 total that it never wraps.

An event is in the RAM at the write of the first fold of its word whose
cycle ``s`` is not before the event. It is therefore visible to every read slot
112 cycles or more after the event, and to every reply 115 cycles or more
after it. A test that stops its traffic and waits 200 core cycles (2.8 us)
before reading sees every count.

The level-2 words are 64 bits, in four DP16KD in the 1024 x 18 mode
(``ebr_simple``) addressed by lane, of which 16 words are used:

===================  =====  =================================================
Field                Bits   Use
===================  =====  =================================================
frame toggle         1      toggle seen at the last visit
frame totals         3, 3   frames and bad headers since the last fold
corrected, failed    5, 4   totals since the last fold
characters           4, 6   last index, total
lock events          3 x 2  last toggle and total of ``lost``, ``relocked``
                            and ``recentred``
chunks               3, 5   last index, total
blocks, overflows    3, 3   last index and total of each
global               12     last index and a 7-bit total, or an 11-bit total
                            in columns 2 and 3
===================  =====  =================================================

Register reads
^^^^^^^^^^^^^^

A read slot serves the held command when ``request`` is high, the opcode is
0x01 and the row is mapped. The word is read on port B in the read slot at
cycle r, and ``done`` pulses in cycle r + 3 with the corrected counter from
the register of cycle r + 2. Writes and unmapped rows are answered without a
RAM access: ``done`` pulses in the first cycle of the request. No command is
answered before the clear after power-on has ended.

Port B must not read the address that port A writes in the same cycle. The
read slot at position 16 writes nothing, because position 12 before it is a
read slot or the scrub slot, and the scrubber writes only words that are
never folded. The read slot at position 12 writes the fold of position 8, so
it is skipped when the requested word is ``{k, 8}``, and the slot at position
16 of the same sweep serves it. Read slots are therefore at most 18 cycles
apart (position 16 of pair 4 to position 16 of pair 5) and a skipped slot is
followed by a served one 4 cycles later. ``done`` comes at most 20 cycles
after the first cycle of the request. The read returns the RAM value, which
lags its events as described above.

The level-2 block RAM has the same rule. In the cycle of position ``p`` it
reads the word of the lane at ``p + 2`` and the sum stage writes the word of
the lane at ``p - 1``. Only lane positions are read or written (the read is
off when ``p + 2`` is a spare position), and two lane positions three apart
hold two different lanes, so no read meets a write of its word. The word of
a lane is written back at ``s + 3`` and read again for its next visit at
``s + 18``.

The read rule and the latency depend only on the arrival time of the command
and the address, never on counter values or event rates. Two runs that
differ only in upsets give their replies in the same cycles.

Scrubbing
^^^^^^^^^

The scrubber reads one word in every scrub slot, at the address held in its
pointer, which runs from 0 to 511 and wraps. It visits every word within
512 x 108 = 55,296 cycles (0.77 ms), far inside the 10 ms that the
requirements set. Folded words are also corrected and rewritten every round
by their fold.

The scrubber acts only on words that are never folded. When such a word
shows any error it writes zero back in cycle s + 4, a cycle in which no fold
writes, because these words always hold zero. It ignores folded words, so
that an error is never handled twice.

SECDED counts
^^^^^^^^^^^^^

An error in a statistics RAM word is counted when it is written back:

* by the fold of the word (column 0 when corrected, column 1 when
  uncorrectable), within 108 cycles of the upset,
* by the scrubber for a word that is never folded, at its next visit.

Register reads correct the data they return and count nothing. A fold that
finds an uncorrectable word adds to the data as read and writes it with new
check bits. A single upset in a statistics RAM word therefore adds exactly one
to column 0. A single upset in one copy of the monitors' control state adds
exactly one to column 15, because the copy is rewritten at the next edge and
the copies disagree for that one cycle. A testbench predicts the upset
counters from its injection list with these rules and the lag above (finding
8 of the design review). Upsets of the pre-counters, the level-2 words and the
data pipeline are data upsets and are not predicted.

Reset
^^^^^

``power_on_reset`` puts the schedule in its clear state at position 16 of
pair 5. When it falls, the unit writes zero to all 512 RAM words, one per
cycle from address 0, and to the 16 level-2 words, while the pipeline is
idle and the pre-counters are held at zero. The read port is idle too,
except in the last clear cycle, which reads word ``{0, 0}``, already clear.
The statistics RAM output therefore holds zero, and not the last word read
before the reset or its power-up contents, when the first fold after the
clear (lane 15 of pair 5) takes it. The level-2
block RAM output is zero after every cycle without a read (``CLEAR``), so
the first level-2 stage after the clear, lane 15 at position 17, whose read
would have been issued in the last clear cycle, takes the zero word. The
round starts in the cycle after the last clear write (cycle 512 after
release) with the read of word ``{0, 0}``. Events and upsets in the clear cycles are not
counted, and no lane delivers a frame that early.

A reset of the core domain alone leaves the monitors running. Counters and
pre-counters keep their values, the lanes give no events while they are in
reset, and the register file presents no command while it is in reset.
Counts therefore continue across a clock loss. The lanes are held in reset
through it and give no lock-loss pulse, so a clock loss is not counted as a
lock loss (row 5). The clock-lost event reports it, and each lane's relock
after it is counted as a realignment (row 6). A lane that lost lock before
the supervisor saw the clock go has counted that loss as usual.

Triplicated state
^^^^^^^^^^^^^^^^^

The three copies (``copy_a`` to ``copy_c``) hold 24 bits:

* the position and pair of the level-2 stage (5 and 3),
* the lane at that position (4), the level-2 read address,
* the scrub and clear pointer (9),
* the clear flag, the read issued flag and the scrub write flag.

Every RAM address, level-2 address, write enable and pre-counter select is a
function of the voted state. The RAM reads position ``p + 2``, the sum stage
serves ``p - 1`` and the RAM writes ``p - 2``. The lane field is kept in the
state, one table lookup ahead, for the column decode of the level-2 stage.
The visit mux takes its selects from a register loaded from the next
position. The register is data, rebuilt every cycle like the visit register
it steers, and an upset in it corrupts one visit as an upset in the visit
register would.
