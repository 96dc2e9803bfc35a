Link aggregator specification
=============================

The aggregator takes sixteen 480.96 Mb/s LVDS lanes from front-end boards,
corrects and descrambles each 120-bit lane frame, decodes the 8b/10b elinks it
carries, packs their chunks into 1 KB blocks in SECDED-protected block RAM and
merges the blocks onto a 16-pair source-synchronous output link at 400.8 Mb/s
per pair. Register commands and the downstream pause arrive on a 100.2 Mb/s
return pair and are answered in the output stream. The device is an
LFE5U-85F, speed grade 7, in the CABGA554 package.

We fix every format here once. The reference model (model/) and the RTL both
follow this document bit for bit, and the testbench compares them.

Conventions
-----------

* A vector ``x[N-1:0]`` is sent most significant bit first unless a table says
  otherwise. "First" always means first on the wire.
* Multi-byte fields inside blocks and records are little-endian: byte 0 holds
  bits 7:0.
* A 64-bit word holds bytes 0 to 7, byte ``k`` in bits ``8k+7:8k``.
* 8b/10b follows the usual IBM code (Widmer and Franaszek). A 10-bit code group
  ``abcdei fghj`` is sent ``a`` first. Running disparity starts negative after
  every reset.
* GF(16) elements are 4-bit polynomial-basis values, bit 3 the coefficient of
  x^3.

Lane frame
----------

A lane sends one 120-bit frame every ten bunch crossings (4.008 MHz, 249.5 ns).

====================  ==========  ===============================================
Field                 Bits        Content
====================  ==========  ===============================================
header                f[119:116]  ``4'b0101``; any other value is a bad header
data                  f[115:32]   84 scrambled data bits, d[83:0] = f[115:32]
parity                f[31:0]     RS parity, 8 symbols
====================  ==========  ===============================================

The 116 bits after the header are 29 GF(16) symbols ``s[0]`` (first) to
``s[28]``. Even symbols belong to codeword 0, RS(15,11); odd symbols to
codeword 1, the shortened RS(14,10). Each codeword is sent highest degree
first, so the data symbols of both words come first and the parity symbols
last:

=========  =======================================  ==========================
Symbol     Codeword position                        Meaning
=========  =======================================  ==========================
s[2i]      codeword 0, position 14 - i (i = 0..14)  data for i <= 10, parity after
s[2i+1]    codeword 1, position 13 - i (i = 0..13)  data for i <= 9, parity after
=========  =======================================  ==========================

Symbols s[0] to s[20] are the 84 data bits d[83:0] (s[0] = d[83:80]); s[21] to
s[28] are the parity.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

* Field polynomial p(x) = x^4 + x + 1, primitive element alpha = 2.
* Generator g(x) = (x + alpha)(x + alpha^2)(x + alpha^3)(x + alpha^4).
* Systematic encoding: c(x) = m(x) x^4 + (m(x) x^4 mod g(x)). Position 0 is the
  lowest-degree coefficient. The shortened word is the RS(15,11) word with
  position 14 held at zero and not sent.
* Syndromes S_j = c(alpha^j), j = 1..4. An error at position i has locator
  X = alpha^i.

Decoding and failure rule
~~~~~~~~~~~~~~~~~~~~~~~~~

Each codeword is decoded alone with one rule, which the RTL and the model
share:

1. If S1 = S2 = S3 = S4 = 0 the word is taken as received, with no correction.
2. Let D = S2^2 + S1 S3. If D != 0 the candidate locator is
   L(x) = 1 + L1 x + L2 x^2 with L1 = (S2 S3 + S1 S4) / D and
   L2 = (S2 S4 + S3^2) / D. Else if S1 != 0 the candidate is L(x) = 1 + L1 x
   with L1 = S2 / S1. Else the word is uncorrectable.
3. The candidate's degree v is the highest nonzero coefficient (1 or 2). The
   candidate must satisfy every Newton identity
   S_j + L1 S_(j-1) + L2 S_(j-2) = 0 for j = v+1..4 (L2 = 0 when v = 1).
4. A Chien search over positions i = 0..n-1 (n = 15 for codeword 0, 14 for
   codeword 1) finds the roots X_i^-1. The number of distinct roots found must
   equal v.
5. Error values come from Forney with first root alpha^1:
   e_i = Omega(X_i^-1) / L'(X_i^-1), Omega(x) = S(x) L(x) mod x^4,
   S(x) = S1 + S2 x + S3 x^2 + S4 x^3. Every e_i must be nonzero.
6. If steps 3 to 5 hold, each e_i is added to position i and the word counts v
   corrected symbols. Otherwise the word is flagged uncorrectable and passed on
   exactly as received.

A frame is uncorrectable when either codeword is. Its data still goes on to the
descrambler and the elinks, marked, so that the chunks it touches carry the
RS error flag.

Scrambler
~~~~~~~~~

The 84 data bits are scrambled by the sender before RS encoding with the
self-synchronising polynomial 1 + x^-18 + x^-23 (as in ITU-T V.34). Over the
continuous stream of data bits, d[83] of each frame first and frames back to
back, the sender transmits ``t_k = u_k ^ t_(k-18) ^ t_(k-23)`` and the
receiver recovers ``u_k = t_k ^ t_(k-18) ^ t_(k-23)``. Headers and parity are
not scrambled. The descrambler state is the last 23 received data bits. It is
updated on every frame the aligner passes to the decoder, delivered or not, so
the first delivered frame after a relock descrambles correctly. An
uncorrectable frame damages the first 23 bits of the next frame as well.

Payload
~~~~~~~

After descrambling, u[83:80] are the four slow-control bits and u[79:0] the
elink bits.

==========  ===========  ===========================================  ===========
Lane mode   Elinks       Slot s owns                                  Characters
==========  ===========  ===========================================  ===========
0           4 x 80 Mb/s  u[79-20s -: 20], s = 0..3                    2 per frame
1           2 x 160      u[79-40s -: 40], s = 0..1                    4 per frame
2           1 x 320      u[79:0], s = 0                               8 per frame
3           reserved     treated as mode 0
==========  ===========  ===========================================  ===========

Each slot's bits, first bit first, continue across frames as one serial
stream. Characters are found by comma alignment and need not start on a frame
boundary. The elink identifier is ``4 * lane + slot`` (0 to 63).

Elink framing
-------------

=============  ========  =================================================
Character      Code      Meaning
=============  ========  =================================================
idle, comma    K28.5     between chunks; also sets the elink alignment
SOP            K28.1     start of chunk
EOP            K28.6     end of chunk
data           Dxx.y     one chunk byte
=============  ========  =================================================

* An unaligned elink searches every bit offset for the comma sequence of K28.5
  and aligns on the first one found, taking its running disparity. It loses
  alignment after four consecutive characters with a code violation. A comma
  at another offset while aligned is ignored.
* Inside a chunk, K28.5 is skipped. Any other K character, a code violation or
  a disparity error is not stored and sets the code-error flag of the
  subchunk. Data outside a chunk is dropped.
* A chunk ends on EOP. It ends truncated on a new SOP, on loss of elink
  alignment, on lane lock loss and on a lane mode change.

Slow control
~~~~~~~~~~~~

When a lane's slow-control enable is set, its four bits per delivered frame are
packed into 8-byte groups of 16 frames, the first frame's bits in the high
nibble of byte 0. The first group starts with the first delivered frame after
lock. A group cut by lock loss or by clearing the enable is dropped. Each
complete group is sent as a slow-control record and is also kept in the lane's
slow-control registers. While a lane's slow-control record waits to be sent,
a newer group replaces it. The record's group count starts at zero after a
core reset and rises by one for every complete group, so a gap in the counts
shows the groups lost.

Block format
------------

Every elink slot has a ring of four 1 KB blocks. A block is 128 words of 64
bits, bytes 0 to 1023, SECDED-encoded per word in the buffer.

Header word (word 0):

==========  ===================================================================
Bits        Field
==========  ===================================================================
7:0         elink identifier
8           flushed: closed by the flush timer
9           data lost before this block (ring overflow)
10          lane realigned since the previous block of this elink
11          elink comma alignment regained since the previous block
15:12       zero
31:16       sequence number, per elink, +1 for every closed block, wrapping
42:32       used byte count, 8 to 1024, header included
47:43       zero
63:48       marker ``16'hB10C``
==========  ===================================================================

Flags 9 to 11 are set on the first block of the elink that closes after the
event, the open block if there is one. A block that the flush timer closes at
the start of the first frame after a relock closes before that relock.

Bytes from 8 up to the used byte count hold subchunks, each its data bytes
followed by a 2-byte little-endian trailer. Bytes from the used count to 1023
are zero. A reader walks the trailers back from the used byte count.

=======  ============================================================
Bits     Trailer field
=======  ============================================================
9:0      subchunk data length in bytes (0 to 1014)
11:10    type: 0 whole, 1 first, 2 middle, 3 last
12       code error (8b/10b violation, disparity error, stray K character)
13       RS flag: a character received while the subchunk was open, its
         SOP and EOP included, belongs to an uncorrectable frame (the
         frame that carries the character's last bit)
14       truncated (chunk ended without EOP)
15       zero
=======  ============================================================

Building rules:

* A block is opened by the first byte or trailer written to it. Empty blocks
  are never closed.
* A subchunk is closed with a trailer of type first or middle when the free
  space in its block falls to exactly two bytes after a data byte, and the
  block is closed (used = 1024). The chunk continues in the next block.
* After any trailer, a block with fewer than three free bytes is closed.
* A block's age is zero in the frame in which it is opened and rises by one at
  the start of every later frame time, that is with each delivered frame and
  every 18 core cycles while the lane delivers none, the same for every slot
  of the lane. A frame time that the first frame after a relock cuts before
  the last slot's tick counts as one with the frame time that this frame
  starts. At the start of the frame in which the age reaches the flush
  time, before that frame's characters, the block is closed with flag 8 set.
  A chunk open at that moment is first closed with a first or middle
  trailer, of length zero if none of its bytes are in this block.
* Sequence numbers start at zero after a core reset. The first block of an
  elink after a reset has flags 10 and 11 set.
* The builder writes a block's data words in order and its header word last,
  when it closes the block. The block then passes to the merge.
* If the next ring block is still held by the merge when a block is needed,
  the elink drops characters until a block is free and a SOP arrives. The open
  chunk is lost, an overflow event is sent, and the next block sets flag 9.

A chunk whose data ends exactly where a block fills (1014 bytes in an empty
block) ends with a last subchunk of length zero in the next block. A 1013-byte chunk in an empty
block uses 1023 bytes and leaves byte 1023 as padding.

SECDED words
------------

Buffer and FIFO words are an extended Hamming (72,64) code. Hamming
positions 1 to 71 hold the check bits c0..c6 at positions 1, 2, 4, ..., 64 and
the data bits, in increasing order, at the other 64 positions (data bit 0 at
position 3). Check bit c_i is the XOR of the data at positions with bit i set.
Bit 71 is even parity over the other 71 bits.

========  =========================
Bits      Stored word
========  =========================
63:0      data
70:64     c6..c0 (c0 in bit 64)
71        overall parity
========  =========================

On read the syndrome is the XOR of the positions of all set bits among 1..71.
Syndrome zero and parity good: clean. Parity bad: a single error at the
syndrome's position (zero meaning bit 71), corrected. Parity good and syndrome
nonzero, or a syndrome above 71: uncorrectable.

Output link
-----------

The output link is 16 data pairs and a forwarded clock, each at 400.8 Mb/s,
8b/10b coded. Each pair carries 40.08 M characters per second. In every
character slot the 16 pairs together carry one 16-byte link word, byte p on
pair p. The forwarded clock is the pattern 1010 through an identical
ODDRX2F, so its edges are aligned with the data edges and the receiver
centres its own sampling point.

Link words:

* Idle: K28.5 on every pair. The transmitter sends an idle word when nothing
  is ready, while paused, and at least once every 256 link words (an idle is
  sent before any record that would otherwise end more than 256 words after
  the last idle). Receivers align and deskew the pairs on idle words.
* A record starts with K27.7 on pair 0 and its 15-byte header on pairs 1 to
  15. Header byte 1 is the record type and byte 2 the number of body words
  that follow. Body words are all data characters.

=====  ============  ======  ==================================================
Type   Record        Body    Header bytes 3 to 15
=====  ============  ======  ==================================================
0x01   block         64      zero. Body word k carries block words 2k (bytes
                             0..7) and 2k+1 (bytes 8..15), corrected
0x02   reply         0       3 tag, 4 status, 5 opcode, 6..7 address,
                             8..11 data, 12 commands dropped, 13 tag of the
                             first of them, 14 command errors, 15 zero
                             (Return link)
0x03   event         0       3 code, 4 source, 5..15 per code (below)
0x04   trigger       0       4..7 trigger count, 8..9 bunch counter,
                             10..13 orbit count, rest zero
0x05   slow control  0       3 lane, 4..5 group count, 6..7 zero,
                             8..15 the 8-byte group
=====  ============  ======  ==================================================

Events:

=====  =====================  =======  ========================================
Code   Event                  Source   Bytes 5..15
=====  =====================  =======  ========================================
0x01   lane lock lost         lane     5..8 lane frame count of the last
                                       delivered frame, 9..15 zero
0x02   lane locked            lane     5..8 lane frame count of the first
                                       delivered frame; 9..15 scrambled d[83:28]
                                       of that frame after correction, d[83:76]
                                       in byte 9
0x03   clock lost             0xFF     zero
0x04   clock returned         0xFF     zero
0x05   buffer overflow        elink    5..6 sequence number of the next block
0x06   output FIFO flushed    0xFF     5..6 blocks discarded
=====  =====================  =======  ========================================

The lane frame count is the number of frames the lane's aligner has framed
since its reset, delivered or not.

Records other than blocks wait in a record FIFO of 1024 SECDED words (two words
per record) in four block RAMs, written in the core domain and read by the
transmitter directly. Between records the transmitter serves the record FIFO
before the output FIFO. A block record therefore delays a short record by at
most 65 link words.

Return link
-----------

One pair at 100.2 Mb/s, 8b/10b. The receiver samples it four times per bit
with IDDRX2F on the 200.4 MHz edge clock and picks the sampling phase from the
transitions.

=========================  ===================================================
Characters                 Meaning
=========================  ===================================================
K28.5                      idle
K28.4                      XOFF: pause
K28.6                      XON: resume
K27.7 + 9 data bytes       command: opcode, tag, address (2), data (4), CRC
=========================  ===================================================

* Opcode 0x01 reads and 0x02 writes a 32-bit register. The CRC is CRC-8,
  polynomial x^8 + x^2 + x + 1 (0x07), initial value zero, over the eight
  bytes before it, first byte first, bit 7 first.
* XOFF and XON act wherever they arrive, also between command bytes. Any other
  K character or a code violation inside a command drops the command.
* A command with a bad CRC is dropped and counted. So is a command that ends
  while the one before it still waits to be taken by the core, which happens
  only while the reply queue is full or the core is in reset. Every other
  command gets exactly one reply record, in command order. Status: 0 done,
  1 unmapped address, 2 unknown opcode, 3 write to a read-only register, and
  4 to 6 from the flash registers (Flash access). A write reply carries the
  written data, a read reply the data read.
* A command error is a command that was started by K27.7 and did not end with
  a good CRC: its CRC byte was wrong, or a code violation, a disparity error
  or a K character other than K28.4 and K28.6 (a new K27.7 included) came
  before its CRC byte. A dropped command is one that ended with a good CRC
  while the one before it still waited. Neither gets a reply of its own,
  because a drop means the reply path has no room.
* Instead, the return receiver counts both between two commands that it
  passes on, and the counts travel with the next command passed on. Its reply
  carries them in bytes 12 to 14: the commands dropped since the previous
  command passed on, the tag of the first of them (zero when none), and the
  command errors in the same interval. The counts saturate at 255. A host
  that misses a reply therefore learns from the next reply whether the
  command was dropped (byte 12), arrived damaged (byte 14) or was executed
  with its reply lost, which only a core reset can cause. Any command,
  for example a read of the identifier, collects the counts.
* The register file sums the carried counts into the return-link counters
  (Register map). Counts carried by a command that a reset discards are lost
  from both, and an output-domain reset clears the counts not yet passed on.
* XOFF takes effect at the next record boundary: a record already started is
  completed (at most 65 link words, 1.62 us). The return receiver passes XOFF
  to the transmitter 6 output cycles (about 60 ns) after its last bit on the
  return pin, and the transmitter decides each link word up to 115 ns before
  it leaves the pins. A record can therefore still start up to 175 ns after
  XOFF, and a block record that starts then ends 1.80 us after XOFF, which is
  the longest time for the pause to act. The IDDRX2F and ODDRX2F of the
  device add their own latency, which the simulation models leave out. Idle
  words are sent until XON.
  The pause may last 50 us or more, and nothing is lost for pauses up to 50 us
  at full occupancy.

Trigger channel
---------------

The trigger pair carries the TTC-style interleaved channel at 80.16 Mb/s: one A
bit and one B bit per bunch crossing, captured by IDDRX1F on the 40.08 MHz
trigger clock. The A/B identity is found from the idle levels (B idles high).
A = 1 is a trigger accept. The B channel carries broadcast frames: start bit 0,
format bit 0, 8 command bits (bit 7 first), 5 Hamming check bits, stop bit 1.
Command bit 0 set is the bunch counter reset (BCR). With d[7:0] the command,
the check bits are h0 = d0^d1^d2^d3, h1 = d0^d4^d5^d6, h2 = d1^d2^d4^d5^d7,
h3 = d1^d3^d4^d6^d7 and h4 = d0^d2^d3^d5^d6^d7, sent h0 first. A frame
whose check bits disagree is dropped and counted. Triplicated counters:
trigger count (32 bits), bunch counter (12 bits, wraps from 3563 to 0 and is
set to zero by BCR), orbit count (32 bits, +1 at every wrap or BCR), BCR count.
Every trigger accept sends a trigger record.

Register map
------------

Registers are 32 bits at 16-bit word addresses. All are in the core domain,
triplicated, with a power-on reset only (a reset of the core domain for clock
loss leaves them as they are, see the reset plan).

===============  ======  ==========  ==============================================
Address          Access  Reset       Register
===============  ======  ==========  ==============================================
0x0000           RO      0x464C4131  identifier
0x0001           RO      0x00000001  format version
0x0002           RW      0           scratch
0x0003           RW      4008        [15:0] flush time in frames; values below 802
                                     act as 802 (200.1 us)
0x0004           RW      0           busy level (reserved for the busy output)
0x0005           RO      0           trigger accepts: trigger count of the last
                                     trigger record plus one
0x0006           RO      0           [11:0] bunch counter of the last trigger record
0x0007           RO      0           orbit count of the last trigger record
0x0008           RO      0           [15:0] BCR count at the last trigger record
0x0009           RO      0           [15:0] broadcast frame errors at the last
                                     trigger record
0x000A           RO      0           [15:0] trigger accepts dropped before the last
                                     trigger record
0x000B           RO      0           [15:0] return-link command errors
0x000C           RO      0           [15:0] return-link commands dropped
0x000D..0x000F                       unmapped
0x0010 + n       RW      0           lane n configuration: [1:0] mode, [2] slow-
                                     control enable, [3] lane disable,
                                     [4] realign (write 1, reads 0)
0x0020 + n       RO      0           lane n status: [0] locked, [1] delivering,
                                     [8:2] delay tap, [15:9] bit offset,
                                     [23:16] relock count (saturating)
0x0030 + n       RO      0           lane n last slow-control group, bytes 0..3
0x0040 + n       RO      0           lane n last slow-control group, bytes 4..7
0x0100..0x01FF   RO      0           monitor counters (statistics RAM), see Monitors
0x0200..0x0203   RW      0           flash address, data, command, status
                                     (Flash access)
0x0204..0x020F   --      --          flash range, unmapped
===============  ======  ==========  ==============================================

Unused bits of every register read as zero. A read of an address in no row,
or in a row marked unmapped, answers status 1 with data zero. The monitor and
flash ranges are served by their own units: the register file holds the command
until the unit answers, then queues the reply with the unit's data and
status. Addresses in these ranges that no unit serves answer with status 1
(unmapped). The flash registers are cleared by every core reset.

Trigger counters
~~~~~~~~~~~~~~~~

The trigger counters run in the trigger domain, and a free-running count read
from the core would depend on the phase of the two clocks. We therefore read
them as they stood at the last trigger accept. Every accept that is queued
takes with it, besides the trigger count, bunch counter and orbit count of its
record, the BCR count, frame errors and dropped count of the trigger side. For
an accept in crossing n these count the frames whose stop bit is in crossing
n - 2 or earlier and the accepts dropped before crossing n. The core side
keeps the last entry that it has moved into its trigger record register, and
registers 0x0005 to 0x000A read that entry in the cycle the command is taken.

* The entry is the trigger record being offered to the record mux or, when
  none is offered, the last one offered.
* A read whose command ends on the return pin at least 2 us after the last
  trigger accept, outside a pause and with no accept between the command's
  end and its reply, returns the fields of the last trigger record sent
  before its reply.
* 0x0005 is the record's trigger count plus one, that is the accepts since
  the trigger reset up to and including the one recorded, dropped ones
  included. It reads zero until the first record after power-on.
* Accepts dropped after the last record, and frames after its crossing, show
  only with the next record.
* Trigger and core resets leave the registers as they are, so after a trigger
  reset they keep the last record before it until the next record arrives. A
  record that a core reset drops from the record register may still be read.
  Power-on and ``reset_n`` clear them.

Return-link counters
~~~~~~~~~~~~~~~~~~~~

0x000B and 0x000C are the sums, wrapping at 16 bits, of bytes 14 and 12 of
every command that the register file has taken (Return link). A read of them
includes the counts carried by the read command itself, so it covers every
command error and drop before that command ended on the return pin, apart
from counts lost to resets. The counters are cleared by power-on and
``reset_n`` only. Because each carried count saturates at 255, the sums fall
short only when more than 255 such commands come between two commands passed
on.

A write to a lane configuration takes effect at the lane's next frame boundary.
Open chunks of that lane are truncated when the mode changes.

Clocks
------

======================  ============  =====================================  ==========
Clock                   Frequency     Source                                 Domain
======================  ============  =====================================  ==========
bc                      40.08 MHz     LVDS pair on a left GPLL input pin     reference
pll_a VCO               721.44 MHz    EHXPLLL left, 40.08 x 18
eclk_left               240.48 MHz    pll_a CLKOP / 3, ECLKSYNCB             edge
sclk_left               120.24 MHz    CLKDIVF /2 of eclk_left                capture_l
core                    72.144 MHz    pll_a CLKOS / 10                       core
trig                    40.08 MHz     pll_a CLKOS2 / 18                      trigger
pll_b VCO               721.44 MHz    EHXPLLL right, fed from bc
eclk_right              240.48 MHz    pll_b CLKOP / 3, ECLKSYNCB             edge
sclk_right              120.24 MHz    CLKDIVF /2 of eclk_right               capture_r
pll_c VCO               601.2 MHz     EHXPLLL right, 40.08 x 15
eclk_out                200.4 MHz     pll_c CLKOP / 3, ECLKSYNCB, bridged    edge
sclk_out                100.2 MHz     CLKDIVF /2 of eclk_out                 output
osc                     38.75 MHz     OSCG (DIV 8), nominal                  supervisor
======================  ============  =====================================  ==========

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

==========================  ================  ================================  =========
Crossing                    From, to          Synchroniser                      Bound
==========================  ================  ================================  =========
lane elastic FIFO (x16)     capture, core     gray pointers, 2 flops            4 ns
lane re-centre (x16)        core, capture     toggle and steady direction,      n/a
                                              2 flops per control copy
output FIFO                 core, output      gray pointers, 2 flops            5 ns
record FIFO                 core, output      gray pointers, 2 flops            5 ns
register command            output, core      toggle handshake, 2 flops         5 ns
command acknowledge         core, output      toggle, 2 flops                   5 ns
XOFF state                  output, output    none
trigger records, counters   trigger, core     gray pointers, 2 flops            5 ns
domain resets               supervisor, all   2-flop reset synchronisers        n/a
==========================  ================  ================================  =========

The bound is the routed delay allowed from the launching register to the first
synchroniser flop, and between bits of a gray pointer it is also the skew
limit. Every bound is below the faster period of the two domains, so a gray
pointer never changes by more than one count between samples.

FIFO data is written in one domain and read in the other from dual-port
memory (distributed RAM for the lane FIFOs, block RAM for the trigger queue
and the output and record FIFOs). Only the read address reaches the read
data, so the data needs no synchroniser and the gray pointers are the
crossing.

The register command fields, with the counts that travel with a command,
cross without a synchroniser. The return receiver
loads them in the output cycle in which the command toggle moves, and the core
captures them on the synchronised toggle edge. They must not move again until
that capture. The core returns the toggle as the command acknowledge in the
edge that captures the fields, and the return receiver loads new fields only
once the acknowledge, after its own synchroniser, equals the toggle. A command
that ends before that is dropped. The held-data line in
``constraints/crossings.txt`` names exactly these registers, and
``command_receiver`` asserts the rule in simulation at every capture.

Resets
~~~~~~

Every domain has its own synchronous active-high reset from a triplicated
2-flop synchroniser. Each copy samples the release flop of one supervisor copy
directly, and the copies are voted after the first stage. Power-on resets
every domain and every register. The
supervisor holds every domain in reset while the bc clock is absent or a PLL
is unlocked, and releases them in the order capture, core, output, trigger
after the edge-clock start-up sequence.

The three copies leave the synchroniser unvoted. Each unit, or each lane's
group of units, has a local stage (``reset_stage``) on the domain's clock:
three flip-flops, each loaded from its own synchroniser copy, and one voter
that drives the unit's single ``reset`` input. The long routes across the die
therefore run from flop to flop, and the voted net that a unit sees stays
within the unit. Like the synchroniser, the stage starts at zero from
configuration, so every unit starts in reset.

A unit enters and leaves reset 3 or 4 cycles of its own clock after the
supervisor's release flop changes: 2 or 3 in the synchroniser, depending on
when its first stage resolves, and 1 in the stage. Every stage of a domain has
the same depth and votes the same three copies, so all units of a domain
enter and leave reset in the same cycle. The release order across domains
holds, because a domain's units follow its release by at most 4 of its cycles
(55 ns in the core, 100 ns in the trigger domain), well within the 232 ns
between two releases.

=============  ===============  ======  ==================================================
Domain         Clock            Stages  Units, one stage each
=============  ===============  ======  ==================================================
capture_l      ``sclk_left``    8       capture and FIFO write side of lanes 0 to 7
capture_r      ``sclk_right``   8       capture and FIFO write side of lanes 8 to 15
core           ``clk_core``     33      the other units of each lane (16), each elink
                                        datapath (8), engine, merge, output FIFO and
                                        record FIFO write sides, record mux, register
                                        file, command receiver, flash master, trigger
                                        decoder
power-on       ``clk_core``     4       register file, monitors, core events, trigger
                                        decoder
output         ``sclk_out``     4       output FIFO and record FIFO read sides, return
                                        receiver, transmitter
trigger        ``clk_trigger``  1       trigger decoder
=============  ===============  ======  ==================================================

Dual-clock FIFOs flush on both sides together through a four-phase
request and acknowledge handshake, with each signal taken through a 2-flop
synchroniser. Both sides hold their pointers at zero and accept nothing until
the handshake has completed, then restart at a block boundary. The exact
sequence and where the loss is counted are in the block ownership protocol
(Output-domain flush). No port accepts a transfer
while the logic behind it is in reset, and every FIFO shows full to its writer
and empty to its reader until the flush has completed.

A clock loss or ``reset_n`` resets every domain together. The blocks in the
output FIFO are then discarded without an output-FIFO-flushed event, because
the write side enters its own reset before it can count them. The clock-lost
event, after a clock loss, and the sequence numbers restarting at zero show
the loss.

Triplication
------------

All control state is kept in three copies, and a flip in any one copy is
outvoted at once and rewritten at the next edge. Two patterns are used.

Every unit with more than a few bits of state computes its next state once:

* Each copy is a ``tmr_register`` instance (attribute ``keep_hierarchy``, the
  register ``state_reg`` marked ``keep``) named ``copy_a``, ``copy_b`` and
  ``copy_c``, sometimes with a prefix (``read_copy_a``).
* One ``vote3`` in the unit votes the three copies. The next state is computed
  once from the voted state, and all three copies load it.
* Registers that sample inputs for the next state (RS feedback, engine
  commands, the first stage of a synchroniser) are part of the copied state.
  A single register there would reach all three copies through the shared
  logic.
* Where a copy's own value leaves the unit, it is taken from that copy and
  voted at the consumer (the final voter), for example the ring pointers at
  the merge, the port-A address at the block RAM, or a FIFO pointer after its
  synchroniser in the other clock domain.

An upset in the shared next-state logic is a transient that lasts one cycle
at most, and configuration memory is outside the protected state. Register
upsets are the ones the requirements ask to mask, and they are masked.

Per-slot control state of the elink decoder and the block builder (elink
alignment, the control fields of the block context, the steering bits of the
write queue) lives in distributed RAM. Each such memory is held in three
``tmr_memory`` copies written with the same address and data, and is voted
where it is read. Every slot's entries are rewritten at least once a frame
time, which clears an upset in one copy.

The synchronisers (reset, flags), the lane capture phase, the command
receiver and the event toggles hold 2 to 5 bits each. They keep
the older pattern, in which each copy is a module ``<unit>_ctrl`` that votes
the three copies at its input and computes its own next state.

A local reset stage has no feedback. Each copy (``reset_stage_ctrl``) is one
flip-flop that loads its own synchroniser copy in every cycle, so an upset
in it lasts one cycle, during which the stage's voter masks it.

The flow's netlist check finds both kinds of group. For a shared next state it
checks that the three copies load the same net, hold the same number of
flip-flops (for a memory copy, that they share write data, write enable and
both addresses and hold the same number of distributed RAM cells), and that
every copy bit that is read meets the same bit of the
other two copies in one logic cell (its voter) or is read by flip-flops only
(a synchroniser). For the older pattern it checks that each copy's three state
inputs come from the three sibling copies. For a reset stage it checks that
copy x loads the second stage of copy x of one ``reset_sync``, that the copies
hold the same number of flip-flops, and that their outputs meet in one logic
cell. Either way the copies must survive
synthesis, so the check fails on a netlist synthesised without the keep
attributes.

Start values
~~~~~~~~~~~~

Most groups are cleared through their next state by a domain reset, which
the supervisor holds from power-up, so they need no start value. Two groups
are reached by no reset: the supervisor itself, and the return receiver,
whose command toggle must not move at an output reset. Their copies take
their start value from configuration.

* ``tmr_register`` has a parameter ``INIT``, all unknown by default. The copy
  register is initialised to it, so simulation starts there, and synthesis
  gives each flip-flop ``REGSET`` of ``SET`` for a one and ``RESET`` for a
  zero. nextpnr writes that into the configuration, and the device starts
  the flip-flop at it. The design has no GSR primitive, so yosys marks every
  flip-flop ``GSR=DISABLED``. We assume, without a hardware check, that the
  start value is loaded at the end of configuration in that case too.
* ``tmr_register`` also marks its register with the attribute
  ``start_value``, equal to ``INIT``, which survives synthesis.
* The supervisor and return receiver copies set ``INIT`` to zero. The units
  list marks their groups with ``start``. For such a group the netlist check
  fails unless every copy has a ``start_value`` without unknown bits, the
  three copies have the same one, and every flip-flop of a copy has the
  ``REGSET`` of its bit. In every other group that gives a start value,
  the flip-flops must match it as well.

Triplicated state inventory
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits of one copy, from the netlist check on the full synthesis at commit
f60d9b9 (flip-flops of the three copies divided by three), with the
transmitter, register path and trigger record register as widened since,
the elink decoder and block builder as reworked, whose memories are
counted as entries times width, and the lane aligner and record flags as
they are now.
The merge rows and the FIFO scrubbers are counted from their state layouts.
The units of the lane are paid sixteen times.

=========================  =========  ===========  =============================
Group                      Instances  Bits a copy  Netlist group
=========================  =========  ===========  =============================
lane capture               16         16           ``slice.capture``
elastic FIFO write, read   16         15, 12       ``slice.fifo.write``, ``.read``
lane aligner               16         66           ``slice.align``
alignment engine           1          111          ``core.engine``
RS decoder sequencing      16         4            ``slice.rs``
elink decoder, slow ctrl   16         17, 20       ``slice.decoder``, ``.packer``
elink alignment memories   16         16, 16       ``slice.decoder.phase``, ``.alignment``
block builder              16         59           ``slice.builder``
block context, queue       16         256, 112     ``slice.builder.context``, ``.queue``
lane record flags          16         10           ``slice.pending``
merge arbiter              1          82           ``core.merge``
merge lane groups          4          98           ``core.merge.groups[*].group``
flush limit                1          16           ``core.flush``
output FIFO write, read    1          49, 46       ``core.output_fifo.fifo``
record FIFO write, read    1          51, 48       ``core.record_fifo.fifo``
FIFO scrubbers             2          55, 53       ``.fifo.scrubber``
record mux                 1          8            ``core.record_mux``
register file              1          202          ``core.registers``
monitors                   1          24           ``core.monitors``
command receiver, events   1          2, 3         ``*_ctrl``
return receiver            1          71           ``core.return_receiver``
transmitter                1          58           ``core.transmitter``
trigger decoder, reader    1          164, 8       ``trigger_decoder``
trigger record register    1          125          ``trigger_decoder.record``
supervisor                 1          38           ``supervisor``
synchronisers              8          2 to 5       ``reset_sync_ctrl``, ``flag_sync_ctrl``
local reset stages         58         1            ``reset_stage_ctrl``
=========================  =========  ===========  =============================

One copy holds about 10,600 bits, 9,500 of them in the sixteen lanes, 5,760
of those in distributed RAM. A register copy costs one voter LUT per bit that
is read plus the next-state logic, which is paid once and counted in its
unit. A memory copy costs its TRELLIS_DPR16X4 cells, each holding 16 entries
of 4 bits, and one voter LUT per bit of its read port. The per-unit figures against the requirements' estimates are in the
run records under ``runs/``.

Unit boundaries
---------------

Every unit is a module of its own. Signals below are in the core domain unless
the module says otherwise. Resets are synchronous and active high. ``x3`` marks
a triplicated control output given as three ports ``<name>_a``, ``<name>_b``
and ``<name>_c``, which every consumer copy votes at its input.

Lane slice, per lane (``lane_slice``):

=====================  ==================================================================
Module                 Ports
=====================  ==================================================================
``lane_capture``       capture domain: ``iddr_q[3:0]`` from IDDRX2F (``q[0]`` received
                       first) in; 20-bit words out to the FIFO, bit 19 received first;
                       re-centre request ``recentre`` (toggle) and ``recentre_up``
                       from the aligner, ``delay_loadn`` to DELAYF
``lane_fifo``          write side (capture): ``wr_en``, ``wr_word[19:0]``. Read side
                       (core): ``rd_en``, ``rd_word[19:0]`` (same cycle as ``rd_en``),
                       ``rd_level[4:0]``, ``rd_error`` (over- or underflow, sticky),
                       ``restart`` (flush, refill to half, clear ``rd_error``)
``lane_align``         FIFO read side; ``frame_valid`` every 18 cycles while
                       framing (21 in a period that steps the search offset),
                       ``frame[119:0]`` valid with it, tags ``frame_deliver``,
                       ``frame_first`` (first delivered frame after lock),
                       ``frame_count[31:0]``; RS feedback ``rs_valid``,
                       ``rs_header_ok``, ``rs_uncorrectable``, ``rs_corrected[2:0]``
                       and the corrected symbols ``rs_fix``, ``rs_fix_word[5:0]``,
                       ``rs_fix_symbol[4:0]``, ``rs_fix_value[3:0]``; DELAYF
                       ``delay_loadn``, ``delay_move``, ``delay_direction``;
                       re-centre ``recentre``, ``recentre_up``;
                       config ``lane_disable``, ``realign``; ``locked_waiting`` (the
                       slice still holds the last locked record); status ``locked``,
                       ``delivering``, ``tap[6:0]``, ``offset[6:0]``,
                       ``relock_count[7:0]``; pulses ``lock_lost``, ``locked_event``
``rs_decoder``         ``in_valid``, ``in_frame[119:0]``, ``in_tag[TAG-1:0]``;
                       ``out_valid``, ``out_data[83:0]`` (corrected, still scrambled),
                       ``out_tag``, ``out_header_ok``, ``out_uncorrectable``,
                       ``out_corrected[2:0]``, each corrected symbol on ``out_fix``,
                       ``out_fix_word[5:0]``, ``out_fix_symbol[4:0]``,
                       ``out_fix_value[3:0]``. Fixed latency of at most 13 cycles,
                       ``out_data`` held until the next ``in_valid``, one frame per 18
                       cycles
``elink_decoder``      frame in from ``rs_decoder`` (``in_valid``, ``in_data[83:0]``
                       corrected and still scrambled, held until the next frame,
                       ``in_deliver``, ``in_first``, ``in_uncorrectable``), ``mode[1:0]``;
                       descrambles the frame (no separate descrambler);
                       characters out, at most one every two cycles, eight per frame:
                       ``char_valid``, ``char_slot[1:0]``, ``char_byte[7:0]``,
                       ``char_k``, ``char_error``, ``char_rs_bad``; ``slot_restart[3:0]``
                       (truncate open chunks), ``slot_realigned[3:0]``;
                       slow control ``sc_enable`` in, sampled with each delivered frame
                       (a change in the cycle of a frame may act on that frame or the
                       next, the order is free), ``sc_valid``, ``sc_group[63:0]``,
                       ``sc_count[15:0]`` out
``block_builder``      character stream in; port A of the lane buffer out
                       (``a_en``, ``a_we``, ``a_addr[10:0]``, ``a_wdata[71:0]``);
                       ``flush_limit_less_one[15:0]``, ``frame_tick`` (one per frame);
                       ``wr_ptr`` x3 (``[4][2:0]`` per copy) out; ``rd_ptr`` x3 in from
                       the merge; ``overflow_valid``, ``overflow_elink[5:0]``,
                       ``overflow_sequence[15:0]``; ``lane_realigned`` in
``ebr_dual``           ``DEPTH`` 2048 x 72 of DP16KD in 2048 x 9 mode, or 1024 x 72 in
                       1024 x 18 mode. Port A (``a_clk``, ``a_en``, ``a_we``, ``a_addr``,
                       ``a_wdata``, ``a_rdata``), port B (``b_clk``, ``b_en``, ``b_we``,
                       ``b_addr``, ``b_wdata``, ``b_rdata``), read data one cycle after
                       the address (output register off); with ``B_CLEAR`` set,
                       ``b_rdata`` is zero after a cycle without ``b_en``
=====================  ==================================================================

The lane buffer address is ``{slot[1:0], block[1:0], word[6:0]}``. A ring
pointer is 3 bits: the low two bits name the block and the top bit tells full
from empty. The builder owns ``wr_ptr`` and the merge owns ``rd_ptr``; a slot
holds ``wr_ptr - rd_ptr`` closed blocks.

Shared units:

=====================  ==================================================================
Module                 Ports
=====================  ==================================================================
``merge``              per lane ``wr_ptr`` x3 in, ``rd_ptr`` x3 out, lane buffer port B
                       address and enable out (``b_addr[10:0]``, one bus for every lane),
                       ``b_rdata[16][71:0]`` in; output FIFO ``of_grant`` (one pulse per
                       granted block), ``of_wr_en``, ``of_wr_data[71:0]`` out,
                       ``of_block_space`` (a block can be reserved) and ``of_flush`` in
``output_fifo``        2048 x 72, write side core (``grant``, ``wr_en``, ``wr_data``,
                       ``block_space`` from the reservation pointer, ``flushing``),
                       read side output domain (``rd_en``,
                       ``rd_data`` two cycles after ``rd_en``, ``block_ready``),
                       ``flushed_blocks`` event; flush handshake on either reset;
                       scrubber on port A, ``scrub_corrected`` pulse (core)
``record_fifo``        1024 x 72, write side core (``wr_en``, ``wr_data``,
                       ``record_space``), read side output domain, same handshake
                       and scrubber
``record_mux``         core; collects 16-byte records round robin from the lanes
                       (``lane_valid``, ``lane_load``, ``lane_hold``, and
                       ``lane_record`` and ``lane_group`` from registers that are
                       zero unless loaded) and from replies, core
                       events and trigger records (``valid``/``ready`` per source),
                       and writes them as two SECDED words, header bytes 0..7 then
                       8..15; serves group reads (``lane_read``,
                       ``lane_read_index``, ``lane_read_done``, ``lane_read_data``)
                       through ``lane_peek``
``register_file``      core, triplicated; command in (``cmd_valid``, ``cmd_ready``,
                       ``cmd_opcode``, ``cmd_tag``, ``cmd_address``, ``cmd_data``), reply
                       records out through a four-entry queue; configuration and
                       status buses to the lanes; slow-control groups read
                       through the record mux
``command_receiver``   core; takes the return receiver's held command across the
                       toggle handshake, returns ``cmd_acknowledge`` and holds the
                       command until ``cmd_ready``
``align_engine``       core, triplicated once for all lanes; ``lanes_up`` and
                       ``lanes_down`` buses to every ``lane_align``
``core_events``        core; clock-lost, clock-returned and output-FIFO-flushed events
                       as records
``transmitter``        output domain; reads both FIFOs, corrects words, frames records,
                       8b/10b per pair; ``pair_data[16][3:0]`` and ``clock_data[3:0]``
                       to ODDRX2F (``[0]`` sent first); ``xoff`` in
``return_receiver``    output domain; ``iddr_q[3:0]`` in; ``xoff``; command out to the
                       core through a toggle handshake, ``cmd_acknowledge`` in;
                       ``crc_errors``, ``dropped_commands``
``ebr_simple``         ``COLUMNS`` x 18 bits of up to 1024 words, one DP16KD per column
                       in 1024 x 18 mode, for the trigger queue, the reply queue and the
                       level-2 words. Written on port A (``write_clk``, ``write_enable``,
                       ``write_address``, ``write_data``) and read on port B
                       (``read_clk``, ``read_enable``, ``read_address``, ``read_data``),
                       read data one cycle after the address; with ``CLEAR`` set,
                       ``read_data`` is zero after a cycle without ``read_enable``
``fla_core``           the sixteen lane slices, merge, FIFO write sides, record mux,
                       register file
``fla_top``            pins, ECP5 clock and I/O primitives, resets, ``fla_core``,
                       transmitter, return receiver, trigger decoder
=====================  ==================================================================

Shared coding modules, all combinational: ``secded72_encode`` (``data[63:0]`` to
``word[71:0]``), ``secded72_decode`` (``word[71:0]`` to ``data[63:0]``,
``corrected``, ``uncorrectable``), ``encode_8b10b`` (``data[7:0]``, ``k``,
``rd_in`` to ``code[9:0]``, ``rd_out``; ``rd`` 1 means positive) and
``decode_8b10b`` (``code[9:0]``, ``rd_in`` to ``data[7:0]``, ``k``, ``rd_out``,
``code_error``, ``disparity_error``). ``code[9]`` is bit ``a``, sent first, and
``data[0]`` is bit ``A``.

Rates and budgets
-----------------

=============================  ============================================  ==============
Quantity                       Derivation                                    Value
=============================  ============================================  ==============
Lane line rate                 120 bit x 4.008 MHz                           480.96 Mb/s
Core cycles per frame          72.144 / 4.008                                18
Elink traffic                  16 x 80 bit x 4.008 MHz                       5.130 Gb/s
Characters                     8 per frame per lane x 16 x 4.008 MHz         513 M/s
Stored bytes, worst case       513 M/s x 1024 / 1014                         518 MB/s
Merge capacity                 8 B x 72.144 MHz x 128 / 130                  568 MB/s
Output capacity                16 pairs x 40.08 M characters/s               641 MB/s
Block records                  518 x 65 / 64                                 526 MB/s
Slow-control records           16 lanes x 16 B per 16 frames (3.99 us)       64.1 MB/s
Replies, worst case            1.0 M commands/s x 16 B                       16.0 MB/s
Trigger records                100 kHz x 16 B                                1.6 MB/s
Idle words                     1 in 256                                      2.5 MB/s
Output need                    sum of the five rows above                    610 MB/s, 4.8 % headroom
Pause data, 50 us              518 MB/s x 50 us                              25.9 KB
Slow control in a pause        16 lanes x 12.5 groups x 2 words              400 of 1024 record FIFO words
Scrub pass                     2048 words x 176 cycles / 72.144 MHz          5.0 ms of the 10 ms
=============================  ============================================  ==============

Units
-----

.. include:: spec/lane.rst
.. include:: spec/decoder.rst
.. include:: spec/builder.rst
.. include:: spec/protocols.rst
.. include:: spec/merge.rst
.. include:: spec/transmitter.rst
.. include:: spec/trigger.rst
.. include:: spec/flash.rst
.. include:: spec/monitors.rst
.. include:: spec/top.rst
.. include:: spec/closure.rst
.. include:: spec/model.rst
