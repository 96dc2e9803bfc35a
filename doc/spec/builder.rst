Elink decoder and block builder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane slice turns its corrected frames into characters in one
``elink_decoder`` and packs them into blocks in one ``block_builder``. Both are
time-shared over the elinks of the lane, and the decoder's data path
(``elink_datapath``) is shared further by the two lanes of a pair (shared
elink datapath, below). The decoder issues *steps*, each of
which names one slot and carries a character, a frame tick or an alignment
event. The builder applies every step to that slot's context, held in small
distributed memories with the control fields in three voted copies, and
writes the finished buffer words to port A of the lane buffer.

Steps
^^^^^

A frame time is 18 cycles. It starts with every delivered frame, in the cycle
after the RS decoder's ``out_valid`` or, for a frame held to its lane's parity
(shared elink datapath, below), one cycle later, and after 18 cycles without
one. While a lane delivers nothing,
its blocks therefore age once per 18 cycles, which is once per frame sent on
the lane. Frames that are not delivered start no frame
time, because the aligner's search can space them 21 cycles apart, and a
partial frame time would age slot 0 twice. Cycle numbers below count from the
start of the frame time.

==========  ==============================  =========================================
Cycle       Step                            Content
==========  ==============================  =========================================
3, 4, 6, 8  frame tick of slot 0, 1, 2, 3   age by one frame (but see ``due``
                                            below), then restart (truncate an open
                                            chunk) and the lane-realigned flag when
                                            the frame time asks for them
5 to 17,    result of character 0 to 7      a character, or a comma taken by an
odd, and 1                                  unaligned elink
==========  ==============================  =========================================

A step is visible on the decoder outputs in the cycle given. The last
character of a frame appears in cycle 1 of the next frame time, before that
frame time's ticks. Two steps of one slot are always at least two cycles
apart, which is the only ordering the builder relies on. Character g of a
frame belongs to slot g/2 in mode 0 and 3, g/4 in mode 1 and slot 0 in mode 2.

A frame time restarts every elink when its frame is the first delivered one
after lock, when the lane's lock was lost since the last frame time, or when
``mode`` differs from the mode of the last frame time. The restart is applied
to the decoder state at once and reaches the builder with each slot's tick.

The ticks age the slots in turn, and the decoder keeps the slot whose tick
ages next (``due``). The first delivered frame after a lock cuts the
free-running frame time it arrives in. When it arrives before the last
slot's tick, in cycles 1 to 7 of that frame time, ``due`` stays on the first
slot that has not aged, and the new frame time's ticks of the slots before it
carry their restart and lane-realigned flag without ageing them. Every slot
then ages once for the cut frame time and the new one, as the Building rules
ask. A frame that arrives in cycles 8 to 17 leaves the cut frame time whole,
and every slot ages for it and again for the new one.

The model counts frame times in the same way. Its caller gives one frame
time for every 18 cycles while the lane delivers nothing, the cut one
included, and passes the cycle of the cut with the first frame after a
relock. A cut in cycles 1 to 7 makes that frame age no block.

==================  ====  ====================================================
Decoder output      Bits  Meaning
==================  ====  ====================================================
``step_valid``      1     a step for slot ``char_slot``
``char_slot``       2     slot of the step
``frame_tick``      1     the slot's blocks age by one frame
``slot_restart``    1     truncate the slot's open chunk, after the character
                          when the step carries one
``lane_realigned``  1     header bit 10 for the slot's next block
``slot_realigned``  1     the elink took a comma, header bit 11
``char_valid``      1     ``char_byte``, ``char_k``, ``char_error`` and
                          ``char_rs_bad`` hold a character
==================  ====  ====================================================

The specification's unit table gives the decoder ``slot_restart[3:0]`` and
``slot_realigned[3:0]`` and the builder ``frame_tick`` as one pulse per frame.
We keep those names on single-slot steps because a tick, a restart and the
characters of one slot have to reach the context memory in model order, and
each of them needs a context access of its own.

Elink decoding
^^^^^^^^^^^^^^

The decoder takes the RS decoder's output (``in_valid``, ``in_data`` and
the tags) directly. ``frame_arrived`` is ``in_valid`` one cycle later, the
cycle in which the descrambler used to present the frame, and
``frame_valid``, the start of the frame's frame time, is the same cycle or,
for a frame held to its lane's parity, the cycle after (shared elink
datapath, below). The RS decoder holds ``out_data`` until at least five
cycles after ``out_valid`` under its one-frame-per-18-cycles contract, so
characters 0 and 1 (taken at most 2 and 4 cycles after ``in_valid``) are
read from ``in_data`` itself. The decoder keeps bits 59:0, still scrambled,
as ``frame_data`` for characters 2 to 7. Each character is descrambled on its
way into the window, as the RS decoder's section on descrambling describes.
Character register k copies character k in the cycle before its step loads
the window and is zero in every other cycle, so the window takes the OR of
the eight registers. The load enables do the selection that an 8:1
multiplexer or a shifting copy of the frame would otherwise do in LUTs. Each
character step looks at a 19-bit window: nine earlier bits and the step's ten
new bits. The earlier bits come
from the step before, except for a slot's first step of the frame, which takes
the last nine bits of the slot's closing step in the previous frame. Slots
are visited in order, so these bits are kept in a queue rather than in one
register per slot. Every step that does not open its slot enters the queue
(the odd steps in modes 0 and 3, steps 1 to 3 and 5 to 7 in mode 1), and a
first step reads the fourth entry in every mode but mode 2, where the step
before is the closing step. The earlier bits are then a choice of two.

An aligned elink cuts its character out of the window at its phase, in four
shift stages of 8, 4, 2 and 1 bits. An unaligned elink looks for either K28.5
comma sequence at the ten window positions at or after its search floor and
aligns on the first one, taking the disparity that follows the comma. The
comma itself is not passed on. The floor is 9 after a restart, so only new
bits are searched, and it is the lost character's phase after four
violations, so the search resumes at the bit after that character. A window
position is searched exactly once, which gives the same first comma as a
search over the whole bit history.

The two commas are complements of each other, so a position is compared on
its nine bit changes (``010000111``), and window bit 9, which lies in every
candidate, gives the sign. Two commas can only match together at positions 0
and 9, with the same sign, so position 9 yields to position 0 and no general
priority encoder is needed.

One ``decode_8b10b`` serves the eight characters of each lane of a pair. Each step runs in four
cycles: the window is loaded, searched and cut, the character decoded, and in
the fourth cycle the disparity, violation count and alignment loss are
applied. The decode result is registered before it reaches the voted state,
because decode and state update together took 14.2 ns. A restart clears the
alignment and sets the floor to 9. It leaves the disparity and the violation
count alone, because neither is read while a slot is unaligned and the comma
sets both.

The history queue needs every delivered frame time to reach its last load in
cycle 15. Frames come 18 cycles apart while a lane delivers, and the aligner
pulses ``lock_lost`` whenever it leaves delivery. An early frame is therefore
not delivered, and the restart that the loss brings sets every floor to 9
before the next delivered frame, whose first steps then take nothing from the
queue. If a frame came less than 16 cycles after a delivered one and no
restart followed, the next delivered frame would hand a slot the bits of
another slot. The top-level bench checks both rules on every lane in every
case at ``frame_valid`` (exactly 18 cycles between delivered frames of one
lock, and no frame within 15 cycles of a delivered one). The arrival rule of
the shared datapath (below) is checked at ``frame_arrived``.

The control state below is held in three ``tmr_register`` copies
(``copy_a`` to ``copy_c``). One voter in ``elink_decoder`` gives the state,
and the next state is computed once from it and loaded into all three copies.

=======================  ====  ==========================================
Field                    Bits  Use
=======================  ====  ==========================================
stale                    4     per slot, restarted and not decoded since
mode                     2     mode of the frame time
lost                     1     lane lock lost since the frame time began
restart, first           2     frame-time flags for the ticks
due                      2     slot whose tick ages next
frame                    1     a delivered frame is being decoded
decoded, realigned       2     a step result is due
searched                 1     the result of an unaligned decode is due
held, late, lost_late    3     pair parity (shared elink datapath, below)
load_slot, decode_slot   4     slots of this cycle's load and decode
search                   1     a search is due unless a frame arrives
cycle                    5     0 to 17
=======================  ====  ==========================================

``search`` is kept above the fields of ``decoder_state_t`` in the same three
copies, 28 bits in all.

The alignment of each slot is control state as well, but it lives in two
memories in the pair's ``elink_datapath``, each of eight entries (lane j of
the pair in entries 4j to 4j + 3) and held in three ``tmr_memory`` copies
(``phase_copy_a`` to ``_c`` and ``alignment_copy_a`` to ``_c``, one
TRELLIS_DPR16X4 each). The copies are written with the same address and
data and voted as they are read.

===========  ====  ==================================  ==============  ==============
Memory       Bits  Fields                              Read at         Written by
===========  ====  ==================================  ==============  ==============
phase        4     character phase, or search floor    the load slot   the result
alignment    4     aligned, disparity (1 positive),    the decode      the result
                   violations (0 to 3)                 slot
===========  ====  ==================================  ==============  ==============

The decode of a step falls in an odd cycle and its result in the next even
one, and the slot of both is the decoder's ``step_decode_slot`` in that
cycle. Every decode writes in its result cycle. A decode of an unaligned
slot writes the comma phase, or zero without a comma, into the phase memory,
and the comma's alignment and disparity with no violations into the
alignment memory. The comma fields are carried from the decode to the result
in data registers for this. The disparity and violations it writes without a
comma are never read, because the slot stays unaligned. A decode of an
aligned slot writes the new disparity, the violation count and the
alignment, which the fourth violation in a row clears. The decode reads the
violation count with the disparity, and the count is carried to the result
in two data flip-flops, so each memory has one read address a cycle.

A restart cannot write four entries in one cycle, so it sets all four stale
bits instead. A stale slot reads as unaligned with its floor at 9, and its
next decode, which is then always an unaligned one, clears the bit in the
decode cycle and writes both memories in its result cycle. No decode falls in
the cycle that starts a frame time, so a restart and the clear of a stale
bit never meet. The clear must stay in the decode cycle. The result of step
7 falls in the start cycle of the next frame time, and a restart there must
leave all four slots stale, which a clear in the result cycle would undo for
a slot that took its comma with character 7 (mode 2).

The held frame, descrambler tail, bit history, character registers, window
and decode results are data registers. They are single, because a flip in one of them does no more harm
than a bit error on the elink. The carried violation count is data for the
same reason, like ``code_error_q``.

We reworked the decoder for area, and its outputs are the same in every
cycle as long as frames keep to the spacing above. Synthesised alone
(``read_slang`` of the packages and RTL files with ``--top elink_decoder
--keep-hierarchy``, then ``synth_ecp5 -top elink_decoder -nowidelut``), the
decoder with its slow control went from 639 LUT4, 17 CCU2C and 535
flip-flops to 522 LUT4, 15 CCU2C and 531 flip-flops. With every submodule
kept, the parts compare as follows.

==================  ==================  ==================
Part                Before              After
==================  ==================  ==================
decoder logic       406 LUT4, 7 CCU2C   338 LUT4, 3 CCU2C
``decode_8b10b``    112 LUT4            114 LUT4
``slow_control``    32 LUT4, 8 CCU2C    8 LUT4, 10 CCU2C
voters              65 LUT4             65 LUT4
==================  ==================  ==================

Most of the saving in the decoder logic comes from the history queue, the
comparison on bit changes with the sign from one window bit, the shift-stage
cut and cycle decodes written as bit tests. With every submodule kept the
saving is 90 LUT4 rather than 117. In the flattened run synthesis folds
``code_q`` into the 6b tables of ``decode_8b10b`` and maps them together with
the cut, and small edits move the total by up to about 7 LUT4 either way.
Placed out of context at 96.2 MHz (``--placer static --seed 1``), the decoder
reaches 115.0 MHz, against 115.8 MHz before.

Slow control
^^^^^^^^^^^^

``slow_control`` sits inside the decoder and takes the four bits u[83:80] of
every delivered frame. Frame j of a group goes to byte j/2 of the group, the
high nibble for even j. The nibbles enter a 60-bit shift register, and the
group is taken from it with the sixteenth nibble, so the register is never
cleared. The group register keeps the last complete group
(``sc_group``, byte b in bits 8b+7:8b) and ``sc_valid`` pulses once per group
with ``sc_count``, the number of complete groups before it since the core
reset. The group position (4 bits) and the count (16 bits) are held in three
``tmr_register`` copies loaded from one next state. The position returns to
zero on the first delivered frame after lock, on a lock loss and on every
delivered frame with the enable clear, which drops the group that was cut.

The count and the position are stepped as one 20-bit counter, the count above
the position, so the sixteenth frame of a group carries into the count. Each
bit of the next state is then a carry-chain output and needs no hold
multiplexer, which takes the unit from 32 to 8 LUT4 for two more CCU2C.

The specification names the record's group count without saying where it
starts. We count from zero at the core reset and count only complete groups.

Block building
^^^^^^^^^^^^^^

The context of a slot holds the control part of the block content of the
building rules: sequence number, block age, used byte count, subchunk length,
chunk state, the three pending header flags, the dropping state and the word
memory cursor, 64 bits. These fields decide what is written where, so they
are held in three ``tmr_memory`` copies (``context_copy_a`` to ``_c``, 16
TRELLIS_DPR16X4 each), written together and voted as they are read. An upset
in one copy is outvoted and rewritten by the slot's next step, and every slot
has a step in every frame time (its tick), so an upset lasts at most 18
cycles.

The bytes themselves go to the word memory, 16 entries of 64 bits in eight
byte lanes (16 TRELLIS_DPR16X4). Each slot owns four entries, used in turn,
and the cursor names the entry of the word that the used count points into.
A step writes only the lanes that take one of its bytes, so a word is
complete in its entry when its lane 7 is written, and port A later reads it
from there. The bytes are chunk data and the memory is single, so an upset in
it is a data error like one in the character registers. The cursor moves on
when a step completes a word, and at a close when the last word holds any
byte, so the next block starts in an entry of its own. Only lane 0 can take a
byte of the next word (a trailer from lane 7), and it then writes the next
entry, so each lane has its own write address.

A step goes through three stages:

#. The control fields are read and voted. The step's character is decided
   against the chunk flags (SOP, EOP, data byte, code error, restart and
   flush), and the ring space, the flush test and the near-end tests are
   taken. These decisions, ``step_plan_t`` in ``builder_pkg``, and the voted
   fields are registered. A fresh slot is cleared through the synchronous
   reset of these registers, which leaves every decision idle except a SOP.
   The same registers give a closed block an age of 0 and a used count of
   8, so ``block_step`` clears neither field when it opens a block.
#. ``block_step`` applies the step. It writes at most three bytes into the
   block it finds (a data byte with a split trailer, or one trailer), may then
   close that block, and after a flush close may open a fresh block for the
   truncating trailer of a restart. A frame tick also clears one word of the
   open block (below). The new control fields and the written lanes of the
   word memory are written at the end of this stage, so a step of the same
   slot two cycles later finds them and nothing is forwarded.
#. The buffer writes of the step are registered as one bundle, a second
   word, a completed data word and the header of a closed block, and the
   bundle is queued for port A. The data word is named by its entry, and its
   bytes are not copied.

The truncating trailer of a restart after a flush (``late`` in the plan) is
the fresh block's bytes 8 and 9, which are lanes 0 and 1 of the cursor's
entry. The flush trailer of the same step can take those lanes of the entry
before, and a lane has one write port, so the step only opens the block with
a used count of 10 and sets bit 10 of the used count. An open block never
holds more than 1021 bytes, so the bit is free. The slot's next step writes
the constant trailer (``4C 00``) into lanes 0 and 1 and clears the bit. Its
own bytes start at lane 2, and it cannot close the block, because the block
is younger than a frame and holds no chunk. The step that opens the block
leaves the flushed block's age in the context. While bit 10 is set, the
stage-2 registers read the age as 0 and the flush test is skipped, so the
fresh block ages from 0 as if its age had been cleared.

A queued data word must leave its entry before the slot writes the entry
again. In mode 2 an entry comes back no sooner than 22 cycles after the step
that queued its word, because a frame time holds eight characters between
ticks. The fastest case is a character at cycle 1 completing word X with one
byte in X + 1, the flush tick at cycle 3 writing its trailer into X + 1 and
closing the block, sixteen bytes filling X + 2 and X + 3, and character 0 of
the next frame time writing X at cycle 5. A word that fast is followed by
its own slot's flush tick, so it is queued ahead of that frame's flush
bundles, and words queued behind a flush burst belong to fresh blocks, which
need 24 bytes first. The scrubber never takes a cycle from the front bundle,
and a header holds only its own slot's next bundle, for two cycles.

The builder bench counts, in every cycle, the queued words that wait in
their entries and fails on a write to such an entry. Every case reports the
longest wait of a queued word and the smallest margin in cycles between a
word leaving and its entry being written again. In the ``backlog`` case (all
four slots flushing in one frame, mode 2 at full rate, scrub upsets, late
trailers) the longest wait was 6 cycles and the smallest margin 16 cycles.

The decisions were split from ``block_step`` because the whole step in one
cycle, mapped for area, ran to about 14 LUT levels and 75 MHz out of context.

The flush test compares the block age with ``flush_limit_less_one``.
``fla_core`` registers it once for all sixteen builders as the flush time
register raised to 802, less one, so the test is a single compare and the
limit is never below 801. The register has three ``tmr_register`` copies and
one voter, because a single upset in it would flush open blocks early in every
lane. Near the end, used 1021 is the only count with 01 in its two low bits,
so the last-byte test is the near-end test and two bits of the used count.

The tests are taken on the voted fields as they are read, so a write to the
flush time register applies from each slot's next tick. The builder bench
sets the flush time before any block is opened. The top-level case
``flush_write_open`` lowers it to the floor while blocks are open on eight
elinks and raises it again, and the blocks equal the model, which takes each
change from the next frame. Every open block is younger than the new limit at
both writes, so the case does not show in which frame a block that is
already old enough closes.

The second word holds at most one byte. It is either the byte that a flush
trailer spills into the next word, when the trailer starts on the last byte of
a word, or a zero fill word. The two never meet in one step, because a flush
needs an age of at least 801 frames. The spilled byte travels in the bundle,
because the slot's next step may already write lane 0 of the entry it was
written to. Its word index is bits 9:3 of the used count after the close.

A zero fill word and a close never meet in one step either. A tick closes a
block only by the flush or by a restart near the end, and a zero fill near
the end needs an age of 0 with at least 1020 bytes, which no block reaches
before its first tick. The bundle therefore carries the zero fill index in
bits 9:3 of its used count, which only a header reads otherwise, and port A
takes the index of every second word from there.

Zero fill
^^^^^^^^^

The buffer must hold zeros from the used byte count to byte 1023, and a ring
block still holds its previous contents. Every frame tick of an open block of
age a (before the tick) therefore writes a zero word to word 127 - a, as long
as that word is not below the word the partial bytes belong to. The zeros run
down from word 127 while the data runs up from word 1. A block closes either
full (1022 bytes or more, so every word holds data) or by the flush timer at an
age of at least 802 frames, by which time all 128 ticks have passed. Each word
past the data is therefore cleared before the header.

A zero word may carry the index of the word that the same step completes. The
port writes the second word of a bundle before its data word, so the data
always lands last. The zero fill needs no state of its own, since its position
follows from the block age in the context.

Writing the lane buffer
^^^^^^^^^^^^^^^^^^^^^^^

Bundles queue in step order. The queue has 16 entries, one head and one
tail, and is split by field:

=============  ====  =================================  ===========================
Part           Bits  Fields                             Storage
=============  ====  =================================  ===========================
steering       7     slot, word memory entry, word      three ``tmr_memory`` copies
                     valid, second valid, close         of 2 DPR16X4, front in
                                                        three registers
data           42    word index, second byte, header    11 DPR16X4, read straight
                     flags, sequence number, used       at the front entry
                     count bits 10:4
low used       4     used count bits 3:0                1 DPR16X4, read at the
                                                        head, front in a register
=============  ====  =================================  ===========================

The steering bits decide which port-A write comes next, which block pointer
steps at a header and when the head moves, so they are control state. Each
copy's memory is read at the head and loaded into that copy's front register
when the front is taken, and the three front registers are voted. The indices
and data fields only reach the port address and data registers and are data,
so they are read from the memory at the front entry (head - 1) while the
front is served, with no front register. The low four bits of the used count
are the exception. They give the second word's index and the lanes that the
last word of a closed block keeps, and they are registered with the steering
bits, because the path from the head through the queue memory and the lane
choice into the port data register missed the target (95.5 MHz). The data
word is read from the word memory at the front's slot and entry. A closed
block's last word keeps the lanes below bits 2:0 of its used count, and the
later lanes of its entry are zeroed on the way to the port, because they are
stale. The bundle is registered at the end
of stage 3 of the step pipeline and written at the tail. Configuration leaves
the memories and front registers at zero, and simulation starts there too.

The data fields were held in three DP16KD (512 x 36) for a while, with their
read register inside the block RAM. That saved about 3,300 logic cells in the
full design but raised the block RAMs to 188 of 208, and the bundle and front
buses became the most congested nets of the routed design. With the queue in
block RAM, router2's overuse on seed 1 levelled off near 7,000 wires; with it
in distributed RAM it fell to 2,400 by iteration 79 (``runs/full-b1d8fb5``).
The queue is therefore in distributed RAM.

Port A is scheduled every cycle in this order:

#. The front bundle: its second word, its data word, then its header.
#. The scrubber: a read once every 176 cycles, or a held write-back.

A port-A use is decided in one cycle, its address and data are registered in
the next, and the SECDED encoder sits in front of the RAM port registers. The
address is registered once per control copy and voted at the RAM, so the
block bits from the triplicated ``wr_ptr`` meet their final voter there. The
header's RAM write is two cycles after its decision, and ``wr_ptr`` steps at
the edge that ends that cycle. Nothing of the slot is scheduled while its
header is on the way.

That hold is decided one cycle ahead and kept with the control state
(``front_held``), so the queue take and the port decision start from
registers. When the front is taken, the hold is set if the slot of the head
entry, voted from the three steering copies, is the slot of the header
decided in this cycle or of the one decided in the last cycle. A front that
stays has not issued its header, so only the header of the last cycle can
still hold it. The hold therefore
equals the header test on the front in every cycle that has a front, and
port A is used in exactly the cycles it was used with the test taken
directly. No bound of this chapter depends on the change.

The queue memories have no collision logic, so an entry must never be
written while it is taken or while it is the front. A bundle is written at
the tail, the head entry is taken only while head differs from tail, and the
front entry lies before the head, so a write meets either only if 16 bundles
wait. The queue stays far below that:

* A frame time has twelve steps, so it brings at most twelve bundles.
* Without a close, a frame needs at most eight port writes in every mode (a
  zero fill word per slot, and the words completed by at most two bytes per
  step), well inside its 18 cycles.
* A slot closes at most one block per frame. In the worst frame every slot
  closes a flushed block at its tick with a spilled trailer, which takes
  twelve port cycles, and the header stalls and the words of the characters
  add a few more. The rest drains in the free cycles of the next frame.

The builder bench checks in every cycle that no entry is written while it is
taken or is the front, and the deepest queue it has seen is two bundles
(flush burst case).

Block ownership
^^^^^^^^^^^^^^^

The builder follows the block ownership protocol of this specification.

* Each copy of ``rd_ptr`` is registered on its own (``rd_copy_a`` to
  ``_c``) and the three are voted into ``rd_view``, so the view is one cycle
  late.
* The step pipeline's fill pointer of a slot is the low three bits of its
  sequence number, which counts the blocks the slot has closed since reset.
  A block may be opened by a step only while ``fill - rd_view < 4``. The
  sequence number is written with the context at the end of stage 2, so the
  slot's next step sees a close. Because the fill pointer is never behind
  ``wr_ptr``, the queued words of a block reach the RAM only while
  ``wr_ptr - rd_view < 4``, and only after the header of the block before.
* Zero fill words are bundle writes of a block that a step has opened.
* The header is the last write of a block.

The lane scrubber reads in a cycle nothing above uses, latches the word one
cycle after the RAM read and copies its data to the scrub data register in
the next. The scrubber has no decoder of its own. Its data goes through the
port-A data register and encoder in the first cycle without a front bundle,
which the port leaves idle anyway, and two cycles later the port write
register holds the check bits of the data as read. The syndrome is taken
against the stored check bits, and the decision on a write-back and the
correction of the data bit in the scrub data register follow in that cycle.
The port does not write in these cycles, so the write register's contents
never reach the RAM. A corrected word is held with its address. The write-back
waits while the word's block lies between ``rd_view`` and ``wr_ptr``, and no
further read is issued meanwhile. That test is registered, so it is one cycle
old when the write-back is scheduled. A header on the way to the RAM
therefore also holds the write-back, which covers the cycle in which
``wr_ptr`` has stepped and the registered test has not yet seen it.
Any builder write to the held address after the scrub read was scheduled
cancels the write-back. The address of a front write is compared with the
scrub address when the write is decided, and the result is kept for one
cycle in the control state (``write_hit``), which is when the cancel used to
be taken from the voted issue address. The scrub address steps in a phase of
its own (``SCRUB_NEXT``) after a word is finished, which keeps the adder off
the port decision, and the next read waits for the 176-cycle timer anyway, so
a pass over the 2048 words takes 2048 x 176 cycles, 5.0 ms. The timer is an
8-bit LFSR. A read loads it with ``SCRUB_START``, and it holds at
``SCRUB_DUE``, which it reaches 175 steps later.

``ecc_corrected`` and ``ecc_uncorrectable`` pulse for scrubbed words only. An
upset in a copy of the context is outvoted and not counted, as in any other
control copy.

Control state, held in three ``tmr_register`` copies loaded from one next
state. Each copy's ``wr_ptr`` leaves the unit on its own port for the merge's
voter, and each copy's ring pointer and scrub address feed its own port-A
address register:

=================================  ====  ====================================
Field                              Bits  Use
=================================  ====  ====================================
``wr_ptr``                         12    block pointer per slot
fresh                              4     context not written since reset
queue head and tail, front valid   11
front hold                         1     front waits for a header of its slot
front part                         2     parts of the front bundle written
header in flight                   2     two stages
scrubber                           25    phase, cancel, write hit, address,
                                         timer
=================================  ====  ====================================

The other triplicated state of the builder is held per copy and voted at
its reader: the context control fields and the queue's steering bits in
``tmr_memory`` copies, the queue's front steering bits and ``rd_ptr`` in
three registers each, and the port-A address in three registers per stage.
The slots of the two headers in flight are the slot bits of the two address
stages, voted. The word memory, the queue's data fields and low used bits, the stage
registers, the port registers other than the address and the scrub data are
data. The
stage registers carry the slot and the close and push bits of a step for
one or two cycles on their way into the triplicated state, and are single,
as the decoder's step outputs are.

Lane slice
^^^^^^^^^^

``lane_slice`` connects capture, elastic FIFO, aligner, RS decoder, elink
decoder, block builder and one ``ebr_dual`` of 2048 x 72. The RS decoder
carries ``{deliver, first}`` as its tag, and the elink decoder takes the tag
and ``out_uncorrectable`` with the frame. The aligner's ``lock_lost`` pulse
restarts the elinks at the decoder's next frame time.

A lane offers a record with ``record_valid`` while one is pending. Two
lock-lost records and one record of every other kind can wait. The lock-lost
and locked events leave in the order they happened, then overflows (one per
slot, lowest slot first), then slow control.

While a locked record waits, the aligner holds a relock before its first
delivered frame (``locked_waiting``, lane chapter, Alignment engine). The
lock events that can wait at one time, oldest first, are therefore:

* a loss or a relock alone,
* a loss and a relock, in either order,
* a loss, a relock and a second loss.

No third loss can follow, because the lane delivers nothing after its next
relock until the locked record has been loaded. The hold acts only when the
record FIFO stays without room from a loss through the relock, a second loss
and the next relock, which takes far longer than the 50 us pause of the
specification's budget.

The record mux takes the lane's record in two steps:

* ``record_load`` loads the chosen kind into the record register and clears
  its pending flag.
* ``record_hold`` in the next cycle keeps it, so the mux reads it in the two
  cycles after the load.

The pending flags decide which record the mux is offered and when, so they
are control state and are triplicated. The nine flags (lock lost, second
loss, locked, locked record the oldest, four overflow slots and slow
control) and a tenth, their OR, are held in three ``tmr_register`` copies
(``pending_copy_a`` to ``pending_copy_c``) and voted by one ``vote3``. The
next flags are computed once from the voted flags, and all three copies load
them. ``record_valid`` is the voted tenth flag, so it reaches the mux one
voter after the flip-flops instead of after an OR of seven flags, which was
the start of the worst core path on two seeds of e89eaf0. A bench assertion
checks in every run that the tenth flag equals the OR of the others. A single flag register would let one
upset add a lock-lost record, repeat or drop a slow-control group, or swap
two events. The record registers, the frame counts, the locked data and the
overflow numbers are data and are single.

For a register read of the group (transmitter chapter, Group reads),
``record_peek`` loads the group register alone, and the mux reads it in the
next cycle. A peek clears no pending flag and changes no pick.

In every other cycle the registers are cleared, because the mux ORs the
registers of all sixteen lanes. ``record`` holds the record in the mux's
lane layout, which leaves out the type and the lane, and ``record_group``
holds the group of a slow-control record:

==============  ===============================================================
Record          Lane layout
==============  ===============================================================
lock lost       byte 3 event 0x01, bytes 5..8 ``frame_count`` of the last frame
                tagged for delivery before the loss
locked          byte 3 event 0x02, bytes 5..8 ``frame_count`` of the first
                delivered frame, bytes 9..15 corrected d[83:28] of that frame
                from the RS decoder, d[83:76] in byte 9
overflow        byte 3 event 0x05, byte 4 the slot in bits 1:0, bytes 5..6
                sequence number of the elink's next block
slow control    byte 3 zero, bytes 4..5 group count, the group on
                ``record_group``
==============  ===============================================================

The mux turns these into the records of the specification (transmitter
chapter, Register file and record mux). Bytes 0 to 8 of each kind are laid
out in place and loaded from an AND-OR of the kinds, so every field bit
needs a gate only for the kinds that share it. Bits that are zero in every
kind are constant and synthesis drops their flip-flops. Bytes 9 to 15 carry
only the locked event's data and ``record_group`` only the group, so these
registers take their source directly and are cleared by their synchronous
reset when another kind is loaded, without a gate per bit. The group gets a
64-bit register of its own in place of sharing bytes 8 to 15 with the
locked event, because the 56 gates that sharing costs in every lane
outweigh the wider OR at the mux.

* The slow-control group and count are read from the decoder's group
  register, which holds them until the next group. A group that completes
  in the cycle of its predecessor's load is the one loaded, and nothing
  stays pending.
* ``delivered_count`` takes the frame count of every delivered frame. The
  older waiting loss holds its count in ``lost_count``, which follows
  ``delivered_count`` while no loss waits and stops at the loss. A second
  loss keeps its count in ``delivered_count``, because nothing is delivered
  until the relock between the two losses has left, and it moves to
  ``lost_count`` when the first loss is loaded. The locked record takes
  ``delivered_count`` at the first frame's RS result, which comes before the
  next frame is delivered.
* The four overflow sequence numbers are held in distributed RAM, written by
  slot and read at the lowest pending slot. An overflow that arrives while
  its slot's record is being loaded writes the RAM at the clock edge that
  loads the record, so the record still gets the old number, as it would
  from a register.

``status`` is the lane status register of the register map. The last
complete slow-control group has no port of its own and is read through
``record_peek`` and ``record_group``.

The aligner now has a bus to a shared alignment engine, so the lane slice has
two ports more than planned: ``engine_up[14:0]`` out and ``engine_down[9:0]``
in, both passed straight through to ``lane_align``. The builder's SECDED
correction pulses (``ecc_corrected``, ``ecc_uncorrectable``) have no lane
slice port yet.

Verification
^^^^^^^^^^^^

``make -C tb/unit/builder`` lints the decoder pair, the builder and the lane
slice in Verilator, Icarus and Yosys (read_slang) and runs two Verilator
benches linked with the reference model, each on one lane of a datapath
(shared elink datapath, below).

* The decoder bench sends 300 random chunks per slot through a
  ``LaneSender`` with random bit skew and a random starting scrambler state in
  every mode and compares the decoded
  chunks with those sent, and the slow-control groups with ``LaneReceiver``.
  It also checks that two steps of one slot are never one cycle apart.
* The builder bench drives the decoder and builder with corrected
  ``LaneSender`` frames, every 18 cycles, and a merge stand-in that reads
  closed blocks from port B by the voted ``wr_ptr`` and steps ``rd_ptr``. Every
  block read back is SECDED-checked and compared word for word with the
  ``LaneReceiver`` block of the same elink, including its header. Overflow
  events and slow-control groups are compared as well. With ``upsets`` set,
  the bench flips bits of the words that port A returns to the scrubber while
  the RAM keeps the good word: one bit at every address that is a multiple of
  3, two bits at every address that is 1 modulo 7. Every such read must give
  one ``ecc_corrected`` or ``ecc_uncorrectable`` pulse, and the blocks read
  back must stay equal to the model, so a bad write-back is seen. In every
  cycle the bench fails if a write queue entry is written while it is taken
  or is the front, and each case reports the deepest queue it saw. It also
  fails on a write to a word memory entry whose word waits in the queue, and
  reports the word slack (block building, above) and the late trailers
  written.

=========================================  ======================================  ======
Case                                       Content                                 Result
=========================================  ======================================  ======
lengths, mode 0, 1 and 2                   every chunk length 0 to 1030 on every   pass,
                                           slot, across block ends                 3682 blocks
flushed blocks and 1013-byte chunk         42-byte chunks, a chunk open at the     pass,
                                           flush, a 1013-byte chunk in an empty    15 blocks
                                           block
code and RS errors                         683 frames with three bad symbols in    pass,
                                           codeword 0, mode 1                      43 blocks
ring overflow                              merge holds one elink, releases one     pass, 7
                                           block at a time                         overflows
mode change, lock loss, slow control       random mode changes mid-chunk, a lock   pass,
                                           loss, enable cleared                    94 groups
scrub upsets                               random chunks of up to 200 bytes on     pass,
                                           every slot, mode 0, with ``upsets``,    238 blocks
                                           922 single and 461 double upsets
flush burst                                every slot flushes in the same frame,   pass,
                                           32 rounds, in one of them with every    128 blocks,
                                           trailer spilled                         queue 2
late trailers                              the mode toggles between 0 and 3 in     pass,
                                           every second frame around the flush,    256 blocks,
                                           32 rounds, a restart meets the flush    64 late
                                           with the flush trailer in every lane    trailers
relock at cycle 0 to 17                    chunks open on all four slots of mode   pass,
                                           0 through a loss on bad headers, the    8 blocks
                                           first frame after the relock at each    each
                                           cycle of the free-running frame time,
                                           one byte a frame through the flush
=========================================  ======================================  ======

Every case reports a word slack of 3 (31 in the mode change case, where no
word waited when its slot stepped), and no case wrote an entry whose word
was still queued.

The relock case gives the model the cut frame time and the cycle of the cut,
and accepts only the model's blocks. With every cut taken as one frame time
with the new one it fails at cycles 8 to 17, and with every cut counted
whole at cycles 1 to 7.

``make -C tb/unit/builder planted`` plants fifteen faults in copies of the RTL
(disparity after a comma, the 23-bit descrambler tap of the characters, the
tail reload from the frame before, the 23-bit tap of the slow-control bits,
nibble order of a group, trailer type of a last subchunk, split position,
zero fill held off for every age the flush time allows, the uncorrected word
written back by the scrubber, a queue take from an empty queue while a
bundle is written, the late trailer left out of the word memory, a cursor
that stays put when a step completes a word, and the three scrubber rules of
the protocol counterexamples: no hold in a closed block, a hold from port B,
no cancel) and fails unless every one of them fails a bench. The queue take
is reported by the write queue collision check as well as by the block
comparison, and the cursor fault by the word memory check. The zero fill
fault shows stale words past the data of the last, flushed block of every
length case, which confirms that the benches check the padding of reused ring
blocks.

The cases ``cex_writeback_unheld``, ``cex_writeback_port_b`` and
``cex_no_cancel`` replay the scrubber counterexamples of the block ownership
protocol (see the verification notes).

Not yet covered: upsets in a control copy
or in a copy of the context, alignment or queue memories, a reset in
mid-traffic (which also clears the descrambler history), a flush time write
while blocks are open, and the lane slice as a whole. Reading characters 0 to
2 in place relies on the RS decoder's hold, which only the top-level bench
exercises, because the unit benches hold ``in_data`` for the whole frame
time. The rings never fill in the overflow case while
the builder's view of a release is in flight, because the bench releases
blocks between frames.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

Each unit is synthesised alone with the flow's settings (``read_slang
--keep-hierarchy`` with the primitive models as black boxes, ``synth_ecp5
-nowidelut``) and placed out of context on the LFE5U-85F, speed grade 7, with
``nextpnr-ecp5 --placer static --seed 1`` at the core target of 96.2 MHz.
This is ``flow/ooc.sh`` (``make ooc``), run with its unit list cut to the
units below. Counts include the three control copies. COMB is the
TRELLIS_COMB count that nextpnr reports after packing, the figure behind the
device's logic-cell utilisation. A CCU2C packs into two of these cells. A
DPR16X4 takes six: four for the RAM and two in the third slice, which its
RAMW blocks (mode ``RAMW_BLOCK`` in the packed netlist).

The figures below are eb885d3 with the changes described above: the context
control fields in three voted copies instead of one SECDED word, the decoder's
per-slot alignment in two memories of three copies, the fill pointer taken
from the sequence number instead of the builder state, the step's character decisions taken in the read
stage, the write queue's steering bits in three copies with one front
register each and its data read straight from the memory, and each
``rd_ptr`` copy registered on its own. The builder bench was also run with
the RTL of eb885d3 beside the new one, driven by the same frames, and the
two agreed in every cycle on every output of both units (decoder steps and
slow-control groups, port-A enable and write, the address when enabled and
the data when written, every ``wr_ptr`` copy, overflow events and SECDED
events) in every case of the builder bench. That comparison is not part of
the repository.

Per lane, from ``make breakdown`` (the modules under
``core.lanes[3].slice.builder`` and ``.decoder``, children included).
LUT-equivalents are LUT4 + 2 x CCU2C + 2 x DPR16X4.

=================  =====  =====  =======  =====  =======
Unit               LUT4   CCU2C  DPR16X4  FF     LUT-eq.
=================  =====  =====  =======  =====  =======
decoder, before    473    13     0        523    499
decoder, after     405    13     6        439    443
builder, before    1305   53     64       1069   1539
builder, after     1023   53     98       805    1325
both, before                              1592   2038
both, after                               1244   1768
=================  =====  =====  =======  =====  =======

Out of context (``make ooc``, seed 1, flattened):

==================  =====  =====  =======  ====  ====  ==========
Unit                LUT4   CCU2C  DPR16X4  FF    COMB  Fmax (MHz)
==================  =====  =====  =======  ====  ====  ==========
decoder, before     475    15     0        531   519   107.7
decoder, after      406    15     6        447   486   111.8
builder, before     1295   53     64       1051  1827  74.8
builder, after      1027   53     98       800   1763  99.6
lane slice, before  3229   126    73       3198  4029  77.5
lane slice, after   2925   126    113      2865  3965  94.1
==================  =====  =====  =======  ====  ====  ==========

The "before" rows were run on eb885d3 itself with the same flow. With the
flow's area mapping the builder of eb885d3 misses 96.2 MHz by a wide margin,
on the path from the stage-2 registers through ``block_step`` into the
context memory's write data (13.4 ns, about 14 LUT levels). Taking the
character decisions in the read stage splits that path. The builder then
met the target on seeds 1 and 2 (109.2 and 101.6 MHz) before the last small
edits (the fill pointer taken from the sequence number and two flip-flop
savings), and the final RTL reaches 99.6 MHz on seed 1. Two changes were
needed on the way: the bundle is registered before the queue memory, because
writing it from ``block_step`` straight into the memory ended at 84.5 MHz,
and the scrub address steps in its own phase, because its adder sat behind
the port decision (96.0 MHz). The lane slice's worst path is now in the
elastic FIFO level and the aligner (10.6 ns), outside these units.

The whole design, synthesised and packed (``make pack-check``), gives the
same picture for all sixteen lanes:

=============  ============  ============  ======
Resource       eb885d3       this change   Device
=============  ============  ============  ======
TRELLIS_COMB   73,695        72,557        83,640
TRELLIS_FF     58,354        53,026        83,640
TRELLIS_RAMW   1,204         1,844         10,455
DP16KD         140           140           208
=============  ============  ============  ======

The target of 1,400 LUT-equivalents and 1,250 flip-flops per lane is met for
flip-flops and missed for logic by 368. Counted in logic cells the change is
smaller still. The lane slice packs into 3,965 TRELLIS_COMB against 4,029,
only 64 fewer, because each of the 40 DPR16X4 added to the slice takes six
cells, which the LUT-equivalent counts as two. By cells the triplicated
context (48 DPR16X4 and 62 voters, about 350 cells) costs about as much as
the SECDED context it replaces (two encoders and the correction, about 270
LUT4, and 3 DPR16X4), and it is kept for its short read path, on which the
split stages depend. What remains per lane:

* ``block_step``, 366 LUT-equivalents, mostly the byte placement into nine
  lanes and the next context.
* The scrubber's correction and its input to the port data, about 136 LUT4
  and 128 flip-flops, and the header's input to the port data, 41 LUT4 and
  7 DPR16X4 of queue fields.
* Voters, 205 LUT4, of which 62 for the context and 59 for the builder
  state.
* Distributed RAM, 104 DPR16X4 (208 LUT-equivalents, about 620 cells):
  context copies 48, partial word 14, queue data 30, queue steering copies 6,
  decoder alignment 6.
* The port encoder, 79 LUT4, and ``decode_8b10b``, 111 LUT4.

A rewrite of the byte placement with one select per lane and byte (character,
trailer low, trailer high) was tried and gave 23 LUT4 more in ``block_step``,
so it was dropped.

Earlier figures, from commit 4872447, before the area-oriented mapping of the
flow:

==========================  =====  =====  =======  ====  ======  ====  ==========
Unit                        LUT4   CCU2C  DPR16X4  FF    DP16KD  COMB  Fmax (MHz)
==========================  =====  =====  =======  ====  ======  ====  ==========
``elink_decoder``, before   639    17     0        535   0       695   115.8
``elink_decoder``, rework   522    15     0        531   0       566   115.0
``elink_decoder``, later    491    15     0        531   0       535   114.8
``block_builder``, before   1546   82     63       1066  0       2146  110.3
``block_builder``, later    1478   61     37       947   3       1868  105.3
``lane_slice``, before      3474   162    72       2961  8       4368  93.4
``lane_slice``, later       3399   141    46       2842  11      4083  92.8
==========================  =====  =====  =======  ====  ======  ====  ==========

The rework and the character registers that followed it are described under
elink decoding. The character registers replace the 80-bit shift register
with the same number of flip-flops. With every submodule kept, the decoder's
own logic went from 338 to 299 LUT4 (327 to 297 with the delay target relaxed
by ``scratchpad -set abc9.D 20000``). Reading ``frame_data`` through an 8:1
multiplexer instead gave 321 LUT4 and 80 flip-flops less, and a cut made the
same way with one register per phase gave 297 LUT4 for 100 more flip-flops, so
neither was kept.

=============================================  ====  =====  =======  ====  ======
Change, cumulative, ``block_builder`` alone    LUT4  CCU2C  DPR16X4  FF    DP16KD
=============================================  ====  =====  =======  ====  ======
before                                         1546  82     63       1066  0
write queue data half in block RAM             1553  82     37       963   3
flush limit registered once in ``fla_core``    1541  67     37       947   3
ring space and closed count for one slot only  1525  67     37       947   3
step bytes selected per lane, ORed in          1489  67     37       947   3
bundle word fields left ungated                1480  67     37       947   3
used count and second index share one carry    1478  61     37       947   3
=============================================  ====  =====  =======  ====  ======

* The write queue split is described above. It moves 26 DPR16X4 and 103
  flip-flops of the front register into three DP16KD.
* Every builder used to register ``max(flush_frames, 802) - 1`` on its own.
  In the full netlist yosys had already merged the sixteen identical
  registers, so this change only shows in the unit figures.
* The free ring space is only needed for the step's slot and the closed count
  only for the scrubbed slot, so the pointers are selected first and
  subtracted once instead of four times.
* ``block_step`` used to shift the step's bytes and a byte mask into place and
  clear the covered lanes of the partial word. Each of the ten lanes now takes
  byte 0, 1 or 2 of the step by its offset from the step's first lane, and the
  result is ORed into the partial word, which is zero there.
* The data word and word index of a bundle were cleared when the step wrote no
  bytes. They are only read with ``word_valid``, which is then clear anyway.
* The used count after the step is formed from the lane sum (``reach``) and
  an 8-bit increment, and the index of a spilled second word is its upper
  bits, so the 11-bit adder and the 7-bit increment of the second index go.

The rows carry some noise from ABC. Moving one continuous assignment of
``block_builder`` to another line, with no change of logic, gave 12 LUT4 more,
so a single row is good to about ten LUT4.

With every module kept whole, ``block_step`` went from 455 LUT4 and 35 CCU2C
to 353 and 29, and the builder's own logic from 492 LUT4, 47 CCU2C and 63
DPR16X4 to 465, 32 and 37. The SECDED decoders (180 LUT4 each) and encoders
(88 each) and the voters (116) are unchanged.

We checked the ``block_step`` changes with a yosys SAT miter against the
previous module. Given a partial word that is zero from the first free lane on
(all of it while the block is closed), the two agree on the next context, the
overflow outputs and the bundle, except for the data word and index of a
bundle without ``word_valid``. A second miter shows that ``block_step`` keeps
that condition.

In the full design (``flow/synth.sh`` and ``nextpnr-ecp5 --pack-only``, the
steps of ``make pack-check``) the changes gave 75,068 logic cells (89.8 %)
against 78,425, with 188 DP16KD. With the queue back in distributed RAM and
the RS decoder and elink decoder reworked as well, the design packs to 74,730
logic cells (89.3 %) with 140 DP16KD (``runs/full-b1d8fb5``).

Earlier changes, counted as LUT4 + CCU2C + 2 x DPR16X4 against a first
version of 1,316 for the decoder, 3,178 for the builder and 6,767 for the
slice:

=======================================================  ==========  =======
Change                                                   LUT-equiv.  Fmax
=======================================================  ==========  =======
slow-control group in a shift register                   -90
control context in one SECDED word, partial word plain   -188
zero fill from the frame ticks, ``zero_ptr`` removed     -628        +16 MHz
partial word assumed zero past its last byte             -31
scrub decision one cycle after its decode                            shorter
registered closed test of the held write-back                        shorter
flush limit kept as limit - 1                                        shorter
next state computed once, copies in ``tmr_register``     -960
port-A data by the front bundle, tests ahead of forward  -93         +20 MHz
partial word written in stage 2, bytes placed by shift   -84         -3 MHz
=======================================================  ==========  =======

The first seven rows were measured at earlier commits. The next two start from
1,226 for the decoder, 2,321 for the builder and 5,838 for the slice, with the
builder at 94.6, 89.5 and 92.5 MHz and the slice at 91.6, 94.3 and 86.8 MHz
on the three seeds, and the decoder at 102.1 MHz on seed 1. The shared next
state took 570 from the decoder (the slow-control copies included) and 390
from the builder. Most of the builder's Fmax gain comes from the port-A
registers, whose worst path no longer runs from the voted state through the
scrubber's part of the decision into the data register.

The last row starts from 1,838 for the builder and 3,946 for the slice. The
partial word no longer passes through the stage-3 register and the forwarding
multiplexer, which removes 56 flip-flops and their multiplexers. In
``block_step`` the step's bytes are placed with one shift and a lane mask,
which takes 41 LUT4 from the unit when it is kept whole but little in the
flattened slice. The slice came to 3,824 (-122). Over seeds 1 to 5 the slice
reached 92.0, 92.5, 93.8, 91.0 and 95.2 MHz against 93.0, 92.5, 90.5, 91.2
and 92.8 before, with the same worst path from the context memory through the
decoder. The builder reached 110.3, 102.2, 108.1, 102.5 and 110.8 MHz against
115.3, 108.2, 112.6, 105.4 and 105.1. Its worst path now ends at the partial
memory's write data on some seeds.

Removing ``zero_ptr`` took 34 triplicated bits, the round robin of the zero
fill and the ring test out of the port-A schedule. It also removed the slow
path from the voted pointers through ``wr_ptr - rd_view`` into the copies.

The slow paths have not changed class. In the builder they run from the
voted state through the queue take into the front register enables, or from
the stage-2 registers through ``block_step`` into the bundle and partial word
registers, depending on the seed. In the slice they run from the context
memory through the SECDED decoder into the flush compare. Both vary with the
placement seed by more than the changes here moved them. Over seeds 1 to 8 the builder gave 100.3
to 110.8 MHz before (mean 105.5) and 101.6 to 107.7 MHz after (mean 103.9).
Over seeds 1 to 4 the slice gave 84.9 to 93.4 MHz before and 88.8 to
92.8 MHz after. The slice stays below the 96.2 MHz target and above the real
72.144 MHz.

One SECDED decoder shared by the context read and the scrubber was tried and
dropped. With the scrubber taking the decoder in a cycle without a step, it
saved about 90 LUT-equivalents in the builder, but the multiplexer in front of
the decoder lengthened the slice's worst path to 82.9 MHz on seed 1.

The slice now meets the target. The flush and near-end tests are stored with
the context (block building, above), and a fresh slot is cleared through the
reset of the stage-2 registers instead of in the logic after the decoder. Both
units were placed as above on seeds 1 and 2 for every step. The cells are
LUT4 + CCU2C. The DPR16X4 (63 in the builder, 72 in the slice), the
flip-flops (1,050 and 2,926) and the DP16KD (0 and 8) did not change.

==============================  ==========  ==========  ============  ============
Change, cumulative              Builder     Slice       Builder MHz   Slice MHz
==============================  ==========  ==========  ============  ============
before                          1504 + 61   3246 + 139  104.1, 105.6  89.9, 97.0
flush test stored               1489 + 53   3239 + 131  105.5, 102.7  92.7, 95.5
near-end test stored            1491 + 53   3281 + 131  103.1, 109.0  98.2, 97.7
fresh slot by register reset    1478 + 53   3239 + 131  101.0, 102.8  100.1, 98.4
==============================  ==========  ==========  ============  ============

With the flush test alone the slice's worst path ended at ``s2_near_end`` on
seed 1, through the same decoder and the used-count test, and on the builder's
stage-2 path on seed 2. With both tests stored it ends at
``s2_control``, from the decoder's ``char_slot`` through the context memory,
the SECDED decoder and the forwarding multiplexer, 9.99 ns on seed 1 and
10.17 ns on seed 2, of which about 7.5 ns is routing. That leaves 0.2 to 0.4 ns
against the 10.40 ns period, which is less than the spread between seeds. The
builder's worst path is its stage-2 path through ``block_step`` into the
partial memory's write data on both seeds (9.90 and 9.73 ns). That path is
unchanged, so we read its lower figures as placement spread. What remains in
the slice is the decoder itself, about nine LUT levels after the memory, and
more margin would need the slot of a step one cycle earlier from the elink
decoder.

SECDED decoding through the encoders
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The context is no longer SECDED-coded (block building, above), so only the
scrubber part of this section still describes the RTL. The two
``secded72_decode`` of the builder (context read and scrubber) took
180 LUT4 each, and about half of that is the syndrome trees, which an encoder
also builds. We now take every syndrome from an encoder and keep only the bit
flip of the decoder.

* Context read. The data read is re-encoded by a third ``secded72_encode``
  and its check bits compared with the stored ones. The control fields are
  written back from stage 2 together with the partial word, and only the
  tests and check bits from stage 3 (block building, above). A step two
  cycles behind one of its own slot finds the new fields next to old check
  bits, so the flip is switched off for it instead of multiplexing the
  stage-3 fields in after the decoder. No multiplexer sits in front of the
  decoder, which is what made the shared decoder above too slow.
* Scrubber. It has no decoder left. The port-A data register and encoder
  re-encode the scrubbed data in a cycle without a front bundle, and the
  syndrome comes from the port write register two cycles later (block
  ownership, above). The scrub phase has two more steps and a wait for that
  cycle, so it takes four bits. The scrub interval, the cancel rule and the
  counting of scrub upsets are unchanged. The builder bench saw the same 922
  single and 461 double upsets in its scrub case, with one event each.

The first change makes one difference in what is counted. The read of a step
right behind its own slot used to count an upset in the stale word that the
forwarded fields replaced, and it now counts nothing. An upset in such a word
was overwritten unused in either case.

The flat figures come from ``make ooc OOC_UNITS="block_builder lane_slice"
OOC_SEEDS="1 2 3"``. LUT-equivalents are LUT4 + 2 x CCU2C + 2 x DPR16X4.

===============  ====  =====  =======  ====  ====  =======  ===================
Unit             LUT4  CCU2C  DPR16X4  FF    COMB  LUT-eq.  Fmax, seeds 1-3
===============  ====  =====  =======  ====  ====  =======  ===================
builder, before  1478  53     63       1050  2004  1710     101.0, 102.8, 104.5
builder, after   1357  53     64       1051  1889  1591     107.5, 111.8, 107.1
slice, before    3634  136    72       3095  4460  4050     104.5, 102.0, 102.4
slice, after     3465  136    73       3096  4297  3883     100.6, 101.3, 99.4
===============  ====  =====  =======  ====  ====  =======  ===================

With every module kept whole (``flow/breakdown.sh`` on the builder's files),
the parts compare as follows.

====================  ===================  ===================
Part                  Before               After
====================  ===================  ===================
builder logic         462 LUT4, 24 CCU2C   615 LUT4, 24 CCU2C
distributed RAM       63 DPR16X4           64 DPR16X4
``block_step``        353 LUT4, 29 CCU2C   357 LUT4, 29 CCU2C
``secded72_decode``   2 x 180 LUT4         none
``secded72_encode``   2 x 88 LUT4          3 x 88 LUT4
voters                116 LUT4             117 LUT4
total                 1467 LUT4            1353 LUT4
====================  ===================  ===================

The builder logic grows by the two bit flips, the two comparisons with the
stored check bits and the parity of the context word, and loses the
forwarding multiplexer and the scrub flag registers. The context memory now
holds the partial word and control fields (118 bits, 30 DPR16X4) and the
check memory ten bits (3 DPR16X4), one DPR16X4 more than before. A yosys SAT
miter shows that the re-encoding with the flip enabled gives the data and
flags of ``secded72_decode`` for every 72-bit word. The builder bench fails
when the flip is left on for the step right behind its own slot.

The slice's worst path is still the context read into ``s2_last_byte`` on
seeds 1 and 2 (9.94 and 9.87 ns). On seed 3 it is the stage-2 write of the
control fields into the context memory (10.06 ns), which used to end at the
stage-3 register. The builder alone has its worst path into the partial
word's write data on seeds 1 and 2 (9.31 and 8.95 ns) and into the control
copies on seed 3.

Writing each byte lane of ``block_step`` straight from the character and
the trailer bytes, with the three byte multiplexers removed, was equivalent
to the present form under a SAT miter but cost 95 LUT-equivalents more in
the flat synthesis, so it was dropped.

Record logic and decoder data path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The slice's own logic was mostly the record register and its source
multiplexer. We now build each record kind in place and load the register
from an AND-OR of the four kinds, with the priority decided once in four pick
signals, and keep the four overflow sequence numbers in distributed RAM
instead of a 4 x 16 register with a priority multiplexer. The record contents
and their order are unchanged.

===========================  =====  =====  ======  ====
``lane_slice``               LUT4   CCU2C  DPR16   FF
===========================  =====  =====  ======  ====
own logic, before            257    0      0       375
own logic, after             143    0      4       311
whole slice, before          3779   162    68      3065
whole slice, after           3676   162    72      3001
===========================  =====  =====  ======  ====

Out of context the slice's core clock reaches 89.4, 90.9, 89.3 and 88.2 MHz on
seeds 1 to 4, against 93.0, 92.5, 90.0 and 91.2 MHz before. The worst path is
the same on every run (decoder ``char_slot`` through the builder's context
memory into ``s2_flush_due``) and touches none of the changed logic, so we
read the difference as placement spread.

Inside ``elink_decoder`` (405 LUT4 of its own in the slice, with 112 more in
``decode_8b10b``) we measured the data path by taking out one part at a time:

* the 10-way character multiplexer at the phase, about 57 LUT4
* the 80-bit frame shift register, about 61 LUT4
* the comma search, about 42 LUT4 after the change below
* the history multiplexer in front of the window, about 15 LUT4

The two K28.5 code groups are complements and have the same pattern of bit
changes, so the search can compare one shared 18-bit change vector at each of
the ten positions instead of two 10-bit patterns. That saved 15 LUT4 with the
decoder synthesised alone but only 3 inside the slice, while unchanged units
of the same run moved by up to 7, and on seeds 1 to 4 the decoder's own Fmax
fell from between 111.0 and 119.2 MHz to between 107.3 and 113.2 MHz. We kept
the original search. An explicit three-stage barrel shifter for the character cost 29
LUT4 more than the multiplexer synthesis builds, and a per-slot form of the
next state gave no change beyond the spread.

Word memory
^^^^^^^^^^^

The block builder of each lane cost about 1,715 packed cells (LUT4 + 2 x
CCU2C + 6 x DPR16X4), and the largest single item was distributed RAM: the
queue held every completed word a second time (117 bits an entry, 30
DPR16X4) next to the partial word memory (14). The completed words now stay
in the word memory (block building, above), whose four entries per slot
replace the partial word, and a queue entry names the word by its entry. The
queue entry shrinks to 53 bits, the stage-3 bundle register loses the data
word, and ``block_step`` no longer masks and merges the partial word.

We did not fold the context deeper. A frame time has twelve steps in 18
cycles, with a step in every cycle from 3 to 9, and the context memories have
one read port, so a second read per step does not fit.

With every module kept whole (``flow/breakdown.sh`` on the builder's files,
flow mapping) the parts compare as follows, on 06ee7f9 and with this change.

=====================  ==================  ==================
Part                   Before              After
=====================  ==================  ==================
builder logic          472 LUT4, 24 CCU2C  506 LUT4, 24 CCU2C
``block_step``         308 LUT4, 29 CCU2C  231 LUT4, 28 CCU2C
voters                 160 LUT4            164 LUT4
port encoder           79 LUT4             79 LUT4
DPR16X4                98                  82
flip-flops             805                 748
packed cells           1,713               1,576
=====================  ==================  ==================

The DPR16X4 are now the context copies (48), the queue steering copies (6),
the word memory (16), the queue data (11) and the low used bits (1). The
builder logic grows by the lane choice of a closed block's last word and the
word memory addresses, and ``block_step`` loses the partial word merge.

Out of context (``make ooc OOC_UNITS=block_builder OOC_SEEDS=1``, flattened):

==========  =====  =====  =======  ===  ====  ==========
Builder     LUT4   CCU2C  DPR16X4  FF   COMB  Fmax (MHz)
==========  =====  =====  =======  ===  ====  ==========
before      1032   53     98       800  1768  98.1
after       964    52     82       743  1602  103.6
==========  =====  =====  =======  ===  ====  ==========

Before the low used bits were registered with the steering bits, the worst
path ran from the queue head through the queue memory and the lane choice
into the port data register, at 95.5 MHz. It now starts at ``rd_copy_a`` and
runs through the ring space test into the stage-2 plan registers.

The whole design, synthesised and packed with this change (``make
netlist``), gives 74,933 TRELLIS_COMB (89.6 %), 49,813 TRELLIS_FF, 1,606
TRELLIS_RAMW and 142 DP16KD, and the triplication check passes.

The budget of about 1,300 packed cells per lane is not met. What remains
beyond the three context copies (288 cells) is mostly logic: the builder's
port-A data and address multiplexers, the scrubber's correction and its
schedule, ``block_step``'s byte placement and next context, and the voters.

Registered front hold
^^^^^^^^^^^^^^^^^^^^^

With the word memory and the space test selected last, the builder missed
96.2 MHz on every seed. The worst path ran from a copy of ``header_one``
through the state voter, the header test on the front's slot, the port-A
decision and the queue take into the next head, 12 LUT levels (10.44 ns on
seed 1, 2.75 ns of it logic). The hold of the front is now registered
(writing the lane buffer, above), so the take is decided from the voted
head, tail, front valid, hold and part bits and the front's steering bits.

The hold alone cost 26 LUT4 in the flattened unit, far more than its own few
gates. Most of the growth was in the input of the port data register, where
the mapping no longer merged the lane keep into the port decision and took a
third LUT4 on many data bits. The port data is now an AND-OR of the word
lanes, the header, the second byte and the scrub data, with the selects and
the lane keep decided once per lane. That form gives the same data in every
cycle and brings the unit back to its earlier LUT4 count.

``make ooc OOC_UNITS=block_builder OOC_SEEDS="1 2 3 4"`` (flow mapping,
static placer), before on 803a7b1:

================  ====  =====  =======  ===  ====  ===========================
Builder           LUT4  CCU2C  DPR16X4  FF   COMB  Fmax, seeds 1 to 4 (MHz)
================  ====  =====  =======  ===  ====  ===========================
before            952   52     82       743  1590  95.8, 93.9, 91.2, 93.6
hold only         978   52     82       746  1616  117.0, 115.2, 114.9, 116.4
hold, AND-OR      952   52     82       746  1590  116.4, 116.7, 113.9, 118.1
================  ====  =====  =======  ===  ====  ===========================

On seeds 1 and 2 the worst path now runs from the front's part and steering
bits through the take into the next hold (10 LUT levels, 8.59 and 8.57 ns,
2.54 ns of it logic). On seeds 3 and 4 it is the stage-2 path from
``s2_space_none`` through ``block_step`` into the context memory's write
data (8.78 and 8.47 ns).

The whole design (``make synth pack-check``) packs to 69,530 TRELLIS_COMB
and 48,724 TRELLIS_FF, against 69,644 and 48,676 on 803a7b1. The 48
flip-flops are the three copies of the hold in sixteen lanes, and the
triplication check passes.

The builder bench passes every case with the same block, cycle, queue depth
and word memory figures as before, the fifteen planted faults are all
caught, and the top-level smoke set passes. The bench was also run with the
builder of 803a7b1 beside the new one, both driven by the same steps and RAM
data, and the two agreed in every cycle of every case (12.6 million cycles)
on the port-A enable, write, address and write data register, every
``wr_ptr`` copy, the overflow and SECDED events and the chunk and block
closes. No case holds a front, because none brings a bundle of a slot to the
front within two cycles of that slot's header, so the bench does not show
the hold being set. A SymbiYosys k-induction proof on the builder alone,
with free inputs, shows that the hold equals the header test on the front in
every cycle with a front, and that the AND-OR port data equals the former
multiplexer. The proof fails when either term of the hold, the choice of the
head entry's slot or the lane keep is removed. Neither the side-by-side run
nor the proof is part of the repository.

Shared elink datapath
^^^^^^^^^^^^^^^^^^^^^

Lanes 2k and 2k + 1 form pair k and share one elink decoder data path. Each
lane takes the cycles of one parity of a pair counter, ``turn``, so in every
cycle one lane loads and decodes and the other searches and takes a result.
The builder step path is not shared, and each lane keeps its own
``block_builder``.

The step path stays per lane because its context memories have one read port.
The decoder's stages are each busy in only one parity, eight cycles in 18, but
the builder takes a step for each of the eight characters and each of the four
ticks, twelve steps in 18 cycles, with a step in every cycle from 3 to 9. Two
lanes would need 24 step cycles in 18, and we found no cheap way to bring a
lane down to the nine steps a pair allows:

* Merging each slot's tick into its first character step leaves 8 steps in
  modes 0 and 3, but 10 in mode 1 and 11 in mode 2, because slots without an
  elink still tick. They must age and zero-fill an open block left from an
  earlier mode, and the tick is what rewrites an upset context copy. The
  merged step would also have to place a flush close, its trailer, a fresh
  block and a data byte in one pass of ``block_step``.
* Two characters per step gives 8 steps in every mode, but ``block_step``
  would then place up to two data bytes and a split trailer and take two
  chunk decisions per step, at about twice its size and depth.
* A second read port is a second set of context copies, which is what a
  second builder has.

Module boundaries
"""""""""""""""""

``elink_decoder`` stays in each ``lane_slice`` as the lane's sequencer. It
keeps the triplicated state and its next state, the frame hold, character
registers, descrambler tail, bit history, ``slow_control``, the step output
registers and the character output registers. ``elink_datapath``, one per pair
in ``fla_core`` beside the two slices (``core.elink_pairs[k].datapath``), holds
``turn``, the window, the comma search, the cut, ``decode_8b10b``, the decode
and result registers, and the phase and alignment memories with eight
entries, lane j of the pair in entries 4j to 4j + 3. The generate block is
named ``elink_pairs`` because ``fla_core`` already has a signal ``pairs``,
and slang, Verilator and Icarus all reject a generate block named like a
variable of its scope.

The instance paths ``core.lanes[n].slice`` stay as they were, and so do the
builder, the buffer, the write queue, port A, the rings, the scrubber and the
records, one per lane. The decoder takes ``lane_index[0]`` as ``pair_lane``.
The ``lane_slice`` ports to the datapath, each passed straight to
``elink_decoder``:

==================  ====  =====  =============================================
Port                Dir   Bits   Meaning
==================  ====  =====  =============================================
``dp_load``         out   1      the lane loads the window in this cycle
``dp_bits``         out   19     earlier bits and descrambled step bits
``dp_load_slot``    out   2      slot of the load
``dp_load_stale``   out   1      that slot reads as unaligned, floor 9
``dp_search``       out   1      the lane searches in this cycle
``dp_decode``       out   1      the lane decodes in this cycle
``dp_slot``         out   2      slot of the lane's decode or result
``dp_stale``        out   1      that slot is stale
``dp_decoded``      out   1      the lane's result is of an aligned decode
``dp_searched``     out   1      the lane's result is of an unaligned decode
``dp_turn``         in    1      voted pair parity
``dp_aligned``      in    1      the decoding slot is aligned
``dp_comma``        in    1      the decode found a comma
``dp_loss``         in    1      fourth violation in a row, in a result cycle
``dp_character``    in    10     byte, K flag and error of the decode
==================  ====  =====  =============================================

The outputs to the builder keep their names and timing. In a cycle with
``turn`` = t, lane 1 - t is the front lane, which loads and decodes, and lane
t the back lane, which searches and takes its result. The datapath takes every
lane input from the lane whose part it is in that cycle, so a lane in any
state cannot disturb its partner. The window load is the only data
multiplexer between lanes (19 bits on ``turn``), and the memory addresses take
the lane bit from ``turn``.

Cadence
"""""""

``turn`` toggles in every cycle and is cleared by ``rst_core``, which both
lanes of a pair share. Lane j starts the frame time of a frame only in a cycle
with ``turn`` = j. It then loads and decodes in cycles with ``turn`` different
from j, and searches and takes results in cycles with ``turn`` = j. A
delivering lane presents its frames every 18 cycles, an even number, so the
parity of its frame times is fixed from one lock to the next loss.

The decoder registers ``in_valid`` as ``frame_arrived``. A frame that arrives
on the lane's parity starts in that cycle. A frame that arrives on the other
parity, delivered or not, is held for one cycle: ``held`` is set and the frame
starts in the next cycle. ``frame_valid`` is the start, ``frame_arrived`` on
the lane's parity or ``held``. What ``in_valid`` loads (``frame_data``, the
tail, the nibble and the tags) is still loaded in the ``in_valid`` cycle, and
only the start moves. Worst case, both RS decoders present a frame in cycle -1
and lane 1 is held:

=====  ====  =====================================  =====================================
Cycle  turn  Lane 0                                 Lane 1
=====  ====  =====================================  =====================================
-1     1     RS ``out_valid``                       RS ``out_valid``, ``held`` set
0      0     start, character 0 register            held cycle, no tick is issued
1      1     load 0                                 start, character 0 register
2      0     search 0                               load 0
3      1     load 1, decode 0, tick slot 0          search 0
4      0     search 1, result 0, tick slot 1        load 1, decode 0, tick slot 0
5      1     load 2, decode 1, character 0 out      search 1, result 0, tick slot 1
15     1     load 7, decode 6                       search 6, result 5
16     0     search 7, result 6                     load 7, decode 6
17     1     decode 7                               search 7, result 6
18     0     result 7, next start                   decode 7
19     1     load 0                                 result 7, next start
=====  ====  =====================================  =====================================

Ticks and characters are named in the cycle in which they reach the builder.
Character 1 of a held frame is read 4 cycles after its ``out_valid``, within
the RS decoder's hold, and character 2 would be read 6 cycles after it, so
``frame_data`` keeps bits 59:0 and character 2 comes from there in every
lane.

A held lane's outputs are those of an unshared decoder one cycle later. The
hold rules that make this exact:

* The held cycle of a delivered frame issues no tick and starts no frame
  time, as the start it stands for would not. The first delivered frame after
  lock cuts a free-running frame time, and for a held lane the cut comes one
  cycle later.
* A frame time that begins with a held frame runs one cycle behind, and so
  does the free-running frame time that follows the last delivered frame of a
  lock. The state bit ``late`` marks them. The first frame time without a
  frame ends after 17 cycles (``catch_up`` in ``elink_decoder``), where it has
  no step left, so the free-running frame times after it have the timing of
  an unshared decoder again and a relock at either parity is handled as
  above. This needs no delivered frame within two frame times of a lock loss,
  which holds because a relock alone takes 13 frames.
* After a delivered frame the aligner pulses ``lock_lost`` two cycles after
  the RS result, which is the start cycle of a held frame, where it would
  restart the elinks before the frame is decoded. A pulse in a start that
  runs behind (a held start, or a free-running start with ``late`` set) is
  taken one cycle later (``lost_late``), and any other pulse at once, so every
  loss lands in the frame time it lands in without sharing. ``slow_control``
  takes the delayed pulse as well. With the raw pulse, a held frame and its
  loss would meet in the start cycle, the group position would be cleared
  ahead of the frame, and a group completed by the last frame before the loss
  would be dropped.
* ``mode``, ``sc_enable`` and the flush limit are sampled at the lane's own
  start or ticks, one cycle late for a lane that runs behind.

So, for the same frames and inputs, a lane's step and slow-control outputs
are those of an unshared decoder one cycle later from its first held start to
the end of the first frame time without a frame after its last delivered
frame, and in the same cycle everywhere else. The inserted cycle (the held
cycle) and the dropped one (cycle 17 of the catch-up frame time) carry no
step. Two steps of one slot stay at least two cycles apart.

Arrival spacing. A hold moves a frame by one cycle, and only between frames
of different parity, so a spacing of k cycles at the RS output becomes k for
even k and k - 1 or k + 1 for odd k at ``frame_valid``. Delivered frames of
one lock stay exactly 18 cycles apart. The loads of ``in_valid`` do not move
with the start, so a held frame's last load (cycle 15) comes 17 cycles after
its own ``in_valid``, and the next frame's tail reload must not come before
it. A frame arriving 16 cycles after a held delivered one, or 15 cycles after
one that is not held, reloads the tail ahead of that load and spoils
character 7, yet starts 16 cycles after the delivered start. The RS decoder's
contract keeps its outputs at least 18 cycles apart, so this cannot happen
in the design, but the top-level check must see it. The bench therefore
checks both probes: delivered starts exactly 18 cycles apart and no start
within 15 cycles of a delivered one at ``frame_valid``, and no arrival within
16 cycles of a delivered arrival at ``frame_arrived``.

Hazards
"""""""

* Two writes to the alignment memory. A decode of an unaligned slot used to
  write both memories in its decode cycle, which in a pair carries the other
  lane's result. Every decode now writes in its own result cycle, marked by
  ``decoded`` or ``searched``, with the comma fields carried there in six data
  flip-flops, so the memories have one write a cycle. The stale bit is still
  cleared in the decode cycle (elink decoding, above). Every decode clears
  it, which changes nothing for an aligned slot, so the clear does not wait
  for the memory read.
* Two reads of the alignment memory. The decoding lane reads disparity and
  alignment while the other lane's result needs its violation count. The
  decode reads all four bits and the count is carried to the result, so each
  memory has one read address a cycle.
* Read during write. The write address always names the other lane's entries
  than the read addresses, so an asynchronous read never meets the write of
  its own word. Within a lane a result writes at the end of its cycle, and
  the lane's next load and decode of that slot come at least one cycle later.
  The load in the decode's own cycle takes the comma phase through the
  forward from ``comma_phase_q``.
* Earlier bits. The window holds the other lane's bits when a lane loads, so
  each lane keeps the last nine bits of its own previous step (``previous``,
  9 flip-flops), which replaces ``window[8:0]`` in the choice of earlier bits.
  The history queue is per lane.
* Frame tick, flush tick, slot restart and mode change are decided by the
  lane's own state and issued by its own output registers, and none of them
  uses the datapath.
* Context read-after-write and the word memory reuse bound. Each builder sees
  its own lane's step stream unchanged or one cycle late, so two steps of one
  slot are still at least two cycles apart, and the 22-cycle reuse bound is
  untouched.
* Status, events and records stay per lane. A lane that runs behind offers its
  overflow records and its character events one cycle late. The order within
  a lane is unchanged, and the order between lanes is decided by timing in the
  record mux's round robin, as before.
* A lane that realigns, is disabled or has lost its clock issues no load,
  decode or write, and its partner's use of the datapath does not depend on
  it, because each lane's cycles are fixed by ``turn`` alone.

Triplication
""""""""""""

The pair adds ``turn`` and, per lane, nine bits to the decoder's copies:

=======================  ====  ========================================  ==================
State                    Bits  Use                                       Copies
=======================  ====  ========================================  ==================
``turn``                 1     pair parity                               three
                                                                         ``tmr_register``
                                                                         in the datapath
``held``                 1     a frame held off the wrong parity starts  the lane's decoder
                               in this cycle                             copies
``late``                 1     the frame time runs one cycle behind      same
``lost_late``            1     a loss pulse is taken in this cycle       same
``searched``             1     the result of an unaligned decode is due  same
``load_slot``,           4     slots of this cycle's load and decode,    same
``decode_slot``                set a cycle ahead
``search``               1     the search enable, set a cycle ahead      same
=======================  ====  ========================================  ==================

``held`` and ``lost_late`` sample inputs for the next state, so they belong to
the copied state. The memory write enables and addresses come from voted
state only (``dp_decoded``, ``dp_searched`` and ``dp_slot`` from each lane's
voter, the lane bit from ``turn``). ``flow/tmr_units.txt`` lists the phase and
alignment groups under ``core.elink_pairs[*].datapath`` (8 each) with the
datapath's ``turn`` group (8). The floorplan's copy rule sends every copy
outside ``core.lanes`` to the shared regions, so ``constraints/floorplan.py``
holds the copies of ``core.elink_pairs[k]`` in the regions of lane 2k.

Timing
""""""

The slowest new path runs from a lane's voted state through the
turn-selected decode address into the alignment memory, its voter,
``decode_8b10b`` or ``dp_aligned``, and back into the decoding lane's next
state and its three copies. The memory copies are held in lane 2k's regions
(X 2 to 21 for pair 0), so for lane 2k + 1, whose copies lie at X 22 to 42,
the path can run about 40 columns out and back. The load and decode slots are
therefore state, set a cycle ahead, which takes the slot decode off these
paths, and the stale clear no longer waits for the memory. Without them the
pair placed alone reached 93.8 MHz (seed 1), on the path above into the
stale bits.

The full design is not placed with its copy regions yet, so the pair is
placed out of context as a unit of its own (``elink_pair``, two
``elink_decoder`` and one ``elink_datapath``, listed in
``flow/ooc_units.txt`` and used by no other module). With ``make ooc
OOC_UNITS="elink_pair lane_slice" OOC_SEEDS=1`` (static placer, seed 1):

=================================  =====  =====  =======  =====  =====  ==========
Unit                               LUT4   CCU2C  DPR16X4  FF     COMB   Fmax (MHz)
=================================  =====  =====  =======  =====  =====  ==========
``elink_decoder`` alone, 803a7b1   441    15     6        528    521    100.1
``elink_pair``                     709    26     6        1094   815    97.7
``lane_slice``, 803a7b1            2707   120    97       2537   3631   103.3
``lane_slice``, without datapath   2501   120    91       2521   3389   97.5
=================================  =====  =====  =======  =====  =====  ==========

The 803a7b1 rows were run with the same flow on that commit. In the first
pair RTL the worst path on seed 1 started at ``turn``, went through the lane's
start into the search enable and ended in ``decode_8b10b``, where synthesis
folds ``code_q`` into the 6b table (10.24 ns against the 10.40 ns period).
Seed 3 missed at 92.9 MHz on the same kind of path, from a lane's voted cycle
through the search enable into the folded 6b table (10.77 ns).

The search enable is therefore state as well. ``search`` is set a cycle
ahead from the next state (a delivered frame time, an even cycle from 2 to
16, no held start), and the lane searches when it is set and no frame has
arrived in the cycle. Searches fall in the lane's own parity, where the
frame start is ``frame_arrived`` or ``held``, so this is the search cycle of
before. A frame that is not delivered still stops the search it arrives in,
as before. For the same reason the load and decode enables no longer test
the frame start, which can only come in the lane's own parity, while they
fall in the other one. The enable then comes from three flip-flops and one
LUT, and the four seeds of the pair and the lane slice all meet 96.2 MHz
(``make ooc OOC_UNITS="elink_pair lane_slice" OOC_SEEDS="1 2 3 4"``, run one
unit at a time):

=================================  =====  =====  =====  =====  ===================================
Unit                               LUT4   CCU2C  FF     COMB   Fmax, seeds 1 to 4 (MHz)
=================================  =====  =====  =====  =====  ===================================
``elink_pair``, before             709    26     1094   815    97.7, 98.5, 92.9, 104.4
``elink_pair``, after              691    20     1100   777    106.1, 100.5, 102.3, 104.4
``lane_slice``, before             2286   114    2434   3154   112.8, 108.8, 101.4, 105.4
``lane_slice``, after              2284   111    2437   3142   109.6, 105.5, 105.6, 105.3
=================================  =====  =====  =====  =====  ===================================

Both units keep their six and 91 DPR16X4. The lane slice's worst path is in
the aligner's next state, outside the decoder.

Resources
"""""""""

The whole design, synthesised and packed (``make synth pack-check``), against
dd8fb8e (``runs/full-dd8fb8e``), whose RTL is that of the commit before this
change:

=============  ========  ==========  =======
Resource       dd8fb8e   shared      change
=============  ========  ==========  =======
TRELLIS_COMB   69,644    68,068      -1,576
TRELLIS_FF     48,676    48,980      +304
TRELLIS_RAMW   1,622     1,574       -48
LUT4           53,266    51,922      -1,344
CCU2C          2,345     2,359       +14
DP16KD         142       142         0
=============  ========  ==========  =======

That is 197 logic cells less per pair, against 219 estimated before the RTL.
The pair placed alone gives 227 fewer cells than two decoders of 803a7b1 (815
against 1,042) and 38 more flip-flops. The difference to the estimate is the
state set a cycle ahead (four bits per lane, in three copies, and their next
state) and the ``late`` rule, which together add 240 flip-flops to the design
and part of the next-state logic. The triplication check passes with the
moved groups (``make tmr-check``).

A later area pass over ``elink_decoder``, ``elink_datapath`` and
``slow_control`` took the parts alone and the pair through the flow's mapping
(``flow/map_area.ys``). With ``vote3`` and ``decode_8b10b`` kept whole, one
lane's decoder logic is 168 LUT4 and 3 CCU2C with a 25-bit voter,
``slow_control`` 8 LUT4 and 10 CCU2C with a 20-bit voter, and the datapath's
own logic 152 LUT4 and 2 CCU2C beside ``decode_8b10b`` (98 LUT4), its voters
(9 LUT4) and six DPR16X4. Two changes paid:

* The history queue takes every step that does not open its slot instead of
  every closing step, so a first step reads the fourth entry in modes 0, 1
  and 3, and the earlier bits are a two-way choice (9 LUT4 less per lane).
* The cycle increment is written as logic, which drops the decoder's three
  CCU2C for a few LUT4.

The search enable of the timing fix adds three flip-flops and a voter bit per
lane. The count increment of the alignment memory was tried as logic and gave
3 LUT4 more in the datapath, so it stays. Nothing in ``slow_control`` could
go, because its 20-bit step is already a carry chain without a hold
multiplexer and every other bit is a data register without logic in front.
Parts alone, in logic cells (LUT4 + 2 x CCU2C + 6 x DPR16X4):

==================  ======  =====
Part                Before  After
==================  ======  =====
``elink_decoder``   244     235
``elink_datapath``  307     307
``slow_control``    46      46
==================  ======  =====

The whole design, synthesised and packed (``make synth pack-check``), before
and after the timing fix and this pass:

=============  ======  ======  ======
Resource       Before  After   Change
=============  ======  ======  ======
TRELLIS_COMB   64,563  64,298  -265
TRELLIS_FF     47,790  47,838  +48
TRELLIS_RAMW   1,522   1,522   0
DP16KD         159     159     0
=============  ======  ======  ======

That is 77 % of the device's cells against the fill target of 62,730
(75 %), so 1,568 cells must still go elsewhere. ``make tmr-check`` passes on
the new netlist.

Verification
""""""""""""

The decoder and builder benches drive one lane through ``decoder_tb_top``
(``tb/unit/builder``), an ``elink_decoder`` with an ``elink_datapath`` whose
other lane is idle, and every case passes as before. ``make -C
tb/unit/builder lint`` lints ``elink_pair``. The planted comma disparity fault
now sits in ``elink_datapath``.

Not yet covered, and to be written from the rules above:

* The decoder and builder benches driving a pair, two ``LaneSender`` streams
  into two sequencers, one datapath and two builders, each lane compared with
  its own model, every case with the second lane in a different mode, and the
  check that two steps of one slot are never one cycle apart per lane.
* A phase sweep with lane 1's frames at each of the 18 offsets from lane 0's,
  each lane's outputs compared in every cycle with a one-lane run of the same
  frames, one cycle later where the lane is held (as stated above). A planted
  sequencer that never holds must fail it.
* A per-cycle check that at most one lane loads, searches, decodes or writes
  the memories in a cycle, with loads and decodes only on ``turn`` different
  from the lane and searches and results only on ``turn`` equal to it, and
  that no read address meets the write address of the same cycle. A planted
  unaligned decode that writes in its decode cycle must fail it.
* Lane 1 losing lock, searching with 21-cycle periods and relocking at the
  other parity while lane 0 delivers, in every mode, with lane 0 identical in
  every cycle to a run with lane 1 idle, and the same with lane 1 disabled and
  with a realign written in each cycle of lane 0's frame time.
* A loss on bad headers on a held lane, where a planted sequencer that takes
  the pulse in the start cycle must fail (chunks truncated ahead of the last
  frame), and a first delivered frame after lock with the free-running frame
  time at cycle 2 in the held cycle, where a planted sequencer that issues
  that tick must fail (a block ages twice and flushes a frame early). A held
  lane's last delivered frame followed by a relock on the other parity, where
  a planted sequencer without ``catch_up`` must fail.
* A slow-control group completed by the last delivered frame before a loss on
  bad headers, on a held lane, where a planted ``slow_control`` fed with the
  raw pulse must fail (the group is missing).
* In mode 2, slot 0 taking its comma with character 7 and the next frame
  changing the mode, where a planted sequencer that clears the stale bit in
  the result cycle must fail (slot 0 skips its search).
* ``frame_time_tb`` with two lanes at both parities, one tick per slot per 18
  cycles in each.
* At the top level, the arrival check on ``frame_arrived`` beside the spacing
  check on ``frame_valid``, each seen to fail once, as
  ``planted_frame_spacing`` does for the spacing check. The upset runs gain
  one copy of ``turn``, of each new lane bit and of each pair memory.

The other places where we looked for sharing did not pay. The aligner could
present a relocked lane's first frame on its pair's parity and keep every unit
below it as it is, but it would stretch a frame period by one cycle and move
the elastic FIFO's level by a third of a word at every relock. Sharing the
scrubber or the port encoder of a pair needs a 72-bit selection in front of
the shared part, which costs about as much as the encoder (79 LUT4) and more
than the scrubber's share that could move. The RS decoder's key-equation
pipeline is busy in only steps 5 to 11 of 18 and may be the next candidate,
but sharing it would change the decoder's 13-cycle latency, on which the
aligner's RS feedback depends.

Area pass
^^^^^^^^^

The builder is instantiated once per lane, so every cell it saves counts
sixteen times. We went through it for area, starting from 95a34f2, and kept
only changes that reduce the packed cells and leave the lane buffer writes,
the headers, the port-A schedule, the ring pointers and the events as they
were. Most of the unit is near its floor for the present structure. The port
data AND-OR (about 125 LUT4), the scrub correction (about 90 LUT4), the port
encoder (79), the context voter (64) and the byte placement in
``block_step`` (about 64) are each close to one LUT4 per bit. The savings
come from smaller items:

* The queue head and tail and the scrub address step as a sum with the
  condition as the carry in, which removes the hold multiplexer after each
  carry chain. The sequence number steps the same way on a close.
* The stage-2 registers give a closed block an age of 0 and a used count of
  8, and a block opened late by a restart an age of 0 (block building,
  above), so ``block_step`` no longer clears the age or selects the first
  byte position.
* The header stages keep no slot of their own. The slots are the voted slot
  bits of the two port-A address stages, which saves four bits of each
  state copy.
* The cancel of a held write-back is compared when the front write is
  decided, against the scrubbed slot's ``wr_ptr``, and kept in the state
  copies as ``write_hit``. The voter of the issue address shrinks from 11
  bits to the 2 slot bits.
* The scrub phases are numbered in Gray order, and the scrub timer is an
  LFSR. A down counter in LUTs saved less, and its zero test shared the
  borrow chain and put 14 LUT levels on the port decision (96.9 MHz on
  seed 2), and the LFSR's due test is a plain 8-bit compare.

Out of context (``make ooc OOC_UNITS=block_builder OOC_SEEDS="1 2 3 4"``):

==========  ====  =====  =======  ===  ====  ===============================
Builder     LUT4  CCU2C  DPR16X4  FF   COMB  Fmax, seeds 1 to 4 (MHz)
==========  ====  =====  =======  ===  ====  ===============================
95a34f2     952   52     82       746  1590  116.4, 116.7, 113.9, 118.1
this pass   884   48     82       737  1510  115.9, 107.2, 107.9, 113.5
==========  ====  =====  =======  ===  ====  ===============================

The worst path on seeds 1, 3 and 4 is the stage-2 path from ``s2_space_none``
or the plan registers through ``block_step`` into the context memory's write
data (8.63 to 9.27 ns), and on seed 2 the take path from the front hold into
the front part (9.33 ns). Both classes were there before.

The steps, each synthesised with the flow's mapping and packed by
``nextpnr-ecp5 --pack-only``, in the order they were taken:

=============================================  ====  =====  ===  ====
Change, cumulative                             LUT4  CCU2C  FF   COMB
=============================================  ====  =====  ===  ====
95a34f2                                        952   52     746  1590
carry-in sums, scrub timer in LUTs             932   48     746  1558
sequence number with the close as carry in     918   48     746  1544
header slots from the address registers        914   48     734  1540
age of a closed or late block read as 0        896   48     734  1522
used count of a closed block read as 8         892   48     734  1518
cancel compare taken with the decision         887   48     737  1513
scrub phases in Gray order                     880   48     737  1506
same logic, tidied                             894   48     737  1520
scrub timer as an LFSR                         886   48     737  1512
cancel compare on the scrubbed slot's pointer  884   48     737  1510
=============================================  ====  =====  ===  ====

The "tidied" row cut the issue voter to the two bits that are still read and
moved a few lines, without changing the logic, and cost 14 LUT4. A single row
is therefore good to about ten LUT4, and small rewrites were kept only where
they also remove logic. Tried and dropped:

* Placing the trailer bytes by lane parity instead of by offset, 18 LUT4
  more in ``block_step``.
* One plan with the space test inside it instead of two plans selected last,
  3 LUT4 fewer, which is within the noise, so the timing split stays.
* Clearing the stage-2 registers on cycles without a step, so that the word
  memory needs no write gate, 4 LUT4 fewer.
* The length and age steps as carry-in sums while their clears remain, no
  saving.

With every module kept (``make breakdown``, lane 3):

=====================  ==================  ==================
Part                   95a34f2             this pass
=====================  ==================  ==================
builder logic          486 LUT4, 24 CCU2C  465 LUT4, 20 CCU2C
``block_step``         231 LUT4, 28 CCU2C  183 LUT4, 28 CCU2C
state voter            60 LUT4             57 LUT4
issue address voter    11 LUT4             2 LUT4
state copies           3 x 60 FF           3 x 57 FF
=====================  ==================  ==================

The other parts (context copies and voter, queue copies and voter, port
encoder, ``rd_ptr`` and address voters) did not change.

The whole design (``make synth pack-check``) packs to 66,597 TRELLIS_COMB
(79 %), 47,830 TRELLIS_FF, 1,640 TRELLIS_RAMW and 142 DP16KD, against 68,014,
47,974, 1,640 and 142 on 95a34f2. That is 1,417 cells, or 89 a lane.

``make lint`` passes. The builder bench (``make unit-builder``) passes every
case with the same blocks, cycles, queue depths, word slack, late trailers,
word waits and margins as before, the fifteen planted faults are all caught,
and the top-level smoke set passes (25 runs). The bench was also run with
the builder of 95a34f2 beside the new one, both driven by the same steps and
the same RAM read data, and the two agreed in every cycle of every case
(12,631,190 cycles, 1,024,607 port-A enables, 952,866 writes) on the port-A
enable and write, the address when enabled, the write data when written,
every ``wr_ptr`` copy, the overflow events with their elink and sequence
number, both SECDED events and the chunk and block closes. The comparison
was seen to fail on copies of the new builder with the scrub interval cut by
one cycle (249 mismatches in the single-chunk case, which the block check
alone passes) and with the late block's age not read as 0 (the late-trailer
case fails both). The side-by-side run
is not part of the repository.

The age rule relies on a flush limit of at least 801 whenever a block is
open. ``fla_core`` loads the limit in every cycle, reset or not, so it holds
from the second clock after configuration, long before a block can open. The
cancel compare relies on the scrub address stepping only in ``SCRUB_NEXT``,
which is always followed by ``SCRUB_IDLE``, where a cancel has no effect.
After a scrub write-back the cancel flag is no longer set in the next
phase, which nothing reads before the next read clears it. No bench flips a
bit in a control copy, so the new ``write_hit`` bit and the LFSR states are
checked for triplication only by the netlist check.

Further area would need a change of class. Holding the sequence number
above its fill pointer bits and the subchunk length as single data would
take nine DPR16X4 (54 cells) and 23 voter LUT4 off each lane, but the
specification treats every context field as control state, and an upset in
the sequence number would persist in every later header of the elink.
