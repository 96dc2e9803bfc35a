Lane front end
~~~~~~~~~~~~~~

Each lane passes through three modules. ``lane_capture`` packs the IDDRX2F
output into 20-bit words in the capture domain of its side. ``lane_fifo``
carries the words into the core domain. ``lane_align`` reads one word every
third core cycle, joins six words into a 120-bit frame, searches for the
header, drives the DELAYF pins, follows drift and decides which frames are
delivered. The search moves the frame by whole words in the aligner and by
single bits in the capture, which slips its word boundary by one sample when
asked. One ``align_engine`` in ``fla_core`` serves the sixteen aligners.
It runs the eye scan of a newly locked lane and moves the tap of the lane it
serves, one lane at a time, and it decides the tracking steps of every
delivering lane. All control state of these modules is triplicated as
described under Triplication, and every data register is single.

The two sides of the FIFO run at exactly the same word rate (120.24 MHz / 5
and 72.144 MHz / 3, both 24.048 Mword/s) because both clocks come from the
bunch-crossing clock. The FIFO level therefore only moves with phase wander,
and the aligner never stops or doubles a read.

Ports in addition to those under Unit boundaries:

==================  ===============  ===========================================
Module              Port             Meaning
==================  ===============  ===========================================
``lane_capture``    ``clk``          sclk of its side, 120.24 MHz
                    ``reset``        capture domain reset
                    ``recentre``     re-centre toggle from the aligner (core
                                     domain)
                    ``recentre_up``  its direction, tap going up (core domain)
                    ``slip``         the request is a slip, without the
                                     delay load (core domain)
                    ``delay_loadn``  DELAYF load at a re-centre
``lane_fifo``       ``wr_clk``       sclk of its side
                    ``wr_reset``     capture domain reset
                    ``rd_clk``       core clock
                    ``rd_reset``     core domain reset
``lane_align``      ``clk``          core clock
                    ``reset``        core domain reset
``align_engine``    ``clk``          core clock
                    ``reset``        core domain reset
==================  ===============  ===========================================

Capture
^^^^^^^

The four IDDRX2F bits of each sclk cycle are shifted in ``q[0]`` first. Every
fifth cycle ``wr_en`` is asserted for one cycle with a word on ``wr_word``, bit
19 received first. The word ends ``position`` samples (0 to 3) before the
newest one, so the capture can start its words at any sample.

Only the newest nibble of a word is selected at ``position`` in the cycle of
the write. The four nibbles before it were each selected in the cycle after
they arrived, at the position of the following cycle, and wait in a 16-bit
register. A position change made at a write therefore applies to all five
nibbles of the next word, also when that word is written a cycle early or
late, and the words are the same as those of a 20-bit selection at the write.

A re-centre moves the tap by about one bit period in one step (see Tracking
and re-centre), so from then on every bit is sampled one sample earlier or
later than before. The capture hides this from the aligner:

* The aligner toggles ``recentre`` one cycle after it has set ``recentre_up``.
  Each of the three state copies samples both with flip-flops of its own,
  and a second stage takes the vote of the three first stages.
* ``delay_loadn`` is low in the cycle before the one in which a word is
  written. The delay is loaded at the sclk edge that starts this cycle, so
  the four samples of the next IDDRX2F word, which are the first of the next
  FIFO word, are taken with the new tap.
* With the tap going up one bit is sampled twice, and the next word starts
  one sample later (``position`` minus one). With the tap going down one bit
  is skipped, and the next word repeats the last sample of the word before
  (``position`` plus one). At ``position`` 0 going up and 3 going down the
  word is written one cycle later or earlier instead.

The sample dropped or repeated is the first of the word, while the tap
changes at the first sample of an IDDRX2F word. The two coincide at
``position`` 0, and otherwise up to three samples between them are shifted by
one bit, which gives at most two bit errors in one frame for RS to correct.
This relies on IDDRX2F presenting at an sclk edge the four samples taken in
the sclk cycle before it, as the simulation model does. The silicon's input
register latency is not known, and each extra cycle of it adds four shifted
samples.

A slip is the same splice without the load. The aligner asks for one only
while it searches (see Bit slip), with ``slip`` set, and the capture then
keeps ``delay_loadn`` high. With ``recentre_up`` set the next word starts one
sample later, so one sample is dropped and the word boundary moves one bit
later in the stream. With it clear the last sample of a word is repeated at
the start of the next, and the boundary moves one bit earlier. ``slip``
passes both synchroniser stages with the toggle and the direction, and it is
read from the second stage in the cycle that would pull the load, so it must
be steady from the toggle until the splice is done.

The control state is 18 bits: the write cycle count, the write strobe,
``position``, the load pulse, the splice stage, the last request seen, a
warm-up count that lets the synchroniser fill after reset without taking its
content for a request, and the two synchroniser stages of the toggle, the
direction and ``slip``. ``lane_capture_next`` computes its next state once
from the vote of the three copies.

Elastic FIFO
^^^^^^^^^^^^

The FIFO holds 16 words of 20 bits in distributed RAM (five DPR16X4). Both
pointers are 5 bits, the top bit telling full from empty. The write pointer is
sent across in Gray code. In ``lane_fifo_crossing`` the Gray count and the
quiet flag of each write copy pass two flip-flops of their own in the core
domain (``first_a`` and ``second_a`` to c), with nothing between the two, so
a first stage that goes metastable has nearly the whole core period to
settle. The three second stages are then voted, still in Gray code, which
gives a valid count because the copies differ by at most one step. The vote
is converted to binary in front of the level and error logic, and the read
copies hold only the read count and the error flag.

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

The write count reaches the level logic one to two core cycles after the
write. Up to 6dbd101 the vote of the first stages was converted to binary on
its way into a second stage in the read copies. The pointer latency was the
same, but a majority LUT and the XOR chain sat between the two stages, and
the crossing check rejected every Gray bit of every lane (240 faults on the
routed design at 95a34f2). That logic takes resolution time from the first
stage, and through the XOR chain a first stage that settles late could load
a count that is neither the old nor the new one into several bits. The
present arrangement keeps the latency, so ``rd_level`` and ``rd_error``
change in the same cycles as before, and the levels, the limits and the
wander margin above are unchanged. The quick cases of the lane testbench
(``make unit-lane``) give logs identical to those at 6dbd101.

The conversion now lies on the read-side paths. Empty is compared in Gray
code against the read count, so the read pointer step does not wait for the
conversion, but the level and the limit of 15 do. Out of context (seed 1,
``make ooc`` for the slice, and ``lane_fifo`` alone by the same recipe at
160.4 MHz, since it is not in the unit list), before at 6dbd101:

===============  ===========  =========  ==========  ==========
Unit             Clock        Target     Before      After
===============  ===========  =========  ==========  ==========
``lane_fifo``    ``rd_clk``   96.2 MHz   150.9 MHz   103.2 MHz
``lane_fifo``    ``wr_clk``   160.4 MHz  216.5 MHz   208.7 MHz
``lane_slice``   core         96.2 MHz   104.5 MHz   104.8 MHz
``lane_slice``   capture      160.4 MHz  173.2 MHz   186.4 MHz
===============  ===========  =========  ==========  ==========

On seeds 2 and 3 the slice reaches 110.4 and 105.6 MHz on the core clock
(179.7 and 174.2 MHz capture), and the FIFO alone 113.8 MHz on seed 2. The
worst read path of the FIFO alone runs from a second stage through the vote,
the conversion, the level subtraction and the limit test into the error
flag (9.69 ns, four of its LUT levels in the conversion). In the slice the
worst core path stays in the aligner. If the FIFO path comes to limit the
core clock, the converted count can be registered in the read copies, which
gave 138.5 MHz alone. That costs a core cycle of pointer latency. The count
then arrives two to three core cycles after the write, so a word written a
cycle early at a splice can leave it two words behind, which the limit of
15 does not allow for.

The crossing check needs the whole design to name its clocks. Run unchanged
on the routed slice of seed 1, with only its two clock ports named as the
clocks they carry, it finds the 18 FIFO crossings, the worst routed in
1.34 ns against the 4 ns bound, and no fault, where 6dbd101 gives 15 (every
Gray bit of each copy).

Aligner cadence
^^^^^^^^^^^^^^^

While framing, the aligner counts core cycles 0 to 17. It reads in cycles 1,
4, 7, 10, 13 and 16, and each word enters a 120-bit assembly register in the
cycle of its read, as it comes from the FIFO. The frame is therefore complete
from cycle 17 to cycle 1, and the assembly register itself is presented as
``frame``. ``frame_valid`` is asserted in cycle 1, and ``frame`` is only
valid in that cycle. The reads sit in these cycles, and not in 0 to 15, so
that the last one comes two cycles before ``frame_valid``. The header check,
the RS feedback and the move slots then keep the cycles they had when a word
register stood in front of the assembly register. The offset reported in the
status is ``offset = 20 * slot + shift`` (see Header search and lock).

The word boundary of the frame is moved by the cadence itself. A step of
``slot`` stretches the current frame period to 21 cycles (cycles 18 to 20
are added, with a read in cycle 19), so seven words are read and the next
frame starts one word later. While the offset holds, ``frame_valid`` comes
exactly every 18 cycles. The search is the only user of offset steps, so a
delivering lane always presents its frames 18 cycles apart.

A word step decided in cycle 2, on the header of the presented frame,
reaches every word of the next frame. A slip reaches the frames only behind
the words already in the FIFO, and the search waits longer after it (see Bit
slip). A step decided later, on the RS feedback, may leave the next frame
with the old offset, and the aligner ignores that frame. It also ignores the
five frames after every tap move. Five frames (90 cycles) cover the data
still in the FIFO (up to 15 words, 45 cycles) and in the assembly register.

``frame_count`` counts the frames presented since reset. In the cycle of
``frame_valid`` it already includes the frame presented, so the first frame
after reset carries 1. It is a plain register, as is ``relock_count``,
because a flip there is no worse than a link error.

RS feedback
^^^^^^^^^^^

The aligner expects one ``rs_valid`` per frame, between 1 and 13 cycles after
``frame_valid`` (the decoder takes 13). A frame is good when its header is
good (``rs_header_ok``) and neither codeword is uncorrectable
(``rs_uncorrectable``). The feedback is registered in the triplicated state,
so it arrives in cycles 3 to 15 and never meets the local header check of the
presented frame, which is made in cycle 2 from a flag registered in cycle 1.

A bit that RS corrected was sampled near one of its edges. When it was
sampled as the bit before it while the bit after it equals its own value, the
sampling point is near the leading edge of the bit (an early vote). In the
mirror case it is near the trailing edge (a late vote). A bit whose neighbours
both differ from it gives no vote. Each corrected bit is marked by the
neighbour it equals, as leading when it equals the bit after it and as
trailing when it equals the bit before it, so a steady error carries both
marks. An uncorrectable frame gives no votes.

Every symbol that the decoder corrects is classed, parity symbols included.
The decoder names them one a cycle on the fix port, codeword 0 first:

====================  =====  ================================================
Port                  Width  Meaning
====================  =====  ================================================
``rs_fix``            1      a root of a corrected codeword
``rs_fix_word``       6      word of the frame holding its symbol, one-hot
``rs_fix_symbol``     5      place of the symbol in that word, one-hot, zero
                             for the missing second root of a single error
``rs_fix_value``      4      the bits corrected, the first sent in bit 3
====================  =====  ================================================

The words are the six 20-bit words read for the frame. Symbol s is the
(s + 1) mod 5-th of word (s + 1) / 5, so word 0 starts with the header. The
decoder names the symbols in its steps 9 to 12, the four cycles before
``rs_valid``, and the aligner counts a name from the cycle after
``frame_valid`` to the third cycle after ``rs_valid``.

The aligner keeps a copy of the words it reads in 16 words of distributed RAM
(five DPR16X4), two frames deep, so that the words of the frame being decoded
survive the reads of the next one. A word is written at its read, to the slot
given by bits 3, 2 and 0 of ``cycle``, which differ between the six reads of
a frame period, and by the inverted parity of ``frame_count``. The frame is
counted at cycle 0 of the period in which it is presented, so while its
symbols are named the parity has turned and addresses the frame's words. The
slot of a named word is registered with the place and the value, and in the
next cycle the word is read and the symbol is taken out with the bit on
either side. A neighbour in the next or the previous word is not looked up,
so the first and the last bit of each word are not classed, because a steady
error there, classed by one neighbour, would pass for a vote. Of the 116 bits
under RS, 105 are classed.

Every neighbour is classed by its corrected value. This matters where two
adjacent symbols are both wrong. A drifting edge that is sampled early or
late at two transitions in a row gives two wrong bits on either side of a
symbol boundary, and held against the sampled value of the other, each
looks like a steady error, so the frame would count as noise. Adjacent
symbols lie in different codewords, and the decoder names codeword 0 first.
The aligner therefore keeps the codeword 0 symbols of the frame (at most two,
with their word slot and place, 12 bits each) together with the comparison
of their first and last bit against the sampled neighbour. A codeword 1
symbol named next to one of them flips its own outer neighbour by that
symbol's correction and flips the held comparison by its own. The held
comparisons join the flags when they are registered. The first bit of the
first symbol follows the header, whose last bit is always 1, so it is
compared with 1 rather than with the sampled bit. A bench assertion
checks that no codeword 0 symbol is named after a codeword 1 symbol of the
same frame or a third time.

The marks are gathered in two flags, cleared at ``frame_valid``. When a result
arrives while the lane delivers, the aligner keeps whether the frame was
correctable and whether a symbol was corrected, and the flags are registered
in the triplicated input registers at the end of the fifth cycle after
``rs_valid``, so the tracking acts on them in the sixth (see Tracking and
re-centre for how they are read). With the decoder's latency of 13 cycles
that fifth cycle is the next ``frame_valid`` cycle, which is why the
aligner's contract ends at 13 cycles. A name three cycles after a result at
that latency is looked up in cycle 0 of the next period, the last cycle
before ``frame_count`` counts the next frame and the parity turns again.
Lock, loss and the header run use the result in the cycle after
``rs_valid``.

The engine counts errors per frame as a bad header, plus an uncorrectable
frame, plus the corrected symbols (``rs_corrected``) during the eye scan.

Header search and lock
^^^^^^^^^^^^^^^^^^^^^^

After reset the aligner pulses ``restart``, holds ``delay_loadn`` low for four
cycles (the tap returns to ``DEL_VALUE``, 64) and waits for the FIFO to reach
half full. The level test is registered in the input registers, so the
search starts one cycle after the level reaches ``FIFO_HALF``. It then
searches one offset at a time:

* a presented frame with a bad local header check moves to the next offset,
* a frame with a good header whose feedback is not good also moves on,
* eight good frames in a row give lock.

Every step stretches one frame period by three cycles, which moves the
frame one word later, and every sixth step of a pass also slips the capture's
words by one bit. ``slot`` counts the steps of the pass modulo 6 and is 0 at
the start of every pass, and ``shift`` counts the slips modulo 20, up for a
drop and down for a repeat. With the first offset of a pass at 0, the t-th
offset tried (t = 0 to 119) lies 20 t + floor(t / 6) bits later in a pass of
drops and 20 t - floor(t / 6) bits later in a pass of repeats, modulo 120. A
pass therefore tries each of the 120 offsets once. It takes 120 frame periods
and 360 cycles, 140 frames, plus four frames for each of the 19 slips inside
it (the one at the end of the pass overlaps the half-bit move), plus two
frames for each word step whose wrong offset has a header that matches by
chance (one in 16).

``slot`` must restart at 0 because the capture's word boundary does not wrap
like a word shift would. Twenty slips move it by a whole word, so a pass that
started at another slot would try one offset twice and miss another. The
reported ``offset`` is therefore the position of the search within its pass
and not a fixed position in the stream.

When a pass of 120 offsets ends without lock, the sampling point may sit on
the data edges, where jitter corrupts about a quarter of the bits. The lane
then moves its tap by half a bit period (42 taps, towards the middle of the
range) and starts a new pass. The lane does this move itself, so it never
waits for the engine during the search.

After lock the lane waits in the queue for the engine (mode ``QUEUE``,
``locked`` asserted).

Bit slip
^^^^^^^^

A slip uses the re-centre request of Tracking and re-centre. The aligner
toggles ``recentre`` one cycle after it has set ``recentre_up`` and counts
``LOAD_WAIT`` cycles as for a re-centre, but it leaves ``tap`` as it is when
the count ends. The difference lies in ``slip``, one bit of the aligner's
state copies. It is set while the lane is not locked and clear while it is
(modes ``QUEUE`` to ``TRACK``), and it changes only while no load count
runs. The capture therefore sees it steady at every toggle, and a re-centre
toggled just before a loss of lock is still taken with the load.

The direction is chosen at the first step of each pass (``count`` 0) from
the registered level test ``half`` and kept for the pass: drop when the FIFO
holds ``FIFO_HALF`` (8) words or more, repeat otherwise. Each drop lowers the
level by a twentieth of a word and each repeat raises it, so a full pass
moves it by one word. With a fixed direction six passes without lock would
use up the six words of wander margin of Elastic FIFO. Alternating the
direction from pass to pass would not bound the level either, because a pass
can end early on a lock that is lost again before delivery. The test can be
one word off the mean level, because reads and writes fall in different
cycles and the write count arrives through a synchroniser. A pass that drops
therefore starts at a mean of 7 or more and ends at 6 or more, and a pass
that repeats starts at 8 or less and ends at 9 or less, whatever passes end
early. Of the six words of wander margin, four remain below and five above.

The first step of a pass is never a slip, so the direction is steady long
before the first toggle of the pass. Slips come at least ten frames apart,
far more than the ten cycles a request takes. A slip is made only while
searching, and a re-centre only while delivering, so the two never compete
for the toggle.

Take a step decided on the header of the frame presented in cycle 1 of
period P + 1 (the frame read in period P), with L the FIFO level
(``rd_level``) in the cycle of the toggle. L is at most 14, since 15 raises
``rd_error``.

==============  ===========================================================
Cycle           Event
==============  ===========================================================
2               step decided
4               ``recentre`` toggles
at most 13      first word behind the splice written, at most 16 sclk cycles
                (9.6 core cycles) after the toggle: up to one to the first
                synchroniser stage, two to the splice stage, up to five to
                the cycle that would load, and up to eight to the end of
                the next word, at a wrap of ``position``
at most         that word read
16 + 3L
==============  ===========================================================

The index of that word is at most four above the write count that the
aligner sees in cycle 4: one word may still be in the synchroniser, and up
to three more are written by cycle 13, the last of them this one. It is
therefore at most the L + 5-th read counted from the one in cycle 4.

Period P + 1 is stretched to 21 cycles, so the frames read in periods P + 2
to P + 5 have their reads in cycles 22 to 37, 40 to 55, 58 to 73 and 76 to
91. At L = 14 the first word behind the splice is read by cycle 58, the first
read of P + 4, and one sclk cycle more in the synchroniser could make it the
second. The search therefore judges the frame read in P + 5, which is whole
after the slip at every level with 18 cycles to spare. A decision on the RS
result in cycle 15 toggles in cycle 17, and by the same count the word is
read by cycle 29 + 3L, at most in cycle 70, so the frame read in P + 5 is
again the first whole one, with six cycles to spare. After a slip the search
sets ``run`` to ``SLIP_RUN`` (11) after a header decision and to 12 after a
late one, where a word step sets 15 and 14. Both judge the frame presented in
P + 6. A slip therefore costs four frames more than a word step, and a header
that matches by chance at a slip costs nothing more. The unit testbench saw
the word read by cycle 15 + 3L at the latest (see Verification).

Hazards:

* A capture reset during a slip may lose it. The FIFO then reports
  ``rd_error``, the aligner restarts the FIFO and the search at slot 0,
  and nothing is delivered meanwhile, so a lost slip costs only time.
* A core reset during a slip. The capture finishes the splice on its own,
  and the aligner starts a new pass, so the splice only moves the position
  at which the search starts. A toggle that the core reset itself makes
  (``request`` cleared while the capture has seen it set) is taken with
  ``slip`` at its reset value, 1, so it cannot load the delay.
* Loss of lock on bad headers at or after a re-centre toggle. ``slip`` waits
  for the load count to end, so the capture takes that re-centre with the
  load. Its splice reaches the FIFO output up to 12 + 3L cycles after the
  toggle, which may come in the cycle of the loss, so a loss on bad headers
  sets ``run`` to 12, as a slip decided on the RS result does. With the loss
  in cycle 15 of period P + 1 at the latest and the toggle no later, the
  first word behind the splice is read by cycle 70, and the first frame
  judged is the one read in P + 5, whole with three cycles to spare. The
  wait is taken after every loss on bad headers and not only while the load
  count runs, because a re-centre decided on the result two frames before the
  fourth bad header toggles 11 to 26 cycles before the loss, after its count.
  From L = 8 on, the frame read in P + 3, which a ``run`` of 14 would judge,
  can then still hold words from before the splice. The wait costs two
  frames per relock.
* A slip at the end of a pass, where the step wraps to the half-bit move.
  The splice is done long before the move and its five frames of settling
  are over.
* Delivered data. Slips are made only while searching, when nothing is
  delivered, so no frame, event or statistic can see one. The re-centre
  event (``recentre`` changing while delivering) is not raised by a slip.

Alignment engine
^^^^^^^^^^^^^^^^

The engine serves one lane at a time. A lane locked by its search is queued
for the eye scan, and the engine steps through the lanes in order until it
finds one that is queued. While it serves a lane the engine owns that lane's
tap. It sets a goal tap and tells the lane in which direction it lies, the
lane moves towards it, one tap per ``delay_move`` pulse, and the engine waits
until the tap it reads back equals the goal. It then skips five frame results and counts the errors of the
following frames.

Eye scan. The tap is moved to 4 and stepped by 8 taps up to 124 (16 steps).
At each step the engine takes 16 frame results, and a step is clean when none
of them has an error (a bad header, an uncorrectable codeword or a corrected
symbol). A one-bit flag replaces the error sum, which was only ever tested
for zero. The tap is parked at the centre of the widest run of clean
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

The lane slice has room for one locked record (builder chapter, Lane slice).
While the record of the lane's previous lock still waits there, the slice
asserts ``locked_waiting``, which reaches the aligner through its input
registers, and the relock run holds at its end. ``run`` stays at seven and
every frame is still judged by the relock rule, so a bad frame sends the
lane back to the header search and a new eye scan. The first good frame
whose result comes after the record has been loaded ends the run, and the
frame after it is the first delivered. The hold acts only when a lock, a
loss and the next relock all come while the record FIFO has no room.

Tracking and re-centre
^^^^^^^^^^^^^^^^^^^^^^

A delivering lane follows drift without a scan. A jitter that is bounded
(our testbenches use 100 ps peak) leaves the eye clean up to a sharp edge,
and the first corrections appear only when drift has brought the sampling
point into the jitter at one edge. The votes tell which edge it is, so the
tap moves away from it and never has to try a tap on the dirty side. The
lane forms the votes of every frame and moves its own tap, and the engine
decides the steps from the votes (see Tracking in the engine).

Each frame result is classified by the bits that RS corrected (see RS
feedback):

* an early vote, a corrected bit that was sampled as its predecessor while
  its successor equals it,
* a late vote, the reverse,
* a steady error, a corrected bit whose two neighbours both equal it.

A sample can only take the value of a neighbouring bit, so a sampling point
near an edge gives votes of one kind and never a steady error. Random bit
errors (a noisy link, upsets in the sender) give all three equally often. A
frame with a steady error, or with both votes, is therefore taken as a sign
of noise. In terms of the two flags of the frame, a sign of noise is both
flags, an early vote is the leading flag alone and a late vote the trailing
flag alone. For each lane the engine keeps a tally of up to 15 for one
direction, the lean, and decides as follows:

1. A vote for the lean adds one to the tally. A contrary vote or a sign of
   noise takes two off, down to zero, and a contrary vote at zero turns the
   lean. When the tally reaches 10 (``TRACK_TALLY``) the lane steps away
   from the edge the lean points to.
2. When the link is calm, that is after 4 periods of 256 frames
   (``TRACK_CALM``) with no step and no sign of noise, a frame with an early
   vote and no late one asks for a step down at once, and the reverse for a
   step up. Once a step has been taken, a frame with corrected symbols and
   no contrary vote also asks for a step in the direction of the last one.
   Corrections come about twice as often as votes (a wrong bit votes only
   when exactly one of its neighbours equals it), so this trend gives warning
   earlier. It lapses after 64 periods without a step, and every sign of
   noise ends it.
3. A step taken by rule 2 is taken back when a sign of noise follows within
   31 frames (``TRACK_DOUBT``), because the first errors of a link that turns
   noisy look like a vote.
4. A step moves the tap by 8 taps (200 ps), four taps per frame. The
   results of the seven frames after the one that decided a step
   (``TRACK_SETTLE``) are not used for a step, which covers the command, the
   move and the frames still in the FIFO and the RS decoder. Signs of noise
   are taken from every frame.

Frames stay delivered throughout, because the sampling point only moves
away from the edge, or back to where it was.

When a step down would take the tap below 8 + 8, or a step up above
127 - 8 - 8, the engine sends a re-centre instead. The lane sets
``recentre_up`` (tap going up from the low end), toggles ``recentre`` a
cycle later, and the capture
loads DEL_VALUE (64) and splices its words as described under Capture. The
tap is then between 4 and 15 or between 112 and 124, so the load moves the
sampling point by 48 to 60 taps (1.2 to 1.5 ns) from where the first errors
appeared, about 100 ps inside the data edge. It lands in the neighbouring eye
within 370 ps of its centre, on the side away from the edge it was tracking.
The capture loads the delay 4 to 10 sclk cycles (at most 6 core cycles) after
the toggle. The aligner counts its tap as 64 nine core cycles after the
toggle and does not show itself idle to the engine meanwhile, so no step is
decided. The lane keeps delivering, its
bit offset does not change, and nothing is reported, because no data is lost.

The trend survives a re-centre, because drift in the same direction next
brings the sampling point to the same kind of edge of the new eye.

Loss of lock
^^^^^^^^^^^^

Lock is lost on four bad headers in a row among delivered frames, or on
``rd_error``. Loss clears ``delivering`` before the next frame, pulses
``lock_lost``, increments ``relock_count`` (saturating at 255) and returns to
the header search, or to the FIFO restart after ``rd_error``. Only a lane that
has delivered a frame since its relock is lost. A realign, a disable or
``rd_error`` between the end of the relock run and the first delivered frame
(mode ``FIRST``) restarts the lane as usual, but without ``lock_lost``, without
a count and without an event, because no locked event has been sent yet. The header
search keeps the tap. Every FIFO restart (after ``rd_error``, a realign or a
disable) loads DEL_VALUE, because a capture reset may have lost a re-centre
request, and the tap would then no longer be known. A queued lane that leaves
the queue is dropped by the engine within eight cycles.

Every frame up to the one named in the lost event is delivered as it was
sampled, and no frame is withdrawn. Before a loss on bad headers the data
edge has usually crossed the sampling point, so the last frames delivered
carry sampling errors, some of them beyond correction. They reach the elinks
as the RS decoder leaves them, by the decoder's rule for uncorrectable
codewords, and the elinks then restart on ``lock_lost``, which truncates their
open chunks. What the elinks receive before a loss therefore follows from the
sampled bits and not from the frames as sent. The testbench feeds its model
the frames cut from the words that the capture wrote into the FIFO.

The elink decoder restarts its elinks on ``lock_lost``, and the pulse does not
pass through the RS decoder. A realign, ``rd_error`` or disable can come
while the last delivered frame is still in the RS decoder. The pulse then
waits until the cycle after that frame leaves the descrambler, so the frame is
decoded whole. A loss on bad headers is decided on the result of the last
frame, so its pulse is never held.

Engine buses
^^^^^^^^^^^^

``lane_align`` has two more ports, ``engine_up[ENGINE_UP_BITS-1:0]`` and
``engine_down[ENGINE_DOWN_BITS-1:0]`` (23 and 4 bits, set in ``lane_pkg``).
``align_engine`` takes the sixteen of each as ``lanes_up[16*ENGINE_UP_BITS-1:0]``
and ``lanes_down[16*ENGINE_DOWN_BITS-1:0]``, lane ``k`` at bit ``k *
ENGINE_UP_BITS`` and ``k * ENGINE_DOWN_BITS``.

==========  ============  ===================================================
Bits        Field         Meaning, lane to engine
==========  ============  ===================================================
0           queue         locked by the search, waiting for the scan or in it
1           result        RS feedback of one frame (``rs_valid`` while queued)
2           header        ``rs_header_ok``
3           uncorr        ``rs_uncorrectable``
6:4         corr          ``rs_corrected``
13:7        tap           the lane's tap
14          delivering    the lane is in ``MODE_FIRST`` or ``MODE_TRACK``
15          pending       the votes of a delivered frame wait for the engine
16          leading       the frame's leading flag
17          trailing      the frame's trailing flag
18          repaired      the frame was correctable and RS corrected a symbol
19          period        ``frame_count[7:0]`` was 0 when the flags were
                          registered
20          idle          ``count`` is 0, ``move`` is low and the load count is
                          0
21          low           ``tap`` below 16
22          high          ``tap`` above 111
==========  ============  ===================================================

Bits 16 to 19 are held from the edge that sets ``pending`` to the same edge
of the next delivered frame.

The down bits have a second meaning for a delivering lane, which ignores
their scan meanings. The engine never serves a delivering lane, and it sends
a command only to a lane whose visit showed ``delivering``.

=====  =========  ============================  ================================
Bit    Field      Lane in ``MODE_QUEUE``        Lane delivering
=====  =========  ============================  ================================
0      serve      the engine owns the tap of    ``take``, the lane is visited
                  this lane
1      relock     one-cycle pulse, the scan is  re-centre
                  over
2      toward     the goal differs from the     step 8 taps
                  tap read back
3      below      the goal is below that tap    down (step down, or re-centre
                                                from the top of the range)
=====  =========  ============================  ================================

Every lane sees bit 0 high in the cycle of its visit. A queued lane that the
engine does not serve takes that for ``serve`` and does not move, because
``toward`` stays low for every lane but the served one. Bits 2 and 3 carry
the goal test only to the served lane, and bits 1 to 3 a command only to the
lane visited two cycles before, so every other lane sees them low.

The engine keeps the goal and compares it with the tap of the served lane,
which it registers from the up bus, so the lanes hold no copy of the goal.
A tap moved in cycle c of the cadence is read back in cycle c + 2, and the
lane sees the new answer in cycle c + 4, the next move slot. The tap
therefore never passes the goal.

Control bits on both buses come from the sender's voted state, so every copy
of the receiver sees the same value and a flip in one copy of the sender never
crosses. Result fields 2 to 6 are RS data and pass unvoted. The receiver
registers what it takes from the bus in input registers that belong to its
triplicated state, so they are voted with it. The next state is computed once
from the vote, and an upset in one input register of a single copy would
otherwise reach all three copies. The engine judges the tap it reads back and
the lane mode only from the eighth cycle after it sent a goal or a relock,
which covers the four-cycle round trip.

DELAYF
^^^^^^

The aligner drives ``DELAYF`` in ``USER_DEFINED`` mode with ``DEL_VALUE``
equal to ``TAP_START`` (64). ``LOADN`` is the AND of the aligner's load, at a
FIFO restart, and the capture's load, at a re-centre. A slip loads nothing. We use the ports as described in the ECP5 and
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
case for one lane, with the sampling point starting on the data edges:

=====================================  ============================  ========
Step                                   Derivation                    Frames
=====================================  ============================  ========
FIFO restart and fill                  40 cycles                     3
first search pass, no lock             120 + 120 x 3 cycles          216
                                       + 19 slips x 4
headers matching by chance             100 word steps / 16, two      13
                                       frames each
half-bit move and settling             42 taps / 4 + 5               16
second search pass and lock run        216 + 13 + 2 + 8              239
wait for the engine                    16 cycles                     1
move to the first scan step            up to 120 taps / 4            30
scan steps                             16 x (5 + 16)                 336
moves between steps                    15 x 8 taps / 4               30
park                                   up to 120 taps / 4            30
relock run                             5 + 8                         13
Total                                                                927
=====================================  ============================  ========

A pass has 120 steps, of which 20 are slips. The slip at the end of the first
pass overlaps the half-bit move, and in the second pass the lock at its last
offset comes before the twentieth, so each pass waits for 19 slips. A header
that matches by chance costs two frames at a word step (``run`` 14 instead of
15) and nothing more at a slip (12 instead of 11 judges the same frame). The
worst case leaves 73 frames (7 %) of the 1,000. Without the bit slip the
same sum was 779 frames: the waits after the 38 slips add 152 frames, and the
chance matches at slips save 4.

The slowest case needs a directed test, because random phases rarely bring
the locking offset to the end of the second pass. Its conditions:

* one lane, a clean line and jitter small enough (30 ps rms) that every
  frame at the right offset is good once the sampling point is in the eye,
* the sampling point on the data edges at tap 64, so that the first pass
  ends without lock and the lane makes its half-bit move,
* the right offset tried last in the second pass. Counted from the first
  offset of that pass, it lies 20 x 119 + 19 = 119 bits later (modulo 120) if
  the pass drops and 20 x 119 - 19 = 81 bits later if it repeats,
* the FIFO level at 13 or 14 at the slips of the second pass, for example
  through a capture clock a little faster than the core clock from the
  second pass on, without ``rd_error`` before the lock.

The case passes when the lane delivers within 1,000 frames and every frame
the search judges was read whole after the last slip. The table adds the
worst of every step, and these do not all come together: after the half-bit
move from tap 64 the tap is 22, only 18 taps from the first scan step, so
the directed case should deliver after about 900 frames. The bit slip is
kept only if the case delivers within 950.

When all lanes realign at once, for example after a clock loss, the searches
run side by side and the scans follow one another. A scan with its moves takes
at most 427 frames, so the sixteenth lane starts delivering after about 487 +
16 x 427 + 13 = 7,330 frames (1.83 ms), a fifth of the 10 ms budget. The unit
testbench allows 8,000 frames in its sixteen-lane cases.

Tracking rate. A step takes two frames and the results of the seven frames
after the deciding one are left out, so a lane could move 200 ps every eight
frames. What limits the rate is how far
drift carries the sampling point into the jitter before the first vote or
correction. With jitter of peak J a point x inside it takes a wrong bit with
probability x / 4J (the edge must pass it and the neighbouring bit must
differ), and the frame has 116 bits that RS checks, of which 105 are classed
and vote when wrong unless both neighbours differ, one time in two. At a
drift of v ps per frame the point is therefore sqrt(2 J v / 29) inside at the
first correction. For J = 100 ps and 0.05 ps per frame (review finding 4)
this is 0.6 ps, reached 12 frames after the jitter begins, where a symbol is
wrong with a probability of 0.6 % and about one frame in 6,000 is beyond
correction. The first approach after a lock has no trend and waits for a
vote, about 0.9 ps inside (17 frames), where one frame in 2,000 is beyond
correction. A simulation of the frame results of 5,000 approaches, with the
two frames sampled before a step acts, puts a frame beyond correction into
one first approach in 200 at J = 100 ps and one in 120 at 75 ps, against one
in 600 for an approach with a trend at either jitter. Because the calm rules
wait 4 periods after every step, they follow at most 200 ps per 768 frames
(0.26 ps per frame, five times the rate of finding 4). Faster drift is left
to the tally.

These rates are why the interface (Lanes) lets an approach deliver frames
beyond correction. An edge with no jitter is worse. The sampling point
crosses it within one frame, from no wrong bit to a stream one bit late or
early, so there is no vote before the headers fail, and the lane loses lock
and relocks.

On a noisy link the tally decides. A point x inside the jitter gives x / 8J
unambiguous votes per classed bit, x / 7.6 per frame for J = 100 ps, so after
t frames of drift at 0.05 ps per frame t^2 / 305 votes have come. At a BER of
1e-3 random votes of each kind and signs of noise come at 0.025 per frame,
and they take about 0.08 per frame off the tally. It reaches 10 after about
70 frames, 3.4 ps inside, where a codeword is beyond correction with a
probability of 2 %. The same simulation gives 2.8 ps on average and about one
frame beyond correction per approach, which the unit testbench confirms (see
Verification).

Noise rejection. At a BER of 8e-3 the 105 classed bits take 0.84 errors per
frame, 0.21 of each kind (early, late, steady, and ambiguous with both
neighbours different), so 12.5 % of frames carry an early vote alone, 12.5 % a
late one and 21.9 % a sign of noise. A frame that moves the tally moves it up
with a probability of about 0.27 and down by two with 0.73, so each further
level is reached about 3.5 times less often. A Markov chain of the tally, its
lean included, over these frame results gives one false step in 700,000 frames
(0.17 s) at 8e-3, 380,000 at 4e-3, 400,000 at 2e-3 and 590,000 at 1e-3. Over
40 classed bits it would give 360,000, 450,000, 710,000 and 1.3 million: with
every corrected bit classed, random votes come about two and a half times as
often, and at a low BER a frame with one rarely carries a second error that
would make it a sign of noise, so false steps are up to twice as frequent
there. A threshold of 11 would give 2.5, 1.2, 1.2 and 1.7 million frames.
False steps go either way, so the tap wanders by about 200 ps x sqrt(N) after
N of them, about 480 ps in one second at 8e-3. A false step towards the edge
that a drift is bringing near loses lock, which the unit testbench saw in 1 of
96 runs of 90,000 frames at 1e-3 with drift (see Verification). The calm rules
play no part on such a link, because 768 frames in a row without a sign of
noise have a probability of about 1e-9 at 1e-3 and below 1e-80 at 8e-3. When a
calm link turns noisy, the first frame with an event is a lone vote in 53 % of
cases at 8e-3, and the step it asks for is taken back unless 31 frames pass
without a sign of noise (0.05 %), so about one onset in 4,000 leaves the tap
200 ps off.

The header limits such a link before the tracking does. At 8e-3 a header is
bad in 3.2 % of frames, and four in a row, a loss of lock, come once in about
a million frames (0.26 s).

The engine visits every lane once in 16 cycles, more often than a lane has
results, so the rate does not depend on how many lanes drift. The case lists
test 0.05 ps per frame with jitter of 100 ps peak, 0.03 and 0.05 ps per frame
with 60 ps rms, and 0.005 ps per frame on all sixteen lanes. Runs at 0.06 ps per frame with 30 ps rms (24 of 90,000
frames, both directions) lost nothing.

Triplicated state
^^^^^^^^^^^^^^^^^

The capture, the FIFO, the aligner and the engine vote their three state
copies once and compute the next state once from the vote. Their copies are
``tmr_register`` instances loaded from that one next state. The engine's
tracking entries are three block RAM copies (``ebr_simple`` kept whole, two
DP16KD each), voted at the read and all written from one next value.

=======================  ================  =====  =====================================
Module                   Copies            Bits   Content
=======================  ================  =====  =====================================
``lane_capture``         ``copy_a`` to c   18     write cycle count, write strobe, word
                                                  position, re-centre load and splice
                                                  stage, request seen, warm-up count,
                                                  two synchroniser stages of toggle,
                                                  direction and slip
``lane_fifo``            ``write_copy_a``  15     write count, Gray count, quiet count
                         to c                     and flag, and a flag set while
                                                  writes are held off
``lane_fifo``            ``read_copy_a``   6      read count, error flag
                         to c
``lane_fifo_crossing``   ``first_a`` to c  6      first synchroniser stage of Gray
                                                  count and quiet flag, one per
                                                  write copy
``lane_fifo_crossing``   ``second_a`` to   6      second synchroniser stage, one
                         c                        per write copy
``lane_align``           ``copy_a`` to c   66     mode (3), cadence (5) and stretch
                                                  flag, slot, shift and slip (9), tap (7),
                                                  DELAYF pins (3), run (4), count
                                                  (7), loss pulse, held loss,
                                                  delivered frame in the RS decoder,
                                                  re-centre toggle, direction and
                                                  load count (6), and 18 bits of
                                                  input registers
``align_engine``         ``copy_a`` to c   133    job, phase, lane, serve, relock,
                                                  goal and home taps, frame count
                                                  (5), error flag, scan window, 25
                                                  bits of input registers (one for
                                                  all lanes), and for the tracking the
                                                  visit pointer (4), the bus bits
                                                  (9) and entry (22) of the visited
                                                  lane and the command (3)
``align_engine``         ``track_copy_a``  22     tracking entry of each lane, 16
                         to c                     words (two DP16KD, 1024 x 18)
=======================  ================  =====  =====================================

The lane's ``run`` holds the frames still to skip (values 8 to 15) and then
the good-frame run, or the bad-header run while delivering. ``count`` holds
the offsets tried in the pass, the taps left of the half-bit move or of a
tracking step, or the load flag during the FIFO restart. The input registers
of the aligner hold the FIFO level test, the RS feedback (2 bits, none, bad
header, header good with a codeword beyond correction, or good) and the engine
bus of the last cycle, the leading and trailing flags of the last frame with
the count to their registration (3 bits, 1 when the flags are complete) and
the two flags kept for them, and the held copies for the engine (``repaired``,
``period`` and ``pending``) and the slice's ``locked_waiting``. Those of the
engine hold the queue requests of all lanes and the bus of the served lane.
The copy of the words read, the registered symbol names, the held codeword 0
symbols, the partial votes and the header flag are plain data, because a flip there acts like a bit
error on the link. The tracking age counts the results whose ``period`` is set, taken from the plain
``frame_count``, so an upset there only moves the end of a trend by 256
frames. The parity of ``frame_count`` also addresses the copy of the words,
so a flip of its bit 0 makes the votes of at most two frames read the words
of another frame.

Each write copy's quiet flag and Gray count leave ``lane_fifo`` unvoted
towards its own synchroniser. The triplication check sees the three copies
meet at the ``lane_fifo_crossing`` instance, which is kept as a hierarchy for
that reason, and the vote sits inside it behind the second stage.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

Measured after synthesis (yosys ``synth_ecp5 -nowidelut``, hierarchy kept),
before the frame register, the stored votes and the goal copies were taken
out (see Receiver size below) and before the tracking decision moved into the
engine (see Tracking in the engine, which has the current figures). The
engine share is a sixteenth of the engine.

==================  ======  =======  =====  ====================================
Module              LUT4    CCU2C    FF     Other
==================  ======  =======  =====  ====================================
lane_capture        71      0        71
lane_fifo           64      11       99     5 DPR16X4
lane_align          641     49       736
align_engine        536     26       333
engine share        34      2        21
per lane            810     62       927
==================  ======  =======  =====  ====================================

With the next state computed once per unit, the copies hold registers only.
Before that change the same modules took 211, 896 and 1,833 LUT4 (36, 110
and 129 CCU2C) for the FIFO, the aligner and the engine. Counting a carry cell
as two LUTs, the whole receiver now comes to about 934 LUTs per lane and
sixteen lanes to about 14,900, against the requirements' estimate of 8,000 for
receiver, alignment and elastic FIFO.

Tracking in the lane and the splicing capture cost 226 LUT4 per lane more
than the shared dither loop did (capture 22, aligner 385 and engine share 50
LUT4 before), about 3,600 LUT4 for the device. Of the aligner's increase, the
edge votes take about 110 LUT4 and the 40-bit copy of the presented data 40
flip-flops. The noise rejection of the tracking added 139 LUT4, 5 CCU2C and
36 flip-flops to the aligner, of which the steady errors take about 50 LUT4
and the 12 bits of state and input register the flip-flops.

Three changes took about 115 LUTs per lane out of the receiver, and they
leave every frame, word and output the same except for the time at which a
tracking step starts:

* The edge votes were formed over all 40 bits in the cycle of ``rs_valid``,
  about 180 LUT4, although the tracking needs them once a frame. They were then
  taken four bits a cycle from two shift registers (replaced since, see Receiver
  size). The shift registers cost one
  LUT4 per bit for the load, which also takes the XOR, and the votes
  themselves about 25 LUT4. The 84 plain register bits, and 6 more bits in
  each state copy, added 102 flip-flops. A tracking step then started ten cycles
  later than before.
* The capture selected 20 bits at ``position`` in front of the FIFO (61
  LUT4). It now selects 4 bits twice (see Capture). The selection of the
  nibbles that wait decodes the splice from the voted state itself, because
  the position from ``lane_capture_next`` put six LUT levels in front of the
  register and left the capture clock at 159.4 MHz on one seed.
* The tap step, the step of ``count`` (up in the search, down while a tap
  moves) and the tally step each use one carry chain where the aligner had
  built two and a multiplexer, 38 LUT-equivalents less.

The whole slice (``make ooc OOC_UNITS=lane_slice``, carry cells and
distributed RAM as two LUTs each) and the modules kept whole as in ``make
breakdown``:

====================================  ===========  =========  ==========  ========
Module                                LUTs before  FF before  LUTs after  FF after
====================================  ===========  =========  ==========  ========
``lane_align`` with its voter         813          634        730         736
``lane_capture`` with next state and  100          71         70          71
voter
``lane_fifo`` with its voters         97           99         97          99
``lane_slice`` own logic              168          343        168         343
``lane_slice`` whole                  4,050        3,095      3,935       3,197
====================================  ===========  =========  ==========  ========

Over sixteen lanes the full netlist went from 66,322 to 64,618 LUT4 and from
2,367 to 2,235 CCU2C, and it packs to 78,120 logic cells (93.4 %) against
80,224 before, with 58,279 flip-flops against 56,647 (``make test``, netlist
group).

nextpnr-ecp5, LFE5U-85F speed 7, CABGA554, ``--out-of-context --placer
static``, seed 1. The FIFO run has one target for both clocks, and its read
side needs only the core target of 96.2 MHz. The FIFO was not run again after
the tracking moved into the lanes, since it did not change. The capture and
the aligner were run again after the vote and capture changes above.

==============  ===========  ==========  ===========
Module          Clock        Target      Achieved
==============  ===========  ==========  ===========
lane_capture    clk          160.4 MHz   198.7 MHz
lane_fifo       wr_clk       160.4 MHz   208.7 MHz
lane_fifo       rd_clk       160.4 MHz   134.3 MHz
lane_align      clk          96.2 MHz    136.2 MHz
align_engine    clk          96.2 MHz    124.6 MHz
==============  ===========  ==========  ===========

Every unit meets its target. The aligner lost 8 MHz to the edge votes and the
tracking steps and another 16 MHz to the noise rejection, and the engine
gained 18 MHz with the dither loop gone. Taking the votes over ten cycles
brought the aligner from 120.5 to 136.2 MHz (123.6 and 126.8 MHz on seeds 2
and 3). The capture went from 221.7 to 198.7 MHz (218.1 and 193.8 MHz), its
worst path now running from the voted state through the nibble selection.

The whole ``lane_slice`` reaches 96.4, 96.1, 98.8 and 102.8 MHz on its core
clock on seeds 1 to 4, against 104.5, 102.0, 102.4 and 103.0 MHz before, so
seed 2 misses the 96.2 MHz target by 0.1 MHz. The worst path of every one of
these runs lies in the elink decoder and ``block_builder`` (the stage-2
character state into the partial memory or the stage-3 bundle), which none
of these changes touched. The same slice with the
parallel votes kept gave 99.0, 94.3 and 94.6 MHz, so we read the loss as
placement spread on the builder's paths, of which about 7.5 ns of 10.4 ns is
routing.

The hierarchy must be kept when the sources are read (``read_slang
--keep-hierarchy``). Without it the three register copies are flattened and
merged into one, and the figures above do not apply.

Receiver size
^^^^^^^^^^^^^

Four changes took 235 flip-flops per lane out of the aligner. None of them
changes a delivered frame, and only the time at which a tracking step starts
moves (five cycles earlier).

* The frame register (120 flip-flops) is gone. The assembly register is
  presented as ``frame``, and the word boundary of the frame is moved by
  stretching one frame period instead of moving the copy time (see Aligner
  cadence). The header flag for the search takes one flip-flop.
* The shift takes the FIFO output in the cycle of the read, so the register
  of the newest word (20 flip-flops) is gone.
* The edge votes read the presented bits and ``rs_data`` in place, eight bits
  a cycle, where the stored corrected bits and bit changes took 81
  flip-flops. The vote step count lost a bit. This is what limits the RS
  latency to 13 cycles.
* The engine sends the direction of the goal instead of the goal (see
  Engine buses), which takes five bits out of each lane's state copies and
  the two tap comparisons out of every lane.

Figures from ``make breakdown`` (flow mapping, every module kept), lane 3,
the aligner with its copies and voter, LUT-equivalents counting a carry cell
or a DPR16X4 as two LUTs. The engine row counts its own logic without the
voter. Before is eb885d3, after is eb885d3 with these changes.

===========================  ===========  =========  ==========  ========
Module                       LUT-eq       FF before  LUT-eq      FF after
                             before                  after
===========================  ===========  =========  ==========  ========
``lane_align`` with copies   693          736        669         501
``align_engine``, shared     493          333        485         333
lane slice, whole            3,671        3,212      3,647       2,977
===========================  ===========  =========  ==========  ========

The logic hardly shrinks. The votes now cost in the group multiplexers what
they cost before in the loads of the shift registers, and most of the rest is
control: the voter (one LUT4 per state bit, 84), the tracking decision (about
90 LUT4), the word shifter (about 110 LUT4) and 44 carry cells, 16 of them
for ``frame_count``. The aligner therefore stays above 480 LUT-equivalents
and 450 flip-flops. Getting there needs the tracking decision and its 21
bits of state per lane shared between the lanes, with the state of each lane
in distributed RAM. That changes the architecture, and it is described under
Tracking in the engine.

``lane_align`` out of context (``make ooc``, flow mapping, seed 1) reaches
98.7 MHz against 96.2 MHz, the same as before the changes (98.7 MHz on
eb885d3). The shifter now starts at the FIFO's combinational read, behind
the voted read pointer.

The triplication check passes with the same group counts as before, 16
aligner groups of 252 bits instead of 267.

Vote flags and slice timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three changes took two bits out of each aligner copy, and none of them
changes a delivered frame:

* The edge votes are kept as two flags, leading and trailing, where early,
  late and steady took three. A steady error sets both, which the tracking
  reads as noise, as it did before. Each per-bit test now takes three inputs
  (the sampled bit and two corrected bits) where it took four.
* The RS feedback is a 2-bit code (none, bad header, good header with a
  codeword beyond correction, good) in place of three flags, and the vote
  step count marks the cycle in which the votes are complete, which took out
  the judged flag.
* The FIFO level test at the end of a restart is registered in the input
  registers, which adds a bit. The search therefore starts one cycle later
  after every FIFO restart.

The unit testbench gave the same trace, cycle by cycle, for every case of the
short list with the first two changes. The third moves the start of the
cadence by one cycle, so the traces differ, while every case still passes
with the same first-lock figures to within one frame. With all three, every
planted case fails as it should, and of the long list only
``drift_bounded_early`` fails, on the same three seeds as before (4301, 4305
and 4319).

At 06ee7f9 the slice missed its core target. Its worst path ran from the
builder's registered copies of the merge read pointers through their vote,
the slot multiplexer, the space subtraction and the step plan into stage 2,
ten LUT levels and 10.70 ns, of which 7.75 ns was routing. The builder now
makes the plan for both outcomes of the space test and selects last, and it
tests for no space by equality. The worst path then moved to the lane FIFO,
from the second synchroniser stage through the Gray conversion, the level
subtraction and the half-full test into the aligner's restart logic
(10.84 ns). The second stage now holds the write count in binary (see
Elastic FIFO), and the half-full test is registered as above.

Out of context (``make ooc``, flow mapping, seed 1). Before is 06ee7f9, after
is 06ee7f9 with these changes. Cells are nextpnr's TRELLIS_COMB count.

=================  ===========  ============  =========  ==========  ===========  ========
Unit               Fmax before  Cells before  FF before  Fmax after  Cells after  FF after
=================  ===========  ============  =========  ==========  ===========  ========
``lane_slice``     93.4 MHz     3,933         2,635      102.4 MHz   3,929        2,628
``lane_align``     98.7 MHz     703           501        104.3 MHz   670          494
``block_builder``  98.1 MHz     1,768         800        101.5 MHz   1,772        800
=================  ===========  ============  =========  ==========  ===========  ========

The capture clock of the slice went from 180.5 to 198.0 MHz. Alone, the
aligner came down from 577 to 544 LUT4 (44 CCU2C before and after), while
the FIFO went from 57 to 60 LUT4 and the builder rose by about 13 LUT4 for
the second plan. In the flattened slice the net gain is 4 LUT4 and seven
flip-flops. The slice reaches 101.2 and 102.0 MHz on seeds 2 and 3. The
other units were run on seed 1 only.

The triplication check passes with 16 aligner groups of 246 bits.

Bit slip in the capture
^^^^^^^^^^^^^^^^^^^^^^^

The word shifter of ``lane_align`` (``shift`` 0 to 19, split at a register
into a shift by a multiple of four and a last one of 0 to 3 bits) is gone,
with its 20-bit word register and the 25 bits between its stages. The
capture slips its word boundary instead (see Bit slip), and the assembly
register takes each word as the FIFO presents it. The aligner gains the
``slip`` flag and the direction rule, the capture ``slip`` in both
synchroniser stages. ``shift`` stays in the state as a count of slips for
the reported offset, and its step is one adder with the two wrap tests,
because separate adders for up and down took 16 LUT4 and 3 CCU2C more.

Out of context (``make ooc OOC_UNITS="lane_capture lane_align lane_slice"
OOC_SEEDS=1``, flow mapping, seed 1). Before is 803a7b1, after is 803a7b1
with this change. LUT-equivalents count a carry cell or a DPR16X4 as two
LUTs, and cells are nextpnr's TRELLIS_COMB count.

================  ======  ======  ======  ======  ======  ======  ======  ======
Unit              LUT4    LUT4    LUT-eq  LUT-eq  Cells   Cells   FF      FF
                  before  after   before  after   before  after   before  after
================  ======  ======  ======  ======  ======  ======  ======  ======
``lane_align``    544     443     632     531     670     569     494     452
``lane_capture``  63      66      63      66      64      67      71      77
``lane_slice``    2,707   2,623   3,141   3,057   3,631   3,547   2,537   2,501
================  ======  ======  ======  ======  ======  ======  ======  ======

==============  =============  ==========  ==========  ==========
Unit            Clock          Target      Before      After
==============  =============  ==========  ==========  ==========
lane_align      clk            96.2 MHz    104.3 MHz   110.9 MHz
lane_capture    clk            160.4 MHz   162.9 MHz   170.5 MHz
lane_slice      clk_core       96.2 MHz    103.3 MHz   102.9 MHz
lane_slice      clk_capture    160.4 MHz   199.1 MHz   184.2 MHz
==============  =============  ==========  ==========  ==========

The slice is placed at one target for both clocks (96.2 MHz), and its
capture clock is compared with the capture target. Every unit meets its
target. The worst capture path of the slice is still the word cadence of
the capture behind its voter, now with longer routes. A first build of this
change, with the two adders for ``shift``, gave 96.8 MHz on the core clock of
the slice, its worst path in the elink decoder as in every slice run above,
so we read the difference as placement spread and not as a path of the
change.

In the modules alone the lane loses 98 LUT4 and 36 flip-flops (101 and 42 in
the aligner, 3 and 6 more in the capture), and the slice out of context 84
cells and 36 flip-flops. The whole design (``make synth pack-check``, before
on 803a7b1):

====================  ================  ================
                      Before            After
====================  ================  ================
LUT4                  53,266            51,736
CCU2C                 2,345             2,345
Flip-flops            48,676 (58.2 %)   48,100 (57.5 %)
Logic cells           69,644 (83.3 %)   68,114 (81.4 %)
====================  ================  ================

Sixteen lanes therefore save 1,530 logic cells and 576 flip-flops, about 96
cells and 36 flip-flops per lane, where the review expected 1,540 cells. The
search takes about 150 frames more in its worst case (see Budgets), and the
unit testbench's slowest random-phase delivery rose from 702 to 857 frames
(see Verification).

The triplication check passes with 16 aligner groups of 249 bits and 16
capture groups of 54 bits.

Verification
^^^^^^^^^^^^

The unit testbench (``tb/unit/lane``, Verilator) holds the capture, FIFO and
aligner of each lane and one engine. It is built twice, with one lane and with
sixteen, and the lanes not built have an idle engine bus. The sender of each
lane makes frames of header ``0101`` and 116 random bits with a phase of its
own. The IDDRX2F samples are taken at the sclk phase through a delay of 25 ps
per tap, which the testbench follows from ``delay_loadn``, ``delay_move`` and
``delay_direction``, with Gaussian jitter (``--jitter``, rms) or jitter
uniform up to a peak (``--jitter-peak``), and a slow drift of the data phase.
The drift can start in a given frame period (``--drift-from``) and begin
with a faster part (``--fast-drift``) that moves the phase by a given
distance (``--fast-span``).
Random bit errors can be put on the line (``--ber``) from a given frame period
on (``--errors-from``). They are drawn from a generator of their own, so the
data and the jitter stay those of the same run without errors.
A load by the capture side reaches the samples of the second capture cycle
after it, as through the IDDRX2F register. A stand-in decoder compares each
frame with the frames recently sent, symbol by symbol. It reports the header,
counts the differing symbols as corrected when each codeword has at most two,
and reports the frame uncorrectable otherwise. It answers a fixed number of
cycles after ``frame_valid`` (``--latency``, 13 unless given, at most 13).
Like the decoder, it names every symbol it corrects on the fix port, parity
included, those of codeword 0 in the fourth and third cycles before its
result and those of codeword 1 in the two cycles after them. With a latency
below 5 the names start in the cycle after ``frame_valid`` and run up to
three cycles past the result.

Every run checks on every lane that:

* the first frame is delivered within the budget (1,000 frame periods for one
  lane, 8,000 with sixteen),
* no delivered frame is uncorrectable, or with line errors, none is damaged
  by the sampling, that is beyond correction as sampled or as sent on the
  line while the two differ (a case may allow a number with
  ``--damaged-limit``),
* consecutive delivered frames are consecutive sent frames, unless the second
  carries ``frame_first``,
* ``frame_valid`` comes every 18 cycles when nothing restarts the FIFO, or
  21 cycles in a frame period in which a lane that does not deliver has
  changed its offset,
* ``tap`` equals the tap of the delay model, except in the four cycles after
  a move and the eight after a load by the capture side,
* after every loss the lane delivers again within the budget,
* a drift run never loses lock, and with one lane it re-centres at least
  once,
* an approach run (``--test approach``) never loses lock, and the lane
  meets its first edge after the fast part of the drift: no delivered frame
  has a sampling error and the tap does not move before then, and the first
  tracking step comes at least 200 frame periods before the end of the run,
* a run with line errors never loses lock,
* in a case with injected votes (``--votes bursts`` or ``pairs``), the
  leading and trailing flags that the lane registers for every injected
  frame are the single vote injected. A pair names two adjacent bits on
  either side of a symbol boundary inside a word as corrected, in the
  pattern that an edge sampled early or late at two transitions in a row
  gives, and the case fails unless both directions are hit with the first
  symbol in each codeword,
* where a case gives ``--centre-limit``, every delivered frame from the start
  of the errors is sampled within that distance of the eye centre, which the
  testbench takes from the data phase and its delay model,
* every frame the search judges was read whole after the last splice asked
  for before it. The testbench tags each FIFO word with the number of capture
  splices written before it and counts the toggles of ``recentre``. The
  capture reset case is left out, because a capture reset may lose a
  request,
* where a case gives ``--level-low`` and ``--level-high``, the FIFO level
  stays within them while the lane searches, from its first judged frame on.
  A search case (``--test search``) has no eye and no lock, and it fails on
  any ``rd_error`` after its first judged frame.

Each run also reports the latest read of the first word behind a request
toggle, in cycles after the toggle less three per word of ``rd_level`` at the
toggle (``splice_read``), and the number of half-bit moves (``retries``).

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
drift, data earlier        jitter 60 ps, -0.03, 3.6 ns     4      no loss, 1 or 2 re-centres
drift, bounded jitter      100 ps peak, +0.05, 4.5 ns      24     no loss, 1 or 2 re-centres
drift, bounded jitter      100 ps peak, -0.05, 4.5 ns      24     1 run with one uncorrectable
                                                                  frame, no loss of lock, 1 or 2
                                                                  re-centres
first approach             75 ps peak, 700 ps at 0.5,      800    no uncorrectable frame
                           then 0.05 into the edge
first approach, full list  75 ps peak, seeds 1 to 200,    400    one uncorrectable frame in 5
                           14,000 frames                          runs
first approach             100 ps peak, otherwise as       400    one uncorrectable frame in 6
                           above                                  runs, 4 of them on the first
                                                                  approach
pair votes                 one lane, RS latency 13 and 1,  62     113,791 frames checked, each
                           and sixteen lanes                      a lone vote of its direction
line errors                BER 8e-3 from frame 1,500,      15     no loss, nothing damaged, at
                           30,000 frames                          most 195 ps from the eye centre
line errors and drift      BER 1e-3, 100 ps peak, +0.05,   8      no loss, 1 or 2 re-centres, 10
                           4.5 ns                                 to 21 frames damaged
line errors and drift      BER 1e-3, 100 ps peak, -0.05,   8      1 run with a loss of lock, 0 to
                           4.5 ns                                 2 re-centres, 9 to 25 frames
                                                                  damaged
drift with upsets          jitter 60 ps, +0.05, 2,000      2      no loss, outputs identical,
                           flips over 60,000 frames               1 re-centre each
FIFO underflow, overflow   clock stopped for 20 words      1+1    lock lost, delivery again
capture or core reset      20 words, mid-traffic           1+1    delivery again
realign, disable           one lane                        1+1    delivery again
sixteen lanes from reset   random phase                    10     all delivering by 6,388 frames
sixteen lanes from reset   data edge, jitter 60 ps         4      all delivering by 6,520 frames
sixteen lanes realign      all at once, mid-traffic        1      all delivering again after
                                                                  6,326 frames
sixteen lanes, upsets      drift 0.005, 3,000 flips over   1      outputs identical
                           40,000 frames
sixteen lanes drifting     jitter 60 ps, 0.005, 600 ps     2      no loss
=========================  ==============================  =====  =============================

In the drift runs no delivered frame was out of order or missing, and no
re-centre lost a frame or left one uncorrectable. With bounded jitter 1 of
the 48 runs of 90,000 frames delivered one uncorrectable frame (seed 4301 of
the early case). It came on a later approach, in the first frame of that
approach with any error, which no rule driven by errors can prevent. About
one delivered frame in 47,000 had a bad header, because tracking holds the
sampling point where the first errors appear. The first-approach case was
run with a drift profile that the testbench does not keep (one lane, the
drift starting at frame 1,000, 12,000 frames, both directions, seeds 9000
to 9399).

The approach cases require every delivered frame to be correctable, which is
more than the interface (Lanes) promises. The frames beyond correction they
find measure the rates estimated under Budgets, and a case that delivers one
stays in the full list as a miss. At 75 ps peak jitter (``approach_late`` and ``approach_early``, 200
seeds each) these are seeds 50, 60 and 167 (late) and 166 and 170 (early).
At 100 ps (``approach_wide_late`` and ``approach_wide_early``) they are
seeds 107 (late) and 61, 64, 102, 150 and 194 (early), four on the first
approach, one in 100 against the one in 200 estimated, and two on a later
approach. A drift rarely gives two wrong bits across one symbol boundary in
the frames before the first step, so these frames come from the tracking
rules, not from the classing of the edge votes.

With line errors the offset from the eye centre is mostly the scan's own.
Over the 430,000 frames with errors of the first case the tally took no
false step, against 0.6 expected, and 7 of the 15 onsets of errors stepped
on a lone vote and were taken back. The damaged frames of the drift runs
come from the approaches, between 9 and 25 over about 20 approaches a run,
which matches the estimate under Budgets. Seed 4305 of the early case lost
lock at frame 53,399, a false step of the tally: the line errors gave 13
early votes and no late vote or sign of noise in 170 frames, while the
sampling point sat 65 ps short of the jitter at the edge that the drift was
bringing near, and the step of 200 ps took it past that edge. Over 48 seeds
of each direction (96 runs) this was the only loss of lock.
Seed 8000 of the first case lost lock once on four bad headers in a row with
the tap where it had locked, which the header rule gives about once in a
million frames at that BER, and is left out of the list. The tracking of the
previous revision, in which every correction stepped once a trend was set,
lost lock 25 to 35 times in 30,000 frames at 8e-3 and 120 times in 90,000
frames at 1e-3 with drift.

The planted list (a corrupted and a dropped delivery, an inverted delay
direction, a lane without an eye, the same flip in two copies with one lane
and with sixteen, a sixteen-lane start held to 3,000 frames, and a search
whose slips all drop, ``--plant slip_drop``) fails as it should.

After the vote and capture changes the short, long and planted lists were run
again with every seed as a run of its own. Every case gave the outcome it gave
before. ``drift_bounded_early`` fails on the same three seeds (4301, 4305 and
4319), and the damaged frames of the two cases with errors and drift moved by
at most one in any run. The new capture was also compared with the previous
one cycle by cycle in Icarus over 200,000 sclk cycles with random samples,
re-centre requests in both directions (900 position wraps) and resets, with
no difference in any write. That comparison fails when the waiting nibbles
are selected at the current position instead of the next one, and it is not
kept as a testbench.

After the cadence, vote and engine bus changes (see Resources and timing)
the short and planted lists were run again, each seed as a run of its own,
with the stand-in at its new latency of 13 cycles and ``rs_data`` reloaded
as by the decoder. Every short case passed and every planted case failed as
it should. A planted aligner that stretched a frame period while delivering
was caught by the frame spacing check. Of the long list only
``drift_bounded_early`` was run again, and it fails on the same three seeds
as before (4301, 4305 and 4319), each with one uncorrectable frame.

With the bit slip (see Bit slip in the capture) the short, long and planted
lists were run again, each seed as a run of its own (``make -C tb/unit/lane
test``, ``full`` and ``planted``). Every short case passed and every planted
case failed as it should, ``slip_always_drop`` included. Of the long list
only ``drift_bounded_early`` fails, on the same three seeds (4301, 4305 and
4319), each with one uncorrectable frame. The drift, error and upset cases
kept their outcomes: 1 or 2 re-centres, no loss of lock, 29 to 73 and 32 to
68 frames damaged in the two cases with errors and drift, identical outputs
under upsets. No frame judged by the search was mixed in any run. The search
times, before on 803a7b1 with the same testbench:

==========================  ====  =======  =======  ======  ======
Case                        Runs  Slowest  Slowest  Mean    Mean
                                  before   after    before  after
==========================  ====  =======  =======  ======  ======
random phase                200   702      857      499     537
random phase, RS latency 1  50    710      870      499     536
data edge, jitter 60 ps     50    739      884      664     772
data edge, jitter 100 ps    20    719      866      651     759
sixteen lanes from reset    10    6,394    6,394
sixteen lanes, data edge    4     6,510    6,600
==========================  ====  =======  =======  ======  ======

The slowest random-phase run stays below the 950 frames at which the bit slip
would be dropped, but random runs do not reach the worst case (Budgets).
Every run of the data-edge cases and 7 of the 200 random-phase runs made a
half-bit move, and the slowest of them are the two-pass cases. While
searching, the FIFO level stayed between 6 and 9 in every run, and in
``search_level`` (a lane without an eye, 51 passes in 12,000 frames) as well.
``slip_always_drop`` takes it below 5 after four passes. The first word
behind a request was read at most 11 + 3L cycles after the toggle, one read
earlier than the bound of Bit slip. By hand, a ``SLIP_RUN`` of 13 instead of
11 made the judged-frame check fail on 2 of the 8 seeds of the short
random-phase case and 14 on all 8. These runs are not kept as planted cases,
because the planted list varies testbench options only.

The slowest case of Budgets, the partial passes that lock and lose lock
early in every dropping pass, and a check of the capture alone (one sample
dropped or repeated per slip at every ``position``, ``delay_loadn`` high) are
not written.

Not covered here: the RS decoder itself (the stand-in only compares symbols,
and the decoder's own bench checks the symbols it names on the fix port),
the real DELAYF step and its direction, which are assumed, the round trip of
the engine buses through ``lane_slice`` and ``fla_core``, and a four-state run
of the reset behaviour.

Tracking in the engine
^^^^^^^^^^^^^^^^^^^^^^

The tracking decision of Tracking and re-centre is made in ``align_engine``
for all sixteen lanes. The lane keeps what needs its own data or pins: the
edge votes (they read the lane's copy of the words and the decoder's names),
the DELAYF pins and ``tap``, the step of 8 taps once it is told to make it,
and the re-centre request with its load count. The engine keeps, per lane, the
22 bits that the decision reads and writes, and it decides for one lane per
core cycle. The eye scan is unchanged and runs beside the tracking with its
own lane pointer.

Visit schedule. A 4-bit ``visit`` pointer in the engine steps through the
lanes one per cycle and wraps, so every lane is visited every 16 cycles. A
delivering lane has at most one frame result every 18 cycles, so each result
is visited exactly once whatever the phase of the lane's cadence, and no lane
waits for another. The two spare cycles in each frame period are the whole
margin: the schedule needs fewer lanes than core cycles per frame.

The lane marks a delivered frame whose votes are complete with ``pending``,
set at the edge that registers ``leading`` and ``trailing`` (``judge`` is 1
in the cycle after it). At the same edge it copies ``corrected`` into
``repaired`` and registers ``period``. The flags and ``repaired`` are held to
the same edge of the next frame, because ``corrected`` is reloaded at the
next ``rs_valid``, which can come at j + 12, before a visit at j + 15.
``period`` is registered with the flags because ``frame_count`` may have
moved on by the visit. Tested at the visit, it would give 0, 1 or 2 ticks
per 256 frames, since the visits of successive results are 16 or 32 cycles
apart.

Handshake. Three rules make every result taken exactly once:

* ``take`` (down bit 0) is high for lane k in every cycle in which ``visit``
  is k. The engine decodes it from its voted pointer alone, so it does not
  depend on the lane's bus in the same cycle.
* The lane clears ``pending`` at the end of a cycle in which its registered
  ``take`` is high, except in the first cycle of ``pending``, when
  ``judge`` is 1. A take in that cycle answers a visit that found
  ``pending`` still clear.
* The engine decides only on the ``pending`` and ``delivering`` that it
  registered at the visit.

For frame f of lane k, j is the first cycle in which ``pending`` is high and
v the first cycle at or after j in which ``visit`` is k, so j <= v <= j + 15:

========  ==========================================  ==========================================
Cycle     Lane k                                      Engine
========  ==========================================  ==========================================
j - 1     votes registered at the end of the cycle    if ``visit`` is k, it registers
                                                      ``pending`` low and drives ``take``
j         ``pending``, the flags, ``repaired`` and
          ``period`` on the up bus. A registered
          ``take`` is ignored.
v         bus unchanged                               ``visit`` = k. ``take`` to lane k. The
                                                      nine tracking bits of lane k and its
                                                      entry, read at address k from all three
                                                      copies at the end of v - 2, held in the
                                                      block output registers from the end of
                                                      v - 1 and voted, are registered.
v + 1     registered ``take``, ``pending`` clears     decides on the registered bits and
          at the end of the cycle                     entry, writes the next entry to address
                                                      k of all three copies and registers the
                                                      command
v + 2     ``pending`` low                             ``visit`` = k + 2, the command on lane
                                                      k's down bits 1 to 3
v + 3     registers the command and acts on it:
          ``count`` = 8 and ``direction``, or
          ``upward`` and the load count of a
          re-centre
========  ==========================================  ==========================================

What a check of the handshake can require of every lane, at every phase of
its cadence against ``visit``:

* every rise of ``pending`` is followed by exactly one decision, in cycle
  v + 1 between j + 1 and j + 16, and no decision comes without one,
* ``pending`` is low from v + 2 on, and the next result sets it no earlier
  than j + 18, so a set and a clear never fall in one cycle,
* a lane that stops delivering while ``pending`` is high drops the result
  without a decision.

Results come 18 cycles apart and visits 16, so j - v moves by two from one
frame to the next, and a lane whose results come at odd offsets has j =
v + 1 for one result in eight. A lane that cleared ``pending`` on any take
loses exactly these. In sixteen-lane runs of the unit testbench a monitor
that is not kept counted every result decided once with the rule above, and
with a planted lane that clears on any take, lanes 1, 2 and 3 of seed 1 lost
921 of 7,370, 872 of 6,973 and 822 of 6,576 results (12.5 %) while lane 0
lost none.

Engine state. The entries are kept in three block RAM copies of 16 words
(``track_copy_a`` to c), entry k at address k. Each copy is an
``ebr_simple`` of two DP16KD in the 1024 x 18 mode, written on port A and
read on port B, bits 0 to 17 of the entry in the first block and 18 to 21 in
the second. The copies stay separate memories, and each is kept whole so
that the triplication check finds it. The read port uses the block's output
register (``REGMODE_B`` ``OUTREG``), because without it a DP16KD takes about
5 ns from the clock to its outputs. Since ``visit`` is a counter, the address
of a visit is known two cycles ahead, so the read is issued at ``visit`` + 2,
the word enters the output register at the end of v - 1, and it sits on the
block outputs during cycle v. There it is voted and registered with the
lane's bus bits as before, and in v + 1 the next entry is written to all
three at ``visit`` - 1, also when nothing changed. During reset the read
address is 1, so the first visit after reset (lane 0) sees the word of lane 1
and every later visit its own word. No lane delivers at that time, so the
entry written back is zero either way. A flipped bit in one memory copy is
outvoted at the read and rewritten at most 16 cycles later. The entry is registered between
the read and the write because the read behind the voted pointer, the
decision and the write do not fit in one core cycle (see Resources below).

==========  =====  ================================================
Field       Bits   Meaning
==========  =====  ================================================
doubt       5      results in which noise takes back a step
recall      1      noise came, so that step is to be taken back
tally       4      net votes for the lean since the last step
lean        1      the tally counts early votes (step down)
trend       1      the last step is recent, and heading holds it
age         6      256-frame periods since that step or the last
                   sign of noise
settle      3      results to pass before votes count again
heading     1      direction of the last step, 1 for down
==========  =====  ================================================

The engine's register copies hold for the tracking the pointer (4 bits), the
nine bus bits and the entry of the visited lane (31) and the command (step,
re-centre and down, 3), 38 bits in all.

Decision. The rules of Tracking and re-centre apply unchanged, with these
substitutions: the decision is made in v + 1 when the registered bits show
``pending`` and ``delivering``, ``idle`` stands for a lane with no move and
no load count running, ``heading`` for the direction of the last step,
``period`` for the ``frame_count`` test, and ``low`` and ``high`` for the two
tap comparisons. A visit that shows ``delivering`` low writes the reset value
(all zero) and sends nothing, so a lane starts every delivery from a clear
entry. ``TRACK_SETTLE`` is 7. A step command sets ``count`` to 8 and
``direction`` to ``down``, and a re-centre sets ``upward`` to the inverse of
``down`` and starts the load count. The lane carries out a command only while
it delivers and only if it does not stop delivering in the same cycle (on
``rd_error``, a realign, a disable or the fourth bad header).

Timing. The lane acts on a result in v + 3, between j + 3 and j + 18, and the
step starts one frame period later than a decision in the lane would at
most. The settle count covers the frames that can hold a sample taken during
a move. A step started at j + 19 has moved its 8 taps by j + 55 (four move
slots per frame period). With the FIFO at its highest level without error
(14 words, 42 cycles) the last sample taken during the move is read by about
j + 97. Frame f + 1 is presented at j - 1 and the later ones every 18
cycles, so that sample lies in frame f + 7 at the latest, and seven frames
are left out.

Effect on the drift rules of Tracking and re-centre and of Budgets:

* Tracking rate. A lane can step every eight frames, far above any drift
  that the rules need to follow.
* Depth at the first correction. The step comes one frame later at most, so
  at v ps per frame the sampling point goes v further into the jitter,
  0.05 ps at the 0.05 ps per frame of review finding 4. This is small next
  to the 0.6 ps of a trend step, the 0.9 ps of a first approach and the
  3 ps of a tally step (see Budgets).
* Re-centre. The guard test uses ``low`` and ``high`` at the visit. The tap
  of a delivering lane moves only on the engine's command, so it cannot
  change between the visit and the command. The lane toggles ``recentre``
  and counts ``LOAD_WAIT`` from the command, so the capture side sees no
  difference.
* Recall (rule 3). ``TRACK_DOUBT`` still counts results, 31 of them. The step
  taken back starts up to 18 cycles later, as every step does, and waits for
  ``idle``.
* Calm rules. They still follow at most one step per 768 frames.
* Independence of lanes. Every lane is visited in every frame period, so the
  tracking rate does not depend on how many lanes drift. This is why the
  visits follow a fixed rotation rather than the queue of the scan.

Hazards:

* Loss of lock, a realign, a disable or an ``rd_error`` restart in any cycle
  from v to v + 3. A lane has no core-domain reset of its own, and a capture
  reset reaches the aligner only as ``rd_error``. The loss wins over the
  command, as it wins over a step in progress (``count`` cleared). The entry
  written in v + 1 is cleared at the next visit, because ``delivering`` is
  then low, and a lane cannot deliver again within 16 cycles (a relock alone
  takes 13 frames).
* A lane that stopped and started delivering between two visits would keep a
  stale entry. The bound of 13 frames makes that impossible.
* Core reset. The engine and every aligner share ``rst_core``. The memories
  are not written during reset, and in the first 16 cycles after it every
  entry is written with zero (the first write, in the cycle after reset, goes
  to address 15 from the cleared registers), long before any lane delivers.
  The block RAMs hold zeros after configuration. The DP16KD model starts at X,
  and a word read before its first write only reaches the registered entry,
  which the first visit overwrites with zero because no lane delivers. The
  pointer rests at 0 during reset, so ``take`` is high for lane 0, which is
  in reset too.
* A reset of the engine alone. The reset plan has none. If one were added,
  the entries would survive it. A result taken but not yet decided would be
  lost, which counts as a frame without votes, and a command decided but not
  sent would leave an entry that records a step the lane never made. The
  tally then restarts from zero and the next step comes one settle period
  later. No frame is affected.
* Upsets. The pointer, the registered bus bits and entry and the command are
  in the engine's ``tmr_register`` copies, so a flip in one copy is
  outvoted. A flip in one memory copy is outvoted at the read and overwritten
  at the next visit, and only flips in two copies of one entry within 16
  cycles can change a decision. The lane's ``pending``, ``period`` and held
  flags are in its copies.
* Read during write. At every edge the write goes to ``visit`` - 1 and the
  read to ``visit`` + 2, three words apart. Entry k is written at the end of
  v + 1, read again at the end of v + 14 and moved into the output register
  at the end of v + 15 for the visit at v + 16, so no read meets a write of
  the same word, and the DP16KD collision case never arises. A flip that
  lands in a word after its read and before its write (cycles v + 15 to
  v + 17) is overwritten without being read.

Resources. Out of context (``make ooc``, seed 1, flow mapping). Before is
803a7b1, which has the same RTL as dd8fb8e, after is 803a7b1 with this
change. LUT-equivalents count a carry cell or a DPR16X4 as two LUTs, and
cells are nextpnr's TRELLIS_COMB count, in which a DPR16X4 takes two cells
and its write port a TRELLIS_RAMW.

================  ===========  =====  ======  ==========  ===========  =====  ======  ==========
Unit              LUT-eq       Cells  FF      Fmax        LUT-eq       Cells  FF      Fmax
                  before                      before      after                       after
================  ===========  =====  ======  ==========  ===========  =====  ======  ==========
``lane_align``    632          670    494     104.3 MHz   527          557    440     105.7 MHz
``align_engine``  593          631    333     109.2 MHz   986          1,104  447     101.0 MHz
``lane_slice``    3,141        3,631  2,537   103.3 MHz   3,027        3,509  2,483   96.17 MHz
================  ===========  =====  ======  ==========  ===========  =====  ======  ==========

The slice's core clock misses its target on seed 1 by 0.03 MHz. On seeds 2
to 4 it reaches 94.5, 102.7 and 105.1 MHz, against 101.8, 99.9 and
106.3 MHz before, when all four seeds met it. The worst path of both misses
lies in the elink decoder (the character slot through the alignment memory
into the stale flag), which this change does not touch, so we read it as
placement spread, as under Resources and timing. It is nevertheless a miss
that the slice did not have before.

Per lane the aligner saves 113 cells and 54 flip-flops, and the engine adds
473 cells, 18 DPR16X4 and 114 flip-flops, so sixteen lanes net about 1,335
cells and 750 flip-flops. The review's budget was 1,330 cells and 804
flip-flops. The flip-flops fall short by 54, because the registered entry
takes 66 and addressing the memories by the pointer instead of a registered
lane number saves 12. Without the register the engine reached 80.1 MHz, its
worst path running from the voted pointer through the memory read, the vote
and 11 LUT levels of decision into the write data. With the register and the
decision written as nested rules it reached 97.4 MHz, and decoding each
branch of the rules once brought it to 101.0 MHz, where its worst path lies
in the scan. The decoded rules alone, without the register, gave 80.9 MHz.

The whole design (``make synth pack-check``) packs to 68,177 logic cells
(TRELLIS_COMB, 81.5 %) and 47,926 flip-flops, against 69,644 and 48,676
before, so the flat netlist saves 1,467 cells and 750 flip-flops.

The aligner's triplicated group is 64 bits and the engine's 149, and the
triplication check counts the engine's memory copies as the group
``core.engine.track``.

Tests run for this change, each seed as a run of its own:

* ``make lint`` passes in Verilator, Icarus and yosys-slang.
* The unit testbench's short list (``make unit-lane``) passes, and every
  planted case fails as it should.
* The long list, run before and after the change, gives the same outcome
  and the same first locks in every case. ``drift_bounded_early`` fails on
  the same three seeds (4301, 4305 and 4319), each with one uncorrectable
  frame. Only the cases with line errors moved: the damaged frames per run
  of the two cases with errors and drift are 34 to 71 and 30 to 73, against
  32 to 69 and 29 to 73 before, and the worst offset of ``errors`` is 250 ps
  against 233 ps, with a limit of 450 ps.
* A planted swap of ``low`` and ``high`` on the lane's bus is caught by the
  tap check of the drift case. A planted ``TRACK_SETTLE`` of 6 is not caught
  by any drift case.
* The triplication check (``make tmr-check``) passes. It fails on a units
  list without ``core.engine.track`` and on the netlist with one memory copy
  taken out.
* The top-level smoke set (``make -C tb/top smoke``) passes, 25 of 25, and
  the four-state run (``make fourstate``) passes with the memories starting
  at zero.

Block RAM copies and area pass. The three entry copies moved from 18
DPR16X4 into six DP16KD, and the rest of the engine was reworked for area
without changing a decision, a command or its cycle on the down buses:

* The 8-bit error sum became a flag, since the scan tests it only for zero,
  and the input register holds one error bit instead of the 3-bit count. The
  flag is set when the 3-bit count of the result is not zero, as the sum did.
* The best run is kept as the sum of its first and last step (5 bits instead
  of 8), which is what the park tap needs. The distances fit in 4 bits and the
  frame count in 5 (it never exceeds 21).
* The served-lane bits (1 to 13) and the visited-lane bits (14 to 22) of the
  sixteen up buses are selected with ``lane_pick``, ten LUTs per bit against
  the mapper's 13. An AND-OR form over the decoded lane gave the same count
  as the plain multiplexer, and judging each lane's errors before the
  selection cost 14 LUTs more.

Out of context (``make ooc OOC_UNITS=align_engine``, static placer) and the
whole design (``make synth pack-check``), before on 578a1ae:

=======================  ==================  ==================
Figure                   Before              After
=======================  ==================  ==================
cells (TRELLIS_COMB)     1,104               860
flip-flops               447                 399
DP16KD                   0                   6
TRELLIS_DPR16X4          18                  0
Fmax seeds 1 to 4        100.95, 101.18,     see below
                         97.95, 94.78 MHz
full design cells        64,563              64,347
full design DP16KD       159                 165
=======================  ==================  ==================

The static placer did not converge out of context with the six DP16KD (the
RAM overlap stayed at 33 % for over 15,000 iterations on every seed, and the
runs were stopped after six minutes). With the heap placer the engine reached
94.14, 86.75, 91.57 and 94.29 MHz on seeds 1 to 4, below the 96.2 MHz
target. Before the change seed 4 already missed it with the static placer
(94.78 MHz). In the full design the block RAMs are placed by the floorplan,
and the engine has not been placed and routed there yet.

We checked the new engine against the old one in a side-by-side simulation
(not kept) of both with random up buses and simple lane models that follow
the down bus, three million cycles on two seeds with 369 and 378 complete
scans, and the down buses agreed in every cycle. A planted start of the
error count one frame late and a read address not held at 0 during reset
were both caught, but a planted tie rule for equally wide runs was not,
because the lane models rarely produce such ties.

Not built yet: the kept testbench check of the handshake above with its
planted lane, a check of the decisions against a C++ copy of the rules
(which would catch a wrong ``TRACK_SETTLE``), losses timed into the cycles v
to v + 3, upset runs that flip bits of the memory copies (the testbench finds
its upset targets among the ``tmr_register`` copies only, so the engine's
registered entry is flipped but the memories are not), and the four-state
run with the memories started at X.

Output registers and out-of-context placement. The static placer did not
converge with the six DP16KD left free because ``make ooc`` has no floorplan.
Its RAM overlap stayed at 33.3 % (two of the six blocks on one site) after
more than 2,400 iterations in our run, with the logic overlap below 1 %. The out-of-context flow
now runs a pre-place script for a unit when the flow has one. For the engine,
the script binds the three copies to the sites that the design floorplan
gives them (a and c in the second block RAM row, 6 sites left and 4 sites
right of the middle, and b in the third row). With them bound, the static
placer converges in about 30 seconds. The design flow is unchanged. The entry
copies then moved to the block output registers as described under Engine
state.

``make ooc OOC_UNITS=align_engine OOC_SEEDS="1 2 3 4"``, static placer, copies
pre-placed, post-route figures:

========================  =========================  =========================
Figure                    Before (no output reg.)    After (output register)
========================  =========================  =========================
Fmax seed 1               84.77 MHz                  92.30 MHz
Fmax seed 2               94.94 MHz                  93.08 MHz
Fmax seed 3               90.21 MHz                  89.63 MHz
Fmax seed 4               90.70 MHz                  90.42 MHz
cells (TRELLIS_COMB)      not taken again            847
flip-flops                399                        399
DP16KD                    6                          6
========================  =========================  =========================

Every run misses the 96.2 MHz target. None of the worst paths starts at a
block output, either before or after the change. They are deep logic paths
with 12 or 13 LUT levels. One kind runs from the voted scan state through the
request of the served lane (a 16-to-1 selection), the release of the lane and
``job`` into the next ``lane`` (seeds 1 and 3 after the change, seed 1
before). The other runs from the registered entry through the tracking
decision into the write data of copy c, and its last net alone takes 1.9 to
2.1 ns to reach the far site (seeds 2 and 4 after, 2 to 4 before). For
example, seed 3 after the change:

.. code-block:: text

   clk-to-q  0.46  0.46 Source copy_b.state_reg_TRELLIS_FF_Q_61.Q   (s.lane)
   ...       13 LUT levels, 3.16 ns logic, 7.99 ns routing
   setup     0.00 11.16 Source copy_a.state_reg_TRELLIS_FF_Q_63.M   (n.lane)

A trial that decoded the lane step separately from ``job`` gave 89.3, 87.2
and 91.4 MHz on seeds 1, 3 and 4, so it was not kept. The output register
removes the block's clock-to-output time from the read, and the read is no
longer among the worst paths. The misses that remain come from logic depth
in the scan and the decision, and from the spread between the copy sites.

The whole design (``make synth pack-check``) packs to 62,652 logic cells, 47,646
flip-flops and 165 DP16KD. The lane testbench's memory upset case reads the
block outputs at every visit. With the read issued only one cycle ahead
through the output register, no flip was outvoted at a visit (0 of 207) and
the case failed. With the read two cycles ahead, 168 of 207 flips were
outvoted.
