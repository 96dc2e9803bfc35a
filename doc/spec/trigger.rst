Trigger decoder
~~~~~~~~~~~~~~~

``trigger_decoder`` turns the two IDDRX1F bits of the trigger pair into
trigger records for the core. In the trigger domain it finds which bit
carries A, decodes the broadcast frames on B and keeps the trigger count,
bunch counter, orbit count and BCR count. Every trigger accept writes the
three record fields and the BCR count, frame errors and dropped count into a
16-entry queue in block RAM. The core side reads the queue through
gray-coded pointers into a record register, which drives the record port and
the counter registers. All control state of both sides is triplicated, and so
is the record register.

=================  ======  =====  ==================================================
Port               Dir     Width  Use
=================  ======  =====  ==================================================
``clk_trigger``    in      1      40.08 MHz trigger clock
``rst_trigger``    in      1      synchronous, trigger domain
``iddr_q``         in      2      IDDRX1F outputs, ``iddr_q[0]`` received first
``clk_core``       in      1      72.144 MHz core clock
``rst_core``       in      1      synchronous, core domain
``record_valid``   out     1      core domain, a trigger record is offered
``record``         out     128    the record, byte k in bits 8k+7:8k
``record_ready``   in      1      the record is taken when both are high
``por_core``       in      1      power-on reset, core domain, clears ``counters``
``counters``       out     192    registers 0x0005 to 0x000A (6 x 32), core domain
=================  ======  =====  ==================================================

The record is the trigger record of the output link format: byte 1 is 0x04,
bytes 4 to 7 the trigger count, bytes 8 and 9 the bunch counter, bytes 10 to 13
the orbit count, every other byte zero. ``record`` is held while
``record_valid`` is high and not taken.

Crossings and counters
^^^^^^^^^^^^^^^^^^^^^^

On the wire each crossing sends its A bit first and its B bit second. We
number crossings by their A bit: crossing n is the one whose A bit is in
``iddr_q`` in the n-th trigger clock cycle after ``rst_trigger`` falls,
counting from 0. The B bit of crossing n is in the same cycle when B is
``iddr_q[1]``, and in the next cycle when B is ``iddr_q[0]``. The decoder
therefore handles the B bit of crossing n - 1 together with the A bit of
crossing n, which gives the same timing for both assignments.

The counters follow these rules, crossing by crossing:

* Crossing 0 after a trigger reset has bunch counter 0 and orbit count 0.
* A broadcast frame with command bit 0 set (BCR) whose stop bit is in
  crossing m sets the bunch counter of crossing m + 2 to zero.
* Otherwise crossing n + 1 has the bunch counter of crossing n plus one,
  and 3563 is followed by 0.
* The orbit count rises by one at every crossing whose bunch counter is zero,
  except crossing 0. A BCR that falls on the natural wrap counts once.
* The trigger count of a record is the number of accepts since the reset
  before this one, so the first record carries 0. Accepts that are dropped
  still count, so a gap in the trigger counts shows a loss.
* The bunch counter and orbit count of a record are those of the crossing
  whose A bit was 1.

A sender that wants crossing X to carry bunch counter 0 puts the stop bit of
its BCR frame in crossing X - 2.

A/B identification
^^^^^^^^^^^^^^^^^^

B idles high and A is 1 only on an accept. The decoder keeps a run length of
ones for each ``iddr_q`` bit, saturating at 63. When one bit has been 1 for
64 cycles in a row and the other has not, the first is taken as B in that
cycle. If both bits reach 64 together nothing is decided.

* After a trigger reset nothing counts as an accept and no frame is decoded
  until the first decision. A bits in those cycles are ignored and not
  counted, so the first cycle after the reset cannot make a record.
* With B idle from the reset the decision is made in crossing 63, so
  crossing 64 (1.60 us) is the first that can make a record. After a single
  frame the decision comes at most 80 crossings (2.0 us) after the frame
  starts.
* A and B are used from the cycle after the decision. The frame decoder
  starts idle, which is safe because B has just been high for 64 crossings.

The same rule keeps running after the decision. If the other bit ever
reaches a run of 64 while B does not, the decoder swaps A and B and restarts
the frame decoder. A swap needs a clock phase step of half a crossing, which
only a clock loss can cause, and that resets the domain anyway. Until the
swap is seen the idle-high B line is read as A, so up to 63 false accepts are
recorded. The rule assumes that A never carries 64 accepts in a row.

Broadcast frames
^^^^^^^^^^^^^^^^

The frame decoder runs on the B bits while the assignment is known. In its
idle state a B bit of 0 is a start bit, and the next 15 bits are the format
bit, command bits d7 to d0, check bits h0 to h4 and the stop bit. A frame is
good when the format bit is 0, the stop bit is 1 and the check bits equal the
equations of the specification (Trigger channel). Every other frame is
dropped and counted as a frame error, so a frame of format 1 counts as an
error too. The decoder returns to idle after the stop bit in either case,
and the next 0 starts a new frame. Good frames with command bit 0 clear are
ignored, because the specification gives no other command a meaning.

Record queue
^^^^^^^^^^^^

The queue holds 16 entries of 124 bits (trigger count, bunch counter, orbit
count, BCR count, frame errors, dropped count) in seven DP16KD in the
1024 x 18 mode (``ebr_simple``), of which it uses 16 words. The three counts
are those of the trigger-side state in the cycle of the accept, before that
cycle's update. Each side keeps a 5-bit gray pointer, and the queue is full
when the write pointer equals the read pointer with its top two bits
inverted. The slot of a pointer is its gray code with bit 3 replaced by
bit 3 XOR bit 4, which maps the pointer modulo 16 one to one onto the 16
words with a single LUT in the address path.

Port A writes on ``clk_trigger`` from the voted trigger-side state. Port B
reads on every ``clk_core`` edge at the slot of the next read pointer, which
the core side computes once from its voted state and loads into its copies at
the same edge. The entry at the read pointer is therefore on the block RAM
output in every cycle in which it can be loaded, as the distributed RAM
gave it before, and the record timing is unchanged.

A DP16KD read of the word that the other port writes in the same cycle
returns undefined data. Such a read happens here only while the queue is
empty, when the core side reads the slot that the trigger side is about to
fill. Its data is never loaded:

* A load needs the voted, synchronised write pointer past the read pointer.
  The first synchroniser flop takes the new pointer no earlier than the first
  core edge after the trigger edge that writes the entry, so the read whose
  data is loaded is at the second core edge after the write, more than one
  core period later.
* The trigger side writes a slot only when its synchronised copy of the read
  pointer shows it free, and that copy lags the true read pointer. With the
  queue not empty, the slot written is therefore never the one at the read
  pointer.

The unit testbench runs on the project's DP16KD model, which flips bits in a
read that meets a write. A copy of the model that counts these reads found
6,224 and 6,670 on seeds 1 and 2, and every record still matched the
crossing model.

The core side moves an entry into the record register whenever the register
is empty or being taken, so it can deliver one record per core cycle. An
accept at the trigger clock edge ending crossing n is offered on
``record_valid`` after the third core clock edge that follows, or the fourth
if a synchroniser flop resolves late.

Sizing:

* The record mux takes a record in five core cycles, so one source alone is
  drained at 14.4 M records/s, and with all nineteen sources waiting a
  source waits up to 95 cycles. The trigger side can make 40.08 M accepts/s
  in a burst of consecutive crossings, so the queue fills during such a
  burst even with ``record_ready`` high.
* The queue and the record register hold 17 records. With no other source
  waiting, the mux takes a trigger record every 5 core cycles (every 2.78
  crossings), so a burst of consecutive accepts fills them after about 26
  accepts. With every source waiting, one record leaves per 95 cycles, and
  about 18 accepts fill them. Longer bursts drop triggers.
* At the 100 kHz average rate the queue holds 170 us of triggers, so a
  burst is the only case that drops. We assume the trigger system spaces
  its accepts (a burst of 40 consecutive crossings drops about 10 records
  with the record FIFO free).
* The record mux is expected to hold ``record_ready`` low only while the
  record FIFO is full, which the specification's budget excludes for pauses
  up to 50 us (5 triggers at 100 kHz).
* A trigger that finds the queue full, or that arrives while the queue is
  being flushed, is dropped and counted. Its trigger count is still used.

Counter registers
^^^^^^^^^^^^^^^^^

The record register holds the last entry loaded, 124 bits, and a loaded flag
that the first load after power-on sets. ``counters`` is taken from it
combinationally, in the order of the register map: the trigger count plus
one (zero while the flag is clear), the bunch counter, the orbit count, the
BCR count, the frame errors and the dropped count. The entry stays in the
register after it is taken and through resets of either domain, so the
counters show the last record offered until the next one is loaded. Only
``por_core`` clears it. The meaning for the host is in the specification
(Trigger counters).

Resets
^^^^^^

The two sides flush the queue together with a four-phase handshake. A reset
on one side sets its request bit, which the other side acknowledges through
a two-flop synchroniser. The request is cleared once the acknowledgement is
seen and the reset has ended, and the acknowledgement follows it down. While
any of its own reset, request or acknowledgement bits or the other side's
synchronised request or acknowledgement is set, a side holds its pointer at
zero. The trigger side then writes nothing, and the core side offers nothing
and empties the record register.

===========  ===================================================================
Reset        Effect
===========  ===================================================================
trigger      Every counter and the A/B assignment return to zero, and queued
             records are dropped. A record can still be taken at the first
             three core clock edges after the trigger edge that first sees
             ``rst_trigger``, before the request arrives. ``counters`` keeps
             the last entry loaded.
core         ``record_valid`` is low from the first cycle of the reset. Queued
             records and the record in the record register are dropped, and
             the register keeps its contents for ``counters``. The trigger
             counters run on, and triggers in the flush are dropped and
             counted.
===========  ===================================================================

``record_valid`` stays low in the first core cycle after either reset, and a
``record_ready`` there has no effect. The flush ends about three trigger
cycles and three core cycles (120 ns) after the reset, and until then the
trigger side drops accepts. After a trigger reset this is long before the
A/B decision, so only a core reset can cost triggers this way.

Triplicated state
^^^^^^^^^^^^^^^^^

The trigger side is held in three ``tmr_register`` copies (``copy_a`` to
``copy_c``), the core side in three more (``reader_copy_a`` to
``reader_copy_c``) and the record register in a third group
(``record_copy_a`` to ``record_copy_c``, 125 bits, loaded from the queue or
kept, voted by ``record_voter``). Each side votes its copies once, computes the next state
from the voted state (``trigger_decoder_next`` and ``trigger_record_next``)
and loads all three copies from it. Each copy crosses to the other side
through its own synchroniser, and the receiving side votes the three
synchronised values.

==============================  ====  ===============================================
Register                        Bits  Content
==============================  ====  ===============================================
trigger count                   32    accepts since the reset
bunch counter                   12    of the current crossing
orbit count                     32
BCR count                       16    good BCR frames, wraps
frame errors                    16    dropped frames, wraps
dropped                         16    accepts not queued, wraps
identified, B select            2     A/B assignment, B select 1 means ``iddr_q[1]``
run lengths                     12    two 6-bit runs of ones
frame decoder                   19    receiving, bit position (4), 14 received bits
write pointer                   5     gray
request, acknowledge            2     flush handshake
read pointer                    5     gray, core side
record held                     1     core side
request, acknowledge            2     flush handshake, core side
==============================  ====  ===============================================

That is 164 bits per copy on the trigger side and 8 on the core side. The
received bits of a frame are kept in the copies as well, because a flip there
could otherwise turn a BCR into a frame error and shift every bunch counter
after it. The record register became triplicated when the counter registers
started to read it, because a flip there would otherwise change a register
reply for as long as the entry stays. The only untriplicated registers are
the delayed ``iddr_q[1]`` and the queue block RAM, and a flip in those is
equivalent to a link bit error in one record.

The queue takes its write data, write address and write enable from the
voted trigger-side state. Its read address is the read pointer of the
core-side next state, and the load enable of the record register and
``record_valid`` come from the voted core-side state.

Results
^^^^^^^

Synthesis with ``synth_ecp5 -nowidelut`` and ``read_slang --keep-hierarchy``,
then nextpnr out of context, static placer, seed 1, with ``clk_trigger``
constrained to 53.5 MHz and ``clk_core`` to 96.2 MHz (``make -C
tb/unit/trigger ooc``). The second column is the same run with the queue in
distributed RAM, on d7628f8.

==============================  ==========  ================  ==============
Item                            Measured    Queue in          Requirement
                                            distributed RAM
==============================  ==========  ================  ==============
``clk_trigger``                 79.1 MHz    83.0 MHz          53.5 MHz
``clk_core``                    110.6 MHz   125.7 MHz         96.2 MHz
logic cells (TRELLIS_COMB)      940         1,137             600 estimated
flip-flops                      976         976
distributed RAM                 0           31 DPR16X4
block RAM                       7 DP16KD    0                 0 estimated
==============================  ==========  ================  ==============

The copies hold flip-flops only (164 and 8 a copy, and 125 for the record
register). Moving the queue into block RAM frees 197 logic cells, the 186 of
its distributed RAM and 11 LUT4 of read mux, for seven of the device's free
block RAMs. The critical path of ``clk_core`` now runs from the core-side
copies through the voter, the load decision and the read pointer increment to
the block RAM address, where it used to end at the copies.

An earlier version, before the record register was triplicated, gave 131 to
142 MHz on ``clk_core`` over seeds 1 to 5, about 10 % below a version in
which every copy computed its own next state (146 to 155 MHz), and 440 LUT4
and 74 CCU2C of shared next-state logic and voters against 1004 LUT4 and 222
CCU2C per copy.

The testbench (``tb/unit/trigger``, Icarus) drives a serial A/B stream with
random accepts and frames and checks every record against a crossing model
of the rules above. Each seed runs these steps:

* traffic with random BCRs and frames with bad check bits, format 1 and stop
  bit 0, with short consumer stalls and no drop allowed
* 2.5 orbits without BCR, then BCRs locked to the natural wrap
* 40 accepts in consecutive crossings with the consumer always ready
* a 190-crossing stall of the consumer, which must deliver 17 records and
  count the rest as dropped
* a trigger reset and a core reset in mid-traffic with records queued,
  an accept in the first crossing after every trigger reset and
  ``record_ready`` in the first core cycle after every core reset
* a swap of A and B while running, identification from a reset in the
  swapped order, and both domains reset together

At each step end the BCR count and frame errors must equal the model, and
accepted triggers must equal records plus the dropped count, plus at most 17
per core reset. With the queue empty, ``counters`` must also match the
record in the record register (its count plus one, bunch counter and orbit
count), and when that record is the last one taken, the BCR count and frame
errors that the model held at its accept (nine of the ten step ends on seeds
1 to 3, the exception being a step that ends on a record dropped by a core
reset). Each seed is then run again with about 800 single-bit upsets
in the copies, the record register copies and one synchroniser of each
direction, and its record log must be identical to the clean run, cycle for
cycle. ``make planted`` checks that the testbench fails for eight planted
faults: orbit length 3565, a wrong check-bit equation, a wrong full test,
``record_valid`` not gated in reset, a copy that ignores its voter, the
accept count without its plus one, the BCR count queued in place of the
frame errors, and the queue read at the present read pointer in place of the
next one.

=====================================  =========================================
Run                                    Result
=====================================  =========================================
``make lint``                          Verilator -Wall, Icarus and read_slang
                                       clean (unused ``fla_pkg`` constants
                                       waived)
``make test``, seeds 1 to 8            pass, logs equal with upsets (788 to
                                       837 upsets per seed)
``make planted``                       all eight faults caught
``make ooc``                           both clocks met, figures above
=====================================  =========================================

Not run yet: the decoder inside the top-level testbench, simulation in
Verilator, and clocks that drift against each other. Upsets are not injected
into the queue RAM, the record register or the delayed ``iddr_q[1]``, which
are data.
