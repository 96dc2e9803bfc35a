Reference model
~~~~~~~~~~~~~~~

The reference model in ``model/`` is plain C++17 with no outside library. It
builds into ``build/model/libfla_model.a``, which the Verilator testbench, the
unit tests and the statistics tool all link, so every expected result comes
from the same code. ``model/fla_model.hpp`` is the interface. The model works
on whole lane frames and knows nothing of clock cycles.

==================  ==========================================================
Source              Contents
==================  ==========================================================
``frame.cpp``       GF(16), RS encoder and decoder, scrambler, frame layout,
                    error injection
``coding.cpp``      8b/10b, SECDED (72,64), CRC-8
``lane.cpp``        ``LaneSender`` (stimulus) and ``LaneReceiver`` (expected
                    blocks and slow-control groups)
``block.cpp``       block words and parsing, chunk rebuilding, records,
                    ``LinkDecoder``
``fla_stats.cpp``   frame error statistics
==================  ==========================================================

``make -C model lib`` builds the library, ``stats`` the tool and ``test``
builds every file in ``model/tests/`` into one program and runs it. The test
target fails when that folder holds no test.

Driving a lane
^^^^^^^^^^^^^^

A ``LaneSender`` turns per-slot character queues into 120-bit frames. Each
call of ``next_frame`` takes one slow-control nibble (0 when the queue is
empty), serialises as many characters per slot as the mode needs, filling with
K28.5, then scrambles the 84 data bits and adds the RS parity. The bit skew of
a slot is placed in front of its stream as the last bits of a K28.5 sent at
positive disparity, so the first real character starts at negative disparity.
A change of mode discards the bits already serialised but not yet sent.
An elink aligns only on K28.5, and the sender adds one only when a queue is
empty. A testbench must therefore start with a few idle frames, and a queue
kept full of back-to-back chunks needs a K28.5 of its own at the start.

A ``LaneReceiver`` takes the frames that the aligner passes to the decoder:

=====================================  ========================================
Call                                   Meaning
=====================================  ========================================
``frame(f, first)``                    delivered frame, ``first`` on the first
                                       frame after lock
``frame(f, first, false)``             frame passed to the decoder but not
                                       delivered, which only updates the
                                       descrambler
``frame(f, true, true, cut)``          first delivered frame after a relock,
                                       arriving in cycle ``cut`` of the
                                       free-running frame time it cuts
``tick()``                             a frame time with no frame
``lock_lost()``                        lane lock lost, after the last
                                       delivered frame
``set_mode(m)``                        new mode, applied at the next frame
=====================================  ========================================

Every ``frame`` and ``tick`` call is one frame time, and the caller gives one
for every 18 core cycles while the lane delivers nothing, the frame time
that a relock cuts included. Each call is one frame of block age, except a
first frame after a relock with ``cut`` from 1 to 7. That frame arrives
before the last slot's tick, so its frame time counts as one with the cut one
(Building rules) and it ages no block. To match the RTL on the first
delivered frame the testbench must also pass the undelivered
frames before it, because the descrambler needs the last 23 bits. The
statistics count delivered frames only. Closed blocks go to
``closed_blocks`` in closing order. The order between slots in one frame is
not significant, so results are compared per elink.

One frame is processed in this order:

#. Open blocks age by one, except on a first frame with a cut from 1 to 7,
   and a block whose age reaches the flush time is closed.
#. A pending lock loss or mode change truncates every open chunk. A lock
   loss reported between frames therefore takes effect after the next
   ageing, as the RTL applies it at the next frame time.
#. The frame is corrected and descrambled. An undelivered frame stops here.
#. On the first frame after lock, open chunks are truncated, every slot
   records a lane realignment and the slow-control group restarts.
#. The slow-control nibble is taken.
#. Slot 0 to slot 3 decode their characters and build blocks.

Decisions
^^^^^^^^^

The specification leaves the points below open. The model decides them as
follows, and the RTL must do the same.

RS decoding:

* A candidate locator with L1 = L2 = 0 has no degree 1 or 2 and is
  uncorrectable.
* Each codeword is corrected on its own, so the good codeword of an
  uncorrectable frame is still corrected. The frame's corrected count is the
  sum over both codewords, and an uncorrectable codeword counts zero.

We checked the rule against a table of every error pattern of weight 2 or
less, over all 65,536 syndromes of both code lengths. It corrects exactly the
words within distance 2 of a codeword and flags every other word.

8b/10b decoding:

* A code group is valid when the encoder can produce it at the current
  running disparity. It is a disparity error when it is valid only at the
  other disparity, and a code error when it is valid at neither.
* The disparity after any code group, valid or not, follows the sub-block
  rule. A 6-bit or 4-bit sub-block with more ones than zeros, or equal to
  000111 or 0011, leaves the disparity positive. More zeros, or 111000 or
  1100, leaves it negative. Any other sub-block keeps it.
* A code group with a code error or a disparity error is never taken as a
  control character. A K28.1 with a disparity error does not start a chunk.
* Only code errors count towards the four that drop elink alignment.

Elink alignment:

* The search looks for the whole 10-bit K28.5 in either disparity. It starts
  at the first bit not yet used and takes the earliest match. The comma itself
  is consumed, and the disparity is the one after it.
* A character belongs to the frame that carries its last bit. Every character
  completed in a frame is decoded in that frame, including those after a comma
  found in the same frame.
* After alignment is lost the search goes on from the bit after the last
  character.
* Lock loss, the first frame after lock and a mode change clear the bit
  history of every slot, drop alignment and reset the disparity to negative.
* A mode change is any change of the 2-bit register field, so a move between
  mode 3 and mode 0 also truncates.

Block building:

* A character from an uncorrectable frame sets flag 13 in the subchunk that is
  open when it arrives, and in the one that it opens (a SOP). A trailer written
  because of that character carries the flag.
* A flush with an open subchunk writes a first or middle trailer even when the
  subchunk holds no byte yet in that block.
* A chunk truncated while no block is open writes its trailer into a new
  block.
* The age of a block is 0 in the frame whose character opened it. The block is
  flushed at the start of the frame in which its age reaches
  max(flush time, 802), so it holds the characters of exactly that many
  frames.
* Flags 10 and 11 are held per slot from the event until the next block of the
  slot closes. The first lock and the first alignment after reset count, so the
  first block of an elink normally carries both.
* Sequence numbers start at zero after reset.

Ring overflow is modelled only when ``hold_blocks`` is set. A closed block then
stays in its ring until ``release_block(slot)`` frees the oldest, which the
testbench calls when the merge releases it. A block is needed when a byte or a
trailer must go into a new block. If four closed blocks are held at that point,
the open chunk is abandoned without a trailer, an entry with the sequence
number of the next block is added to ``overflows`` and characters are dropped
until a SOP arrives with a block free. The next block carries flag 9. With
``hold_blocks`` clear, which is the default, blocks are released at once and
overflow never happens.

Records and the link:

* ``LinkDecoder`` accepts idle words (K28.5 on all pairs), record starts
  (K27.7 on pair 0 and data on the rest) and body words (all data). It reports
  a wrong body length for the type, a control character in a body, an unknown
  word and more than 256 words between idles once the first idle was seen. A
  record cut by an error is dropped.
* In the lane-locked event, d[83:28] is packed first bit first, so d[83] is
  bit 7 of byte 9 and d[28] bit 0 of byte 15.
* The slow-control group count is not defined by the specification, so
  ``slow_control_record`` takes it from the caller.

Error injection
^^^^^^^^^^^^^^^

``inject_errors`` works on one 120-bit frame, header included. The model draws
its own uniform numbers from ``std::mt19937_64``, so a seed gives the same
errors with every standard library.

============  ===============================================================
Model         Errors in one frame
============  ===============================================================
random bits   each bit flips with the given probability
burst         a Poisson number of bursts with the given mean. A burst of
              length L starts at a uniform position where it fits in the
              frame. Its end bits flip and each inner bit flips with
              probability one half.
symbols       exactly N distinct positions per codeword (at most n), each
              XORed with a pattern drawn uniformly from 1 to 15
============  ===============================================================

Frame statistics
^^^^^^^^^^^^^^^^

``fla_stats`` encodes random data frames, applies one error model and decodes
them with the model decoder::

   fla_stats --model random --ber 1e-3 --frames 1000000 --seed 1
   fla_stats --model burst --length 9 --rate 0.1
   fla_stats --model symbols --count 3

========================  ====================================================
Figure                    Meaning
========================  ====================================================
``corrected_frames``      both codewords decoded, at least one symbol corrected
``corrected_symbols``     symbols corrected in either codeword, also in frames
                          where the other codeword failed
``uncorrectable_frames``  at least one codeword flagged
``miscorrected_frames``   no codeword flagged but the data differs from the
                          data sent
========================  ====================================================

Note that miscorrection is common beyond two symbols. With three wrong symbols
in each codeword, 7.4 % of frames pass as good with wrong data (20,000 frames,
seed 1), because about a third of all words lie within distance 2 of some
codeword of the full-length code.
