Output side and register path
-----------------------------

The output side takes finished blocks and short records from the core domain
through two dual-clock FIFOs, corrects every word, frames records and sends
them on the sixteen output pairs. Register commands arrive on the return pair,
cross to the core domain and are answered by reply records.

Block RAM wrapper
~~~~~~~~~~~~~~~~~

``ebr_dual`` builds ``DEPTH`` x 72 from true-dual-port DP16KD blocks. A depth
of 2048 (the lane buffers and the output FIFO) takes eight blocks in 2048 x 9
mode, each holding one 9-bit slice of every word. A depth of 1024 (the record
FIFO) takes four blocks in 1024 x 18 mode. Every block of a memory sees the
same address and enables, so there is no row select and no read mux, and read
data comes one cycle after the address with the output register off.

=========  ======  ==============  ===========================================
Mode       Blocks  Address pins    Other pins
=========  ======  ==============  ===========================================
2048 x 9   8       AD13 to AD3     AD2 to AD0 tied low, data on DI8:0, DO8:0
1024 x 18  4       AD13 to AD4     AD1 and AD0 are byte enables (tied high),
                                   AD3 and AD2 tied low
=========  ======  ==============  ===========================================

The plan asked for 512 x 36 blocks in pairs. DP16KD stops at 18 bits per port
in true-dual-port mode, and only the pseudo-dual-port PDPW16KD has a 36-bit
port. We checked this against the Yosys ECP5 memory library, which lists port
widths 1 to 18 for DP16KD and 36 only for the write port of PDPW16KD. The vendor
memory usage guide was not available to us. The x9 pin use is the one Yosys
gives a 2048 x 9 memory that it infers (address on AD13 to AD3, AD2 to AD0
low), and nextpnr accepts the block. Both modes use the same count of 8 blocks
per 2048 x 72, so the budget does not change. An earlier wrapper built 2048
words as two rows of 1024 x 18 with a 72-bit row mux on each read port. The
x9 layout saves 122 LUT4 in a lane slice, where both ports read, and 74 LUT4
in the output FIFO, which reads port B only.

With ``B_CLEAR`` set (the lane buffers), the port-B reset ``RSTB`` is driven
by the inverted ``b_en``. In ``RESETMODE`` SYNC the reset clears the output
at the clock edge whether or not the clock enable is set, so ``b_rdata`` is
zero after every cycle without a read instead of holding the last word. This
is the behaviour Yosys's ECP5 memory library gives the block (synchronous
read reset to zero, not gated by the clock enable). The merge relies on it
to OR the sixteen lanes without a select.

The simulation model ``sim/ecp5/DP16KD.v`` covers both modes and the
synchronous output resets. Its array
``memory`` has the shape of the port (2048 words of 9 bits or 1024 of 18), so
a fault file names the word address and bit as the port sees them. It returns
random bit flips when one port reads an address that the other port writes
within one read-port clock period.

Dual-clock FIFOs
~~~~~~~~~~~~~~~~

Both FIFOs are the same ``async_fifo`` core, written in the core domain on
port A and read in the output domain on port B.

=============  ========  ======  ===========  ==========================
FIFO           Words     Blocks  Unit         Ready signal
=============  ========  ======  ===========  ==========================
output_fifo    2048      8       128 words    ``block_ready``, ``block_space``
record_fifo    1024      4       2 words      ``record_ready``, ``record_space``
=============  ========  ======  ===========  ==========================

Each side keeps a binary and a gray pointer in three ``tmr_register`` copies
(``write_copy_a`` to ``write_copy_c`` and ``read_copy_a`` to ``read_copy_c``),
loaded from one next state computed from their vote. Every copy's gray
pointer, flush request and acknowledge go through a 2-flop synchroniser of
their own, and the receiving side votes the three synchronised values. Gray coding keeps the vote exact because the three copies
can differ only in the one bit that is changing.

The output FIFO is written by the merge, which reserves each block with a
one-cycle ``grant`` before it streams the block.

* The write side keeps a reservation pointer in blocks. It advances at every
  grant, and ``block_space`` is set while the reserved blocks leave room for one
  more beside the blocks not yet read. The compare is made in whole blocks
  against a registered copy of the synchronised read pointer, so
  ``block_space`` is valid in every cycle, including while a block streams.
  The merge can therefore grant the next block during the current one.
* A space check on written words would count the streaming block as free and
  let a third block overwrite one not yet sent (case ``cex_block_space``).
* The record FIFO has no grant. A record's first word is written only if the
  whole record fits, and a refused word refuses the rest of its record.
  The record mux samples ``record_space`` at its grant, three cycles before
  the first word, and grants again only after the record's last word has
  been counted, so no other write can take the space in between.
* A unit's first read needs ``block_ready`` (or ``record_ready``) in the same
  cycle or in the cycle before. ``rd_data`` follows ``rd_en`` by two cycles.
* The ready flags are registered from the next read state. At a unit boundary
  a flag shows that the next unit is complete. Inside a unit it shows that
  the unit after the current one is complete, so a reader that has issued
  every read of the current unit can decide on the next one before its last
  read is accepted.
* The read side takes no write-side flush request in a cycle that shows a
  ready flag or accepts a unit's first read. A reader that saw the flag can
  therefore start the unit one cycle later and read it whole.

The write side registers the binary form of the synchronised read pointer
before it uses it. This adds one cycle to the latency and takes the
gray-to-binary chain out of the space and accept logic. The read side needs
only unit equality, so it compares the unit fields of the gray codes, which
is the same as comparing the binary units and needs no conversion. It keeps
the gray code of the unit after its own (``after_gray``) and two position
flags (``unit_start``, ``unit_end``) in its state, and works out the pointer
increment and its gray code beside ``accept``, so that the ready flag and the
pointer follow the voted state through a few LUT levels. The ready flag is
cleared through the whole flush handshake, as before, so its next value
needs only ``rd_en`` and the presence test, not the full accept term.

Port B reads the voted read pointer in every output cycle, whether or not a
read is accepted, so the read enable and its accept logic stay off the EBR
clock enables. ``rd_data`` is therefore valid only two cycles after an
accepted ``rd_en`` and changes in every other cycle. A read that collides
with a write is never an accepted one, because a unit is read only after all
its words are written.

Flush handshake
^^^^^^^^^^^^^^^

A reset on either side starts a four-phase handshake. ``flushing`` is set on
the write side from its own reset or the read side's request until the
handshake ends, and the merge neither grants nor starts a block while it is set.

1. The reset side raises its request and holds its pointer where it is. It
   writes or reads nothing from the first reset cycle.
2. On a read-side request the write side keeps taking words for 8 core cycles,
   so the tail of a block the merge had released lands in memory. The merge
   abandons a block whose last read was not issued and grants it again later.
   The write side then counts the discarded blocks, zeroes its pointers and
   raises the acknowledge one cycle later. On a write-side request the read
   side acknowledges at the end of a unit it has started and zeroes its
   pointer.
3. Seeing the acknowledge, the reset side zeroes its pointer. It drops the
   request one cycle after its pointer is zero and its reset has ended.
4. The other side sees the request drop, drops its acknowledge and restarts.
   The reset side restarts when it sees the acknowledge drop.

The discard count is the whole blocks between the write pointer and the read
pointer at the moment of the count. A block cut by the read-side reset is
counted, and a block the merge abandoned is not, because it is sent again.
The read pointer is frozen from the read-side reset, so its registered copy is
exact when the count is taken. The count is reported as an
output-FIFO-flushed event (``flushed_valid``, ``flushed_blocks``,
``flushed_ready``) once the write side restarts. A reset of both sides reports
nothing.

The handshake differs from the order in the block ownership protocol in two
places. The write side waits a fixed 8 cycles rather than two cycles after the
released block, and when its own reset overlaps a read-side request it
acknowledges at once and zeroes its pointer with the acknowledge, as in the
record FIFO. Neither case lets a stale pointer through, since the read side
restarts only after the acknowledge has dropped.

Scrubber
^^^^^^^^

Each FIFO has a scrubber (``async_fifo_scrubber``) in the write domain that
reads its memory through port A, one word every 176 core cycles, and writes a
word with a single error back corrected. The address steps by one after every
word, so a pass over the output FIFO's 2048 words takes 5.0 ms and over the
record FIFO's 1024 words 2.5 ms, within the 10 ms of the requirements. The
writer owns port A whenever its ``wr_en`` is high, and the RAM address and
write data select on ``wr_en`` alone. The scrubber uses only the cycles in
which ``wr_en`` is low.

The word register holds the 72 bits in Hamming position order (the overall
parity at position 0, check bit k at position 2^k, the data bits at the other
positions). In the check and fix steps it turns by eight positions per cycle,
so a turn takes nine cycles and leaves every bit where it started. The eight
positions leaving the bottom in step s are 8s to 8s + 7, so the syndrome is
built up from their parity (times s) and three XORs of fixed bits, without a
check-bit encoder. In the fix turn the position named by the syndrome is
flipped as it passes, without a 72-way decode.

A word goes through five steps:

=========  ======  ========================================================
Step       Cycles  Action
=========  ======  ========================================================
read       1 +     port-A read in the first cycle without ``wr_en`` once a
                   read is due
capture    1       read data into the word register
check      9       one turn, syndrome and parity built up. A word with no
                   error or with a double error is finished in the first
                   fix cycle
fix        9       a second turn, the bit named by the syndrome flipped
hold       1 +     the corrected word is written back in the first cycle
                   without ``wr_en``, unless a rule below drops it
=========  ======  ========================================================

A clean word takes 12 cycles from its read and a corrected one at least 21
until its write-back, well inside the 176 cycles of the interval.

The rules:

* Every word is read, free or live and inside the guard band too. A port-A
  read does not disturb port B.
* Only a single error (parity bad, syndrome below 72) is written back. A
  double error stays in memory, and the transmitter flags it when it reads
  the word.
* A write by the writer to the held address in any cycle from capture to hold
  cancels the write-back. The word has new content, and the old one must not
  come back (design review row 7). The test is on ``wr_en`` and the write
  pointer, so a refused write cancels as well.
* A write-back to a word from 4 words behind to 27 words ahead of the
  synchronised read pointer is dropped. Port B reads the word at the read
  pointer in every output cycle, and a port-A write to that word within one
  read period gives undefined read data, as row 19 of the design review found
  for the lane buffers. The pointer as the scrubber sees it trails the reader
  by the launching output cycle, two synchroniser stages, the scrubber's own
  register and the registered band test, under 70 ns or 8 words at one read
  per output cycle, so the band leaves a margin of more than three.
* No write-back while the write side is flushing.
* A dropped write-back leaves the single error in place. The transmitter
  corrects the word when it reads it, or the next pass writes it back.

A read that finds no free port-A cycle in its 176 cycles stays owed, up to
255 reads, and owed reads are taken back to back as soon as cycles are free.
A pass therefore keeps its 5.0 ms as long as the writer leaves one cycle in
176 free on average and no stretch of 0.62 ms without a free cycle. The merge
writes at most 518 of its 568 MB/s, and it writes without a gap for at most
the drain after a pause (0.52 ms, design review finding 11). A core reset
restarts the pass at word 0, so two core resets less than 5 ms apart can
leave a word unvisited for more than 10 ms.

``scrub_corrected`` pulses once per word written back, one port per FIFO
(``of_scrub_corrected`` and ``rf_scrub_corrected`` in ``fla_core``), for the
monitor counters. Write-backs to free words count too.

Control state, in three ``tmr_register`` copies loaded from one next state:

==============  =======  =======  ==========================================
Field           Output   Record   Use
==============  =======  =======  ==========================================
``phase``       3        3        idle, read, capture, check, fix, hold
``address``     11       10       word under scrub
``timer``       8        8        176-cycle interval
``owed``        8        8        reads due, saturating at 255
``cancel``      1        1        writer wrote the held word
``read_seen``   11       10       synchronised read pointer, registered
``in_band``     1        1        held word inside the guard band
``step``        4        4        turn step in check and fix, 0 to 8
``syndrome_q``  7        7        syndrome, built up in the check turn
``parity_q``    1        1        parity, built up in the check turn
==============  =======  =======  ==========================================

The syndrome and the step are control state because a wrong one would flip a
second bit in a word that already has an error. The 72-bit word register is
data. An upset in a position that the check turn has not yet passed is seen
by the check like an error in memory, so the word is corrected or, beside a
second error, not written back. A later upset leaves at most one wrong bit in
the word written back, which SECDED still corrects.

Transmitter
~~~~~~~~~~~

The transmitter runs on the 100.2 MHz output clock in a five-cycle period
(``phase`` 0 to 4, held one-hot) that carries two link words per pair.

=====  ====================================================================
Phase  Work
=====  ====================================================================
3      decide slot A, encode B high half, gearbox starts slot A
4      first read for A, load A low half
0      decide slot B, second read for A, encode A low half, load A high half
1      first read for B, encode A high half, load B low half
2      second read for B, encode B low half, load B high half
=====  ====================================================================

A slot's halves are loaded five cycles after its decision and each is
encoded in the cycle after its load. The gearbox starts the slot's
characters in the phase 3 that follows.

Read data is corrected in two steps around a register. The FIFO word is
selected first (``decode_record``), and its syndrome and parity are
registered as four partial sums, one per 18-bit quarter of the word. After
the register the partial sums are added and the correction writes the
128-bit buffer of the slot parity directly (A in phases 2 and 3, B in phases
4 and 0). Each buffer half is written in exactly one phase, since
``rd_data`` changes in every cycle. Splitting the sums keeps the FIFO select,
which follows the voted state, and the 72-bit parity tree out of one cycle.

A link word is encoded one half at a time. Slot A's low and high halves are
loaded into a 64-bit half word register in phases 4 and 0 of the following
period, slot B's in phases 1 and 2. A record or body half comes from one
slot buffer, the own slot for a record and the other slot for a body word,
so each bit of the half word register is an AND-OR of the four buffer
halves under four selects (``take``). Byte 0 of a record or block
record start is replaced by K27.7 (``marker``), and a block record start
adds its two constant bytes (``start_half``). An idle half is loaded through
the set and reset of the register, as at reset. A slot's kind holds from its
decision to its first half, so the selects and flags are decoded one cycle
ahead (phase 3 for slot A, phase 0 for slot B) into seven bits of the
control state. The high half takes the low half's selects one cycle later,
because the kind register takes the next decision in the cycle that decodes
the low half.

The read strobes (``of_rd_en``, ``rf_rd_en``) are control state in the three
copies, set in the cycle after the decision. The path from a FIFO's voted read
state through the slot decision back into its read pointer therefore has a
register in it, which matters because the FIFO memories sit in the middle of
the die and the transmitter at its right edge. The decision is made one cycle
before the first read, so the read data still lands in the phases above.

Slot decision, in order of priority:

* inside a block record, the next body word
* XOFF set, an idle word
* a record in the record FIFO, if the run of non-idle words stays at 255 or
  less, a record start from the record FIFO
* a block in the output FIFO, if the run stays at 255 or less after its 65
  words, a block record start
* otherwise an idle word, which restarts the run

The decision reads four registered flags instead of the counters: body words
left, more than one body word left, room in the run for a record and room for
a block record. The counters change only in a deciding phase and the next
deciding phase is at least two cycles later, so every flag is current when it
is used. The flags and a ``deciding`` bit are control state in the three
copies.

Block words are read one slot ahead. The start slot reads block words 0 and 1,
body slot k reads words 2k and 2k+1 for the next slot, and body slot 64 reads
nothing. A body slot therefore takes its data from the other slot's buffer.
The first read follows the decision on ``block_ready`` by one cycle, and the
FIFO takes no flush in between (see above).

Each pair has its own running disparity, which starts negative after reset.
The disparity is control state in the three copies. Eight encoders
(``encode_8b10b_table``) code the half word register, one byte each, in the
cycle after it is loaded. Encoder n codes pair n in phases 0 and 2 and pair
n + 8 in phases 1 and 3, from the disparity that pair's last character left,
and the pair's disparity takes the result at the end of the cycle. The
encoder is one combinational stage. The 5B/6B group at negative disparity,
both forms of the 3B/4B group and whether the character changes the
disparity are read from the data and control flag alone, and the disparity
then selects the forms, which is one LUT level. The 5B/6B group and its
balance are read from 32-bit truth tables indexed by bits EDCBA, one per code
bit. An encoder takes 49 LUTs with the flow's mapping, against 74 for
``encode_8b10b``.

Each pair holds its two characters in ``code_a`` (slot A, written in phase 0
or 1) and ``code_b`` (slot B, phase 2 or 3). Its gearbox register sends
``code_a[9]`` first and then four bits per cycle for five cycles, selecting
the bits by phase:

=====================  ===================================
Gearbox loaded in      Bits sent in the next cycle
=====================  ===================================
phase 3                ``code_a[9:6]``
phase 4                ``code_a[5:2]``
phase 0                ``code_a[1:0]``, ``code_b[9:8]``
phase 1                ``code_b[7:4]``
phase 2                ``code_b[3:0]``
=====================  ===================================

A character is written after the last cycle that sends its predecessor, so
``code_a`` may be written in phases 0 to 2 and ``code_b`` in phases 2 to 4.
Both are cleared in reset, and the gearbox then sends zeros until phase 3
loads the first slot A character. ``clock_data`` is the constant
``4'b0101``, which sends 1, 0, 1, 0.

The specification asks for an idle before a record that would end more than
256 words after the last idle, and for an idle at least once every 256 words.
We keep the stricter reading: at most 255 non-idle words lie between two idles.

Return receiver
~~~~~~~~~~~~~~~

Samples come four per output cycle from IDDRX2F, one bit per cycle.

* The phase picker counts transitions at each of the four sample positions.
  When a count reaches 15 it moves the sampling phase one step toward the
  position opposite the busiest edge and clears the counts. The busiest edge
  is the lowest position whose count is 15, because no count can be higher.
  The step is decided in one cycle and applied in the next, and no new
  decision is taken in the cycle that applies one.
* A step from phase 3 to 0 takes no bit that cycle, and a step from 0 to 3
  takes two (the previous cycle's last sample, then the new one). This
  absorbs drift in either direction.
* An unaligned receiver aligns on the first K28.5 code group in either
  disparity and takes the running disparity from it. Four characters in a row
  with a code violation or disparity error drop the alignment. A comma at
  another offset while aligned is ignored.
* K28.4 sets and K28.6 clears ``xoff`` wherever they arrive. K27.7 starts a
  command. Any other K character, a violation or a disparity error drops the
  command being received.
* A command is opcode, tag, address (2 bytes, low byte first), data (4 bytes,
  low byte first) and CRC. The CRC-8 (0x07, initial zero, bit 7 first) covers
  the first eight bytes. A bad CRC drops the command.
* A command broken by anything but XOFF or XON before a good CRC byte, the
  bad CRC included, is a command error (specification, Return link).

The receive path is pipelined, and the link allows it because a character
takes at least nine cycles.

====================  ==========================================================
Cycle                 Work
====================  ==========================================================
n                     new bits shifted into the 11-bit window
n + 1                 both comma forms compared at both offsets of the window,
                      result and window registered
n + 2                 control copies count bits (with the bit count of cycle n)
                      or find the comma, and take the character
n + 3                 character in the select register
n + 4                 character in the decoder register, decoded and registered
n + 5                 parser and CRC, a matching CRC byte registered as the end
                      of the command
n + 6                 command bus, toggle and the counts passed on
====================  ==========================================================

The decoder has a plain register of its own in front of it because synthesis
folds that register into the decoder's tables. With the select logic in front
of it, the folded tables would sit behind the take decision in one cycle.
The end of a command is registered before the handover, which keeps the CRC
compare apart from the toggle and the counts passed on.
A good command loads the ``cmd_*`` bus and flips ``cmd_toggle`` if the core
has acknowledged the last toggle (next section). Otherwise it is dropped whole
and the bus keeps the command that waits. Three 8-bit state fields count,
since the last command passed on, the drops (saturating), the tag of the
first drop and the command errors (saturating). The bus loads them with the
next good command as ``cmd_dropped``, ``cmd_first_dropped`` and
``cmd_errors``, and they return to zero in the same cycle.
Nothing is loaded during an output-domain reset. ``cmd_present`` is a state
bit that is clear in the reset and set from the first cycle after it, so it
tells the core that the receiver is running.
The reset clears the alignment, the parser and the counts passed on. The
phase picker and the number of bits taken in each cycle, which travels with
the window to cycle n + 2, run through the reset, because the samples keep
coming. The sampling phase is therefore settled when the reset ends, and a
comma taken in the first cycle after it starts the character count on the
right bit.

The sequencing state, 71 bits with the counts and ``cmd_toggle``, is held in
three ``tmr_register`` copies loaded from one next state. The toggle is never
reset, so the copies take ``INIT`` zero and the units list marks the group
with ``start`` (specification, Start values).
``cmd_acknowledge`` enters through one 2-flop synchroniser per copy
(``sync_a`` to ``sync_c``), and the three are voted before the next-state
logic.

Command receiver
~~~~~~~~~~~~~~~~

``command_receiver`` passes the held bus, counts included, to the core
domain. Each of its three
copies has a 2-flop synchroniser for ``cmd_toggle`` and ``cmd_present`` and
votes the three synchronised values. A toggle change with ``cmd_present`` set
captures the held fields into core registers and raises ``cmd_valid`` until
the register file takes the command with ``cmd_ready``. While a command is
held, a new toggle change waits. The last toggle value consumed, voted over
the three copies, goes back to the return receiver as ``cmd_acknowledge``.
It moves in the clock edge that captures the fields.

The fields are sampled without a synchroniser. The crossing rule is that the
held fields change only in the output clock cycle in which the toggle moves,
and then stay unchanged until the command is captured. The handshake keeps
the rule in every case, because the return receiver loads new fields only
when ``cmd_acknowledge``, after its synchroniser, equals ``cmd_toggle``.
Capture follows the toggle within 4 core cycles (55.4 ns) unless an earlier
command is still held, and the acknowledge is back within 3 output cycles
(29.9 ns) after that. Both are far below the 1 us that a command takes on the
link, so no command is dropped while the reply queue has room.

Every command that reaches the return receiver's bus is therefore executed
whole, or it is dropped whole there and counted. Replies keep the command
order of the executed commands. The handover at resets:

* An output-domain reset clears ``cmd_present``. The core consumes a toggle
  change that it sees while ``cmd_present`` is clear without a command, so a
  command that it has not taken by then is discarded without a reply and not
  counted. That happens only while a command is held or the core is in reset.
  The acknowledge follows, and the restarted receiver passes on the next
  command.
* A core reset takes nothing but keeps a toggle change that comes with
  ``cmd_present`` set, so the command waiting in the return receiver is taken
  in the first cycle after the reset. Commands that end before that are
  dropped and counted, because that one is not yet acknowledged. The reset
  discards a command held in the command receiver, as it empties the reply
  queue.
* At power-on every domain is in reset and ``cmd_present`` is clear, so the
  core reset sets the last toggle from ``cmd_toggle``.

Register file and record mux
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file holds the configuration registers of the register map in
three copies, cleared by power-on reset only. The copies are ``tmr_register``
instances ``copy_a`` to ``copy_c`` loaded from one next state, and
``power_on_reset`` is their own reset. Their 202-bit ``state_reg`` holds,
from the most significant end, the taken flag (1 bit, below), the fresh flag
(1 bit, below), the decoded flag (1 bit), the command-error and
dropped-command sums (16 bits each), ``scratch`` (32 bits),
``busy_level`` (32), ``flush_time`` (16), the lane configuration (16 x 4),
``realign`` (16), the write index (2), the read index (2) and the reply count
(3), so bit 23 + 4n + b is bit b of lane n's configuration. A core reset
clears the fresh and decoded flags, the indices and the count through the
next state.

A command is taken no earlier than the second cycle of ``cmd_valid``. In the
first cycle the held address and opcode are decoded into one registered
select line per source (each lane's status and configuration, each counter,
each own register, the written data, the two peripheral ranges and the two
halves of a slow-control group) and into three registered range flags
(monitor, flash and group), and the decoded flag is set. From the second
cycle ``cmd_ready`` follows the queue room and, for the three ranges,
``done``, and ``monitor_request``, ``flash_request`` and ``lane_read`` rise
only then. The handshake reads the range flags, not the address, so the
decode is not in the path from the held command through a peripheral's
``done`` to the next state. A bench assertion checks that the flags equal
the decode of the held command whenever the decoded flag is set. The reply
data is the AND-OR of the sources under these selects, written into the queue
in the cycle the command is taken, so every read returns its source as it
stood in that cycle. There are two exceptions. A group read returns the group
of two cycles earlier (Group reads), and a lane status read returns the
status of the cycle before, from a register in the core beside the lanes. The selects are rebuilt from the held
command every cycle and are not voted. Like the held command fields and the
reply queue, they are reply data: an upset in one of them corrupts at most
one reply, as a link bit error would, and leaves every configuration
register and every other record as it was. The command receiver lowers
``cmd_valid`` for at least a cycle between two commands, which clears the
flag before the next command.

Every command is answered by a 16-byte reply record (type 0x02). A write
reply carries the written data and a read reply the data read. Bytes 12 to
14 carry the counts that came with the command. A read of 0x000B or 0x000C
returns the sum with the reading command's own count added. The taken flag
is set in the cycle after a command is taken, and the written register and
the two sums are updated in that cycle, from the command fields, which are
still held then. The accept therefore reaches only the flags, indices and count
of the three copies, not every configuration bit. No read sees the delay,
because the next command is taken two cycles later at the earliest. Replies wait
in a queue of four records, whose pointers are control state in the three
copies and whose records are data. ``cmd_ready`` is low while the queue is
full, and a core reset empties it.

The queue is a block RAM of six DP16KD in the 1024 x 18 mode
(``ebr_simple``), of which it uses four words of 96 bits. Port A writes the
reply in the cycle the command is taken, and the constant bytes 0 to 2 and
15 are added at the output. Port B reads at the read index of the next
state, so the head of the queue is on ``reply_record`` from the first cycle
in which it is the head. The one exception is a reply that becomes
the head in the edge that writes it, into an empty queue or as the last one
is taken. Port B would read that word at the same edge and get undefined
data, so the read is skipped at that edge and made at the next. The fresh
flag is set for the cycle in between, and ``reply_valid`` is low while it is
set. Such a reply is therefore offered two cycles after its command is
taken instead of one. No other cycle of the register file changes, and a
command cannot be taken while the flag is set, because the decoded flag is
clear in the cycle after every accept. A copy of the DP16KD model that counts
reads meeting a write found none in ``tb_register_file``,
``tb_command_receiver`` and ``tb_return_receiver``, and the planted fault
``reply_offered_unread`` shows that the flag is needed. On the output link
such a reply can leave one link word later than with the queue in distributed
RAM. In the top-level cases ``smoke`` and ``return_counters`` the link words
are unchanged, and in ``trigger_readout`` and ``stats_errors`` only reply
records move, each by one word, with every record and its order unchanged.

==================  ==========  =========================================
Address             Status      Note
==================  ==========  =========================================
0x0000 to 0x0004    0, or 3     write to 0x0000 or 0x0001 answers 3
0x0005 to 0x000C    0, or 3     read-only; 0x0005 to 0x000A from the
                                ``counters`` input, where
                                ``counters_mapped`` is set
0x000D to 0x000F    1           unmapped, data zero
0x0010 + n          0           realign reads 0 and pulses ``realign[n]``
0x0020 to 0x004F    0, or 3     read-only; reads of 0x0030 to 0x004F
                                through the record mux (Group reads)
0x0100 to 0x01FF    0, 1 or 3   monitor counters, answered by the monitors
0x0200 to 0x020F    1           flash access not yet present
other               1           unmapped
any, opcode not 1   2           unknown opcode, data zero
or 2
==================  ==========  =========================================

The flush time register keeps 16 bits and reads back bits 31:16 as zero.
``flush_frames`` is the register value raised to 802.

``record_mux`` grants whole records round robin over 19 sources, the
sixteen lanes (sources 0 to 15) and then the reply queue, the core events
and the trigger records (16 to 18). A grant starts after the last granted
source (the first valid source above it, else the lowest valid source) and
comes only in an ``IDLE`` cycle where ``record_space`` is set and no group
read is requested. The cycles after it are:

=====  ======================================================================
Cycle  Action
=====  ======================================================================
1      ``lane_load`` of a granted lane, which loads its record register
2      bytes 0 to 7 taken into the 64-bit word register, ``lane_hold``
3      bytes 8 to 15 taken, ``ready`` of a granted held source, first word
       written
4      second word written
5      the next grant can follow
=====  ======================================================================

A record therefore takes five cycles. A lane's record registers are zero in
every cycle except the two after its load, and its group register is also
set in the cycle after a group read's peek, so the mux ORs the registers of
the sixteen lanes and needs no selection for them. A held source holds ``valid``
and its record until ``ready``, and the mux gates its record with the grant
before the OR. The word register, the SECDED encoder and the block RAM input
each have a cycle of their own, because the route from the sources was the
core's longest in the full design when the source mux and the encoder were
one path behind the grant. A core reset drops a record in flight, and the
record FIFO is flushed by the same reset.

A lane leaves out what the mux can form from its index. In the lane layout
(``lane_record``) byte 3 is the event code, or zero for a slow-control
record, byte 4 is the group count's low byte or, for an overflow, the elink
slot in bits 1:0, and bytes 5 to 15 are as sent, except that the group of a
slow-control record comes on ``lane_group`` and is ORed into bytes 8 to 15.
Bytes 0 to 2 are zero. The mux adds the record
type, the lane number in byte 3 of a slow-control record, and the lane in
byte 4 of an event (``{lane, slot}`` for an overflow). Held sources give the
whole record, byte k in bits 8k+7:8k.

A reply takes at most one record-mux round (five cycles per source) to leave,
and commands arrive at most once per microsecond. The queue covers stretches
in which the record FIFO has no room. When it is full, one more command waits
in the command receiver and one in the return receiver. A command that ends
after that is dropped and counted, which happens only if the record FIFO stays
full for about 6 us while the host keeps sending.

Group reads
^^^^^^^^^^^

A read of a lane's last slow-control group (0x0030 + n, bytes 0 to 3, and
0x0040 + n, bytes 4 to 7) is answered through the record path. The register
file asks the record mux for lane n, the mux has lane n load its group into
the group register that slow-control records use, the group reaches the
mux's word register ``half`` through the OR of the lanes, and the register
file takes its 32 bits from there. The register file therefore has no group
input and no selection among the 1,024 group bits. Lane status reads
(0x0020 + n) stay in the register file, because no lane register or OR path
carries the status (see Out-of-context timing).

=====================  ================  ==========================================
Port                   Direction         Meaning
=====================  ================  ==========================================
``lane_read``          file to mux       a group read is wanted, held until
                                         ``lane_read_done``
``lane_read_index``    file to mux       the lane, ``cmd_address[3:0]`` of the
                                         held command
``lane_read_done``     mux to file       one-cycle pulse, ``lane_read_data`` is
                                         valid
``lane_read_data``     mux to file       the mux's word register ``half``, the
                                         group with byte b in bits 8b+7:8b
``lane_peek[n]``       mux to lane n     the lane's ``record_peek``, load the
                                         group register alone
=====================  ================  ==========================================

Register file. Reads of 0x0030 to 0x004F form a third peripheral range
beside the monitor and flash ranges. The range is defined for the read
opcode (1) only, unlike the monitor range, which takes writes as well. A
write to 0x0030 to 0x004F is answered by the register file itself with status
3 and its own data, as before, and never reaches the mux. ``lane_read`` is
``cmd_valid``, the queue room, the decoded flag and the range, as
``monitor_request`` is, and ``cmd_ready`` in the range waits for
``lane_read_done``. Two selects, ``select_low`` and ``select_high``
(``cmd_address[6]``), put ``lane_read_data[31:0]`` or ``[63:32]`` into the
reply data. Because ``lane_read`` needs queue room, and room only grows
while a command waits, every done pulse meets an accept in the same cycle.

Record mux. The read takes the three codes that the 3-bit phase leaves free:
``READ_LOAD`` (5), ``READ_TAKE`` (6) and ``READ_DONE`` (7). In an ``IDLE``
cycle a read has priority: with ``lane_read`` high the mux goes to
``READ_LOAD`` and grants no record. ``granted`` is kept through the read
phases, so the round robin of records carries on after the read as if it had
not happened. The mux returns to ``IDLE`` from ``READ_LOAD`` or
``READ_TAKE`` if ``lane_read`` falls, and it gives ``lane_read_done`` only
with ``lane_read`` high and outside reset. ``lane_peek`` is decoded from the
phase, the read index and the mux's own reset alone. Between the start of a
read and its done, ``lane_read`` falls only at a reset, and the register
file's and the mux's reset stages follow one domain reset in the same cycle,
so it is high in every ``READ_LOAD`` cycle outside reset, which a bench
assertion checks. The request's route from the register file is then not
part of the path to every lane.

Lane. The group register loads ``sc_group`` when ``record_peek`` is high as
well as at the load of a slow-control record, and is cleared in every other
cycle without ``record_hold``. A peek changes no pending flag and no pick, so
the lane's records and their order are not touched.

Cycle by cycle, with t the first cycle of ``lane_read`` (the second cycle of
``cmd_valid``) and the mux idle:

======  =====================================  ======================================  ===================================
Cycle   Register file                          Record mux                              Lane n
======  =====================================  ======================================  ===================================
t - 1   selects decoded, decoded flag set
t       ``lane_read``                          ``IDLE``, the read wins
t + 1   ``lane_read``                          ``READ_LOAD``, ``lane_peek[n]``         group register loads ``sc_group``
t + 2   ``lane_read``                          ``READ_TAKE``, ``half`` takes           group register on the OR, cleared
                                               bytes 8 to 15 of the OR, held sources   at the end of the cycle
                                               gated off
t + 3   ``lane_read_done``, command taken,     ``READ_DONE``, ``lane_read_done``       zero
        reply written with ``half``
t + 4   ``cmd_valid`` low                      ``IDLE``, records only
======  =====================================  ======================================  ===================================

The mux forms ``half`` from bytes 8 to 15 of the bus in every phase but
``LOW``, so ``READ_TAKE`` needs no new path into it. The held sources are
gated by a phase below ``READ_LOAD`` as well as by the grant, because
``granted`` may name the reply queue, whose next reply would otherwise be
ORed into the group. No lane's record registers are loaded in the read
phases, so the OR carries lane n's group alone. The record FIFO is not
written (``wr_en`` only in ``HIGH`` and ``LAST``), and a read does not need
``record_space``.

Arbitration:

* Wait of a read. At worst the request comes in the cycle after a record
  grant, with the mux in ``LOAD``. The record ends in ``LAST`` at t + 3, the
  read is granted in ``IDLE`` at t + 4 and done at t + 7. A read is therefore
  answered 3 to 7 cycles after its request (42 to 97 ns), whatever the
  record traffic and ``record_space``.
* Fairness to records. After a read's ``READ_DONE`` the command receiver
  lowers ``cmd_valid`` for at least a cycle, and the next command is decoded
  for a cycle before it can ask, so no read is requested in the two ``IDLE``
  cycles after a read, and a waiting record is granted in the first. A read
  costs the records four cycles, and at most one read comes before each
  record grant.
* No record lost or reordered. A peek touches no lane's pending flags, no
  held source's ``ready`` and not ``granted``, and the FIFO sees no write.
  The records leave in the order they would without reads, each at most
  four cycles later per read that falls before it.

What a read returns. The reply carries the group that lane n's decoder held
in cycle t + 1, two cycles before the cycle in which the reply is written.
A group that completes in either of those two cycles is therefore not in the
reply, which carries the group before it. A new group comes at most every 16
frames (288 cycles), so either answer is the last complete group at some
point during the command. Reads of the two halves of a group are two
commands and may see different groups.

Resets. The register file, the mux and the lanes' record logic are all on
``rst_core``, and the mux's outputs are gated by its reset, as ``lane_load``
is.

* Reset in ``READ_LOAD``. No peek reaches the lane. The mux returns to
  ``IDLE``, and the register file empties its queue and drops the held
  command, as for any command.
* Reset in ``READ_TAKE``. Lane n's register, loaded at the end of
  ``READ_LOAD``, is on the bus for that cycle and is cleared at its end,
  because neither load, hold nor peek is high. ``half`` may take it, but no
  done pulse follows.
* Reset in ``READ_DONE``. The done pulse is gated off, so nothing is taken
  or written.
* First cycle after the reset. The mux is idle and every lane register is
  zero, because every reset cycle clears them. A command that the return
  receiver held is taken in the first cycle after the reset, asks in its
  second and is served as above.
* A reset of one side alone, which the reset plan does not have. A mux
  reset alone restarts the read from ``READ_LOAD``, and a register file
  reset alone abandons it, with the lane's register cleared a cycle later,
  because the mux leaves a read without ``lane_read`` and the register file
  takes a done only with its own request high.
* An output-domain reset takes no part in a read.

Verification
~~~~~~~~~~~~

The unit testbenches are in ``tb/unit/out`` and run in Verilator with the
project's DP16KD model. ``make -C tb/unit/out test`` builds and runs all of
them (seeds 1 to 3 for the FIFOs) in about two minutes, and ``make planted``
plants each fault of the table below in a copy of the RTL and fails unless
each is caught. Each FIFO fault is run with seeds 1 to 3, as in the test, or
with its protocol counterexample case.

The drain timer of the read-side flush matters only when the flush meets the
last four words of a block the merge has released, or a read pointer captured
with the request. Random resets met that window too rarely to catch a timer cut
to zero, so the block FIFO bench also times 32 read-side resets on words 112
to 127 of the writer's block and 16 right after the reader's last read of a
block. It fails if fewer than four of them meet a block with words still
arriving. With that phase the bench catches the timer cut to any value from 0
to 4 on every seed and passes at 5 and above, against the 7 in the RTL.

====================  =====================================================  ==========
Testbench             Checks                                                 Result
====================  =====================================================  ==========
tb_fifo, unit 128     72.144 and 100.2 MHz clocks, a writer that grants and  pass, 12
                      streams like the merge and abandons a block on         seeds
                      ``flushing``, random read stalls, 8 resets of each
                      side mid-traffic and one of both, 48 timed read-side
                      resets at a block's tail, an ungranted word
                      and a read in the first cycle after each reset.
                      Order, no duplicate or stale block, clean SECDED,
                      blocks lost equal to blocks reported
tb_fifo, unit 2       the same on the record FIFO with the unit rule,        pass, 3
                      without the count                                      seeds
tb_fifo, scrubber     both units after the reset phases: 11 ms of traffic    pass, 3
                      with an upset every 50 us and 4 to 13 % of write       seeds each
                      cycles free, every word visited within 10 ms (worst
                      5.00 and 2.50 ms); three stops of the reader just
                      before the scrubber with upsets in the 16 words from
                      the reader on; eight write-back races, the writer
                      held before an upset stale word until its scrub read
                      and then writing it 0 to 3 cycles later, with an
                      upset in the new word at that edge; three upsets at
                      the edge of a write-back. No write-back within 8
                      words of the reader, none after a racing write, and
                      every word read equal to the word written, corrected
                      only where an upset was put
tb_transmitter        both FIFOs filled at 72.144 MHz with 5 % single-bit    pass
                      flips, 12 pauses. Link decoded by a table 8b/10b of
                      its own: code and disparity, framing, records and
                      blocks equal to those written, idle runs of at most
                      255, no record start in a pause, records served
                      within one block record, corrections counted. A
                      flipped word the scrubbers write back while it is
                      still unread counts as corrected
tb_transmitter        the same with one state bit of one control copy        pass, 877
+upsets               flipped in about one cycle in a hundred. Every         upsets
                      output equal in every cycle to a second transmitter
                      on the same inputs
tb_return_receiver    random start phase, drift of 2e-5 bit per bit out      pass
                      and back (about 4.5 bit periods), XOFF and XON inside
                      commands, bad CRC, stray K28.5, code violations.
                      Command receiver and register file on the core
                      clock, every command passed on executed intact and
                      in order, replies in order, none dropped
tb_return_receiver    with ``+overrun``, the same with one idle between      pass
                      commands and the record FIFO room withheld for 4 to
                      21 us at a time, at least one drop. In both runs the
                      counts on the bus name exactly the commands skipped
                      and broken since the last one passed on, the reply
                      carries them and the register file sums them
tb_register_file      power-on values, every register, statuses 1 to 3,      pass
                      counter inputs, sums with the reader's own count and
                      reply bytes 12 to 14,
                      realign pulses, floor of the flush time, contents
                      kept over a core reset, replies in order through
                      the record mux against a competing source. Group
                      reads of every lane through the mux, with a
                      register per lane that loads the lane's group on
                      ``lane_peek`` in place of the lane slice
tb_record_mux         16 lanes and 3 held sources with random records and    pass
                      random record FIFO room, a core reset in every 500
                      to 1000 cycles. Every record out whole and as
                      formatted by the specification (type, lane and elink
                      fields of lane records), in grant order, each grant
                      the round-robin winner over the valid sources of its
                      cycle and only with ``record_space``, every record
                      out at the end. Group reads against that traffic,
                      with the request kept in the first reset cycle as
                      the register file keeps it. A read held through
                      resets of 1 to 3 cycles from each read phase: no
                      output in the reset, the read restarted in the
                      first cycle after it ahead of a waiting record,
                      done 3 cycles later with the group completed in the
                      reset, the record granted next. No output rises in
                      any reset cycle
tb_command_receiver   300 commands at one per microsecond through the        pass
                      command receiver and register file, record FIFO
                      room withheld for 5 us in every 50 commands, an
                      output-domain reset that moves the toggle. Crossing
                      rule asserted at every capture, no acknowledge before
                      its capture, no command dropped, replies in order.
                      Then 12 commands without record room (6 dropped), a
                      core reset with one command held and one waiting
                      (the waiting one taken in the first cycle after), an
                      output reset with one waiting (discarded)
tb_encode_table       ``encode_8b10b_table`` against ``encode_8b10b`` for    pass
                      every data byte, control flag and running disparity
====================  =====================================================  ==========

Planted faults, each caught by the named bench:

===========================  ==============================================  ===================
Fault                        Change                                          Caught by
===========================  ==============================================  ===================
space_from_written_words     ``block_space`` from the write pointer          tb_fifo unit 128
count_before_tail            discard count taken without the drain wait      tb_fifo unit 128
single_reply                 reply queue of one entry                        tb_command_receiver
present_ignored              toggle change taken without ``cmd_present``     tb_command_receiver
overwrite_waiting            held bus reloaded before the acknowledge        tb_return_receiver
                                                                             +overrun
acknowledge_early            acknowledge taken from the synchronised toggle  tb_command_receiver
last_dropped_tag             the last dropped tag kept in place of the       tb_return_receiver
                             first                                           +overrun
sum_without_reader           dropped sum without the carried count           tb_register_file
table_forms_swapped          3B/4B forms of the table encoder swapped        tb_encode_table
scrub_band_ignored           scrubber writes back inside the guard band      tb_fifo unit 128
scrub_cancel_ignored         writer's write does not cancel a write-back     tb_fifo unit 2
scrub_words_skipped          scrub address steps by two                      tb_fifo unit 128
block_space_written          as space_from_written_words                     ``cex_block_space``
flush_count_early            as count_before_tail                            ``cex_flush_count``
read_restart_unacknowledged  read side drops its request when its reset      ``cex_flush_restart``
                             ends
round_robin_repeats          grant search includes the last granted source   tb_record_mux
overflow_elink_unformed      overflow byte 4 left as the lane sent it        tb_record_mux
lane_held_late               ``lane_hold`` in cycle 3 in place of cycle 2    tb_record_mux
group_sampled_late           peek in READ_TAKE, a cycle late                 tb_record_mux
held_source_in_read          held sources not gated in the read phases       tb_record_mux
read_done_early              read done in READ_TAKE                          tb_record_mux
read_again_before_record     a read again from READ_DONE with a record       tb_record_mux
                             waiting
reads_behind_records         a read waits for grantable records              tb_record_mux
read_moves_round_robin       a read moves the last granted source            tb_record_mux
peek_in_reset                peek not gated by reset                         tb_record_mux
group_read_on_writes         group read requested for opcodes 0 to 3         tb_register_file
group_halves_swapped         low half of a group read from bits 63:32        tb_register_file
reply_offered_unread         ``reply_valid`` not held low by the fresh flag  tb_command_receiver
===========================  ==============================================  ===================

The phase can be READ_LOAD in a reset only in the first cycle of a reset
that meets a read, and only with the request still high, which the register
file's is in that cycle (``decoded`` clears through the next state). The
record mux bench's requester once dropped its request as reset rose, so
``peek_in_reset`` was not caught. It now keeps the request in the first reset
cycle, and the held-read cases keep it through the whole reset. The bench's
stimulus from its initial block moves 1 fs after the clock edge, because
Verilator's timing mode let the always blocks of an edge see a change made
at that edge, a cycle earlier than Icarus and the scheduling rules give.

The crossing assertion was seen to fail with ``+violate``, which changes the
held fields two output cycles after the toggle. The upset comparison was seen
to fail when the same bit is flipped in two copies at once. Earlier planted faults in the
transmitter and return receiver (an idle limit of 256, body data from the
wrong buffer, XOFF ignored, the disparity of slot B not kept, records put
behind blocks, no bit slip, XOFF dropped, a stray K character kept) were run
by hand and are not in ``make planted``. With the half word built from AND-OR
selects, swapping slot B's two selects and leaving out the idle load were also
run by hand, and ``tb_transmitter`` failed on both (3,749 and 52,179 errors).
``tb_encode_table`` failed on 32 of its 1024 inputs with one bit of a 5B/6B
truth table flipped.

The overrun run was also made against the receivers as they were before the
acknowledge, which reloaded the held bus whenever a command ended (the bench
without the two new ports). Seed 1 failed with commands executed that were
not the ones passed on and 280 replies missing, and seeds 2 and 3 stopped on
the crossing assertion.

``single_reply`` no longer finds its line, because the register file's
``cmd_ready`` now also waits for the monitor and flash units, so ``make
planted`` fails on it until the fault follows the new line.

Not tested yet: an upset in one control copy of the return receiver, the
register file, the FIFOs or their scrubbers, resets in the transmitter
bench, and a count saturating at 255. Group reads are exercised by
``tb_register_file`` one at a time and in the top-level ``registers`` case.
A peek that clears a pending flag is not planted, because
``tb_record_mux`` has no lane slice. In ``tb_command_receiver`` and
``tb_return_receiver`` a group read is answered in the cycle it asks, with
zero data.

Out-of-context timing
~~~~~~~~~~~~~~~~~~~~~

Synthesis with ``read_slang --keep-hierarchy``, the ECP5 models read first and
black-boxed, and ``synth_ecp5 -nowidelut``. Placement and routing with
nextpnr (static placer, seed 1) at 133.6 MHz for output units and FIFOs and
96.2 MHz for core units. Figures are after routing. The targets are core
96.2 MHz and output 133.6 MHz.

The earlier column is the last figure before the current RTL.

================  =====  =====  ===  ======  ==============  ==============
Unit              LUTs   FFs    EBR  Clock   Earlier         Now
================  =====  =====  ===  ======  ==============  ==============
output_fifo       292    518    8    core    147.3 MHz       161.9 MHz
                                     output  152.7 MHz       147.3 MHz
record_fifo       210    486    4    core    125.9 MHz       137.8 MHz
                                     output  144.6 MHz       145.6 MHz
register_file     1812   501    0    core    146.4 MHz       148.5 MHz
command_receiver  23     74     0    core    242.0 MHz       not run
record_mux        623    9      0    core    234.6 MHz       254.5 MHz
return_receiver   321    354    0    output  150.1 MHz       154.8 MHz
transmitter       1800   1403   0    output  144.5 MHz       135.6 MHz
================  =====  =====  ===  ======  ==============  ==============

The LUT and FF counts are from synthesis. On seeds 2 to 4 the transmitter
reaches 140.9, 142.9 and 142.0 MHz (earlier 135.0, 143.1 and 145.1 MHz). The
record FIFO core clock reaches 147.1, 138.0 and 126.3 MHz on seeds 2 to 4, so
it still misses the output target on seed 4, which does not apply to a core
clock. The output clock of the output FIFO is lower on every seed (141.5 to
147.3 MHz against 148.8 to 152.7 MHz earlier). Its critical path is now the
read control (vote, accept, pointer and gray code, 6.8 ns on seed 1), where
it was the row select after the EBR outputs. Selecting between gray codes
computed ahead of accept brought the output FIFO back to 149.0 to 153.9 MHz
but lowered both clocks of the record FIFO below 133.6 MHz, so it was not
kept.

With the scrubbers, ``make ooc OOC_UNITS=output_fifo OOC_SEEDS="1 2"`` (the
flow's mapping, both clocks at 96.2 MHz) gives the figures below.

==============  ================  =================  ====================
Figure          eb885d3           with the scrubber  turning scrubber,
                                                     gray ready
==============  ================  =================  ====================
LUT4            211               687                573
CCU2C           40                67                 60
TRELLIS_FF      520               745                778
COMB            329               883                747
core, seed 1    124.4 MHz         113.2 MHz          112.9 MHz
output, seed 1  120.3 MHz         124.2 MHz          140.9 MHz
core, seed 2    124.7 MHz         110.6 MHz          113.5 MHz
output, seed 2  135.6 MHz         132.4 MHz          143.5 MHz
==============  ================  =================  ====================

The last column is 06ee7f9 with the scrubber that turns its word register,
the read side that compares gray unit fields, and the write side of the
granted FIFO holding its unused position at zero. The unit has one target in
``flow/ooc_units.txt`` (96.2 MHz), and ``flow/ooc.sh`` passes it to nextpnr
as ``--freq`` for both clocks, so the output clock is placed and routed
against 96.2 MHz and only its reached frequency is compared with 133.6 MHz.

The record FIFO is not in ``flow/ooc_units.txt``. The same commands at
96.2 MHz give:

==============  ================  ====================
Figure          06ee7f9           turning scrubber,
                                  gray ready
==============  ================  ====================
LUT4            676               582
CCU2C           51                51
TRELLIS_FF      708               756
COMB            824               730
core, seed 1    112.0 MHz         109.6 MHz
output, seed 1  87.1 MHz          131.5 MHz
==============  ================  ====================

The record FIFO's output clock was below 96.2 MHz before, on a path from
the voted read state through the ten-bit presence test and accept into the
unit increment. It is now limited by the same presence test and accept into
the select of the pointer's gray code (7.6 ns) and misses 133.6 MHz on
seed 1.

Synthesised alone, the turning scrubber takes 242 LUT4 and 27 CCU2C against
387 LUT4 and 27 CCU2C for the one with the check-bit encoder and the 72-way
flip decode. Of the 242, 72 are the load and turn select of the word
register, 55 the voter and about 50 the guard band (voter, subtraction and
compare). The read-side changes add 47 LUT4 to the output FIFO and 57 to
the record FIFO, most of it the voters and select of ``after_gray`` and the
gray code worked out beside accept.

What changed, per unit:

* Every control group. The copies are ``tmr_register`` instances loaded from
  one next state computed from their vote, in place of a ``_ctrl`` module with
  a voter and next-state logic per copy. The LUTs saved are the two extra
  copies of the next-state logic and voters.
* FIFOs. The pointer and reservation increments no longer take the accept
  decision as their carry input. On the record FIFO that chain followed the
  space compare and limited the core clock.
* Transmitter. The 5B/6B group of the staged encoder comes from truth
  tables, the link word is built from AND-OR selects decoded a cycle ahead,
  and an idle word is loaded through the register's set and reset. The
  encoder had been staged before, as described above.

The transmitter is 1800 LUTs against the 1,800 of the plan (2,407 before).
Its sixteen staged encoders take 61 LUTs each out of context, against 96
with the 5B/6B case statement and 86 for ``encode_8b10b``, which gives
about 420 of the LUTs saved. Building the link word from AND-OR selects,
with the idle word loaded through the register's set and reset, gives the
other 183. With the selects decoded from the phase in the assembling cycle
it saved about 230, but missed the target on seed 1 or 2 (down to
130.0 MHz) with the earlier encoders, so the selects are decoded a cycle
ahead into the control state. The SECDED correction takes about 180 LUTs.

The same cleared-register trick was measured on the record mux (19 sources,
1,089 against 2,291 LUTs for 2,520 flip-flops against 85) and on the
register file's read data (1,038 against 1,812 LUTs for 1,589 more
flip-flops). With both, the full netlist used 73.8 % of the device's
flip-flops and the placer's legaliser did not finish in 40 minutes, so
neither is kept.

The register file's read data is an AND-OR of every readable source under
select lines decoded a cycle ahead, with the command taken in its second
cycle. Out of context (``make ooc OOC_UNITS=register_file OOC_SEEDS=1``, on
06ee7f9 before and after the registered selects) it packs as follows.

==============  ==============  ==============
Figure          06ee7f9         registered
                                selects
==============  ==============  ==============
LUT4            2,154           1,980
CCU2C           23              23
DPR16X4         24              24
packed cells    2,344           2,170
TRELLIS_COMB    2,358           2,184
TRELLIS_FF      597             672
core, seed 1    107.0 MHz       111.8 MHz
==============  ==============  ==============

About 1,490 of the LUT4 are the read data. It takes 2,032 source bits (1,024
of slow-control groups, 384 of lane status, 352 of counters, the lane
configuration, the own registers, the written data and the two peripheral
words). With one select per source a LUT4 takes at most two of them, so the
first level alone needs 1,016 LUT4, and the OR trees behind it about a third
more. The rest is the vote (200 LUT4), the next state of the configuration
and the sums, the flush-time floor and the queue. The selection of the 1,408
lane bits costs about 940 LUT4 wherever it is placed, so moving it into the
lanes would not make the design smaller. Wide-LUT mapping (PFUMX) would
remove most of the OR trees, but the flow maps with ``-nowidelut``.

Group reads over the record path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The slow-control groups no longer pass through that selection. They reach
the register file over the lane OR and the word register of the record mux,
which records already use (Group reads). ``make ooc OOC_UNITS="register_file
record_mux" OOC_SEEDS=1`` on 2c67787 and on 2c67787 with group reads:

==============  ============  ===============  ============  ===============
Figure          register      register file,   record mux    record mux,
                file          group reads                    group reads
==============  ============  ===============  ============  ===============
LUT4            1,980         1,325            1,463         1,500
CCU2C           23            23               14            14
DPR16X4         24            24               0             0
packed cells    2,170         1,515            1,491         1,528
TRELLIS_COMB    2,184         1,529            1,521         1,558
TRELLIS_FF      672           657              88            88
core, seed 1    111.8 MHz     108.9 MHz        98.7 MHz      103.2 MHz
==============  ============  ===============  ============  ===============

The register file loses 655 LUT4, the group selection and its sixteen
selects, and the mux gains 37 for the read phases, the peeks and the gating
of the held sources. Each lane adds the peek to its group register's clock
enable and synchronous reset. In the whole design (``make synth``) LUT4 goes
from 53,770 to 53,135 and TRELLIS_FF from 48,435 to 48,420. The change adds
no state bit to a triplicated group and removes the 1,024 group nets from
the lanes to the register file.

Lane status reads stay in the register file. Their selection takes about
256 LUT4 (192 of AND-OR and 64 of OR tree for 384 bits), and no lane register
or OR path carries the status. A second source into the group register
would cost 24 LUT4 per lane (384 in all), and the unused bytes 0 to 2 of the
lane record would take 24 flip-flops per lane (384) and about 144 LUT4 for
their OR at the mux. Either costs more than it saves, with only about 3,600
flip-flops of room in the device.


Shared encoders
^^^^^^^^^^^^^^^

The transmitter used to code every pair with an encoder of its own, behind a
128-bit link word register, with a registered first stage per encoder and a
10-bit hold register for slot A's character. Eight encoders now code one
half word per cycle, which the five-cycle period allows because a link word
takes two of its cycles per slot and the eight encoders are busy in four of
the five. The characters go straight into the pair's ``code_a`` or
``code_b``, and the gearbox selects its four bits from them by phase. The
bits on the pins are unchanged in every cycle.

``make ooc OOC_UNITS="transmitter return_receiver"`` with the flow's mapping,
on 06ee7f9 and on 06ee7f9 with the shared encoders. Cells are LUT4 + 2 x
CCU2C.

================  ================  =================  ==================
Unit              Figure            06ee7f9            shared encoders
================  ================  =================  ==================
transmitter       cells             1,773              1,217
                  TRELLIS_FF        1,409              976
                  TRELLIS_COMB      1,793              1,237
                  seed 1            133.2 MHz, fails   151.5 MHz
                  seeds 2 to 4      not run            148.4, 145.0,
                                                       143.4 MHz
return_receiver   cells             424                426
                  TRELLIS_FF        438                441
                  seed 1            133.2 MHz, fails   151.1 MHz
                  seeds 2 to 4      not run            148.8, 143.4,
                                                       144.6 MHz
================  ================  =================  ==================

Where the transmitter's savings come from:

* Encoders. Eight combinational encoders of 49 LUTs each replace sixteen
  staged ones, and their 272 first-stage flip-flops go.
* Link word. The 64-bit half word register replaces the 128-bit word
  register. Its AND-OR selects from four buffer halves in place of two.
* Gearbox. The 160 flip-flops of ``code_first`` go, and a gearbox bit is a
  five-way AND-OR of held character bits, where it was a shift register with
  a load.
* Correction. The four partial sums add 24 flip-flops (19 after
  synthesis). An earlier version of this change with one sum per 36-bit
  half reached 121 to 129 MHz on seeds 1 to 4, because the FIFO select and
  most of the parity tree then share one cycle.

The encoder is kept as its own hierarchy level. Flattened, Yosys turns its
5B/6B truth tables into ROMs and moves the half word register behind them,
and seed 1 fell to 130.5 MHz.

The return receiver failed its target on the path from the parser through
the CRC compare into the toggle and the dropped-command count. The end of a
command is now registered first, which moves the command bus one output
cycle later and costs one state bit in each copy.
