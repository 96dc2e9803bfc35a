Block ownership protocol
~~~~~~~~~~~~~~~~~~~~~~~~

A block in a lane buffer belongs to exactly one party at a time. The builder
opens it and fills it, the merge reads it once and gives it back, and the
lane scrubber may touch it only under the rules below. Ownership moves through
the two ring pointers of the elink slot, so no other handshake exists between
the builder and the merge. The output FIFO passes whole blocks from the merge
to the transmitter in the same way, through its write and read pointers.

We checked these rules with two Murphi models in ``formal/`` before the
builder and merge RTL was written. ``ownership.m`` exchanges messages between
builder, arbiter, output FIFO, transmitter and return link at block level.
``pipeline.m`` steps one lane buffer cycle by cycle with both ports, the merge
read latency, the scrubber and the voted pointer delays. ``make -C formal
model`` runs both, and ``make -C formal counterexamples`` replays every rule
we rejected.

Block states
^^^^^^^^^^^^

The state of block ``k`` of a slot follows from the pointers alone.

=========  ======================================================  ===========
State      Condition                                               Owner
=========  ======================================================  ===========
free       not between ``rd_ptr`` and ``wr_ptr``, no open block    nobody
filling    ``k = wr_ptr[1:0]`` and the builder has opened it        builder
waiting    between ``rd_ptr`` and ``wr_ptr``, not granted           merge
reading    granted, last read not yet issued                       merge
=========  ======================================================  ===========

Each unit sees the pointer of the other through its own voters, one cycle
after the owner's register changes. We call these copies ``rd_view`` (in the
builder) and ``wr_view`` (in the merge). Both lag, so each side sees the other
side's blocks as busy for longer than they are, never shorter.

Builder rules
^^^^^^^^^^^^^

* The builder opens block ``wr_ptr[1:0]`` only while ``wr_ptr - rd_view < 4``.
  Otherwise the elink drops characters as the building rules describe.
* Every write to a block falls between its opening and its header write. Data
  words may be written in any order and more than once. The header (word 0) is
  the last write.
* ``wr_ptr`` steps at the clock edge that ends the header write cycle. The
  merge sees the step two cycles later and cannot read the header earlier.
* A released block can be written two cycles after the merge issued its last
  read at the earliest. With the last read in cycle t, ``rd_ptr`` changes at
  the end of t, ``rd_view`` shows it in t+2, and the first write may go in
  t+2.

Merge rules
^^^^^^^^^^^

* A slot requests a grant while ``wr_view - rd_ptr`` exceeds the number of its
  blocks already granted and not yet released. The next grant is decided while
  a block streams, so the block in flight must be subtracted from its own
  slot's count. Without this the arbiter grants the same block twice.
* The arbiter grants only when ``of_block_space`` is asserted, and the grant
  itself reserves the 128 words. The write side keeps a reservation pointer
  that advances by 128 at every grant, and ``of_block_space`` compares it,
  not the write pointer, with the synchronised read pointer. A space check on
  written words counts the streaming block as free and overruns the FIFO.
* A block is read word 0 first, then words 1 to 127, one read per cycle
  without gaps. Read data leaves the EBR one cycle after the address and is
  registered once more before the FIFO write.
* ``rd_ptr`` steps at the edge that ends the cycle in which the read of word
  127 is issued. The pipeline model passes with the step one read earlier and
  fails with it two reads earlier. We keep that cycle as margin and do not
  use it.

Lane scrubber rules
^^^^^^^^^^^^^^^^^^^

The scrubber reads one word on port A in a cycle the builder leaves free. The
data returns one cycle later, is corrected and, when it held an error, is kept
with its address for a write-back.

* The write-back uses a port-A cycle the builder leaves free.
* The write-back waits while the word's block is closed in the lane's own
  view, that is between ``rd_view`` and the builder's ``wr_ptr``. While it
  waits the scrubber issues no further read.
* A builder write to the held address in any cycle after the scrub read was
  issued cancels the write-back. The word is corrected again on the next pass.

The proposed rule, to postpone the write-back while the merge reads that block
and then re-read the word, needs the lane to know when a read starts. The
lane only sees port B, and a registered copy of ``b_addr`` is one cycle late,
so a write-back to word 0 lands in the first read cycle and the merge takes
undefined data (case ``cex_writeback_port_b``). Comparing the live ``b_addr``
would put the merge's fan-out net into the port-A write enable. The closed
range needs no port-B signal. It always contains the block being read,
because ``rd_view`` never leads ``rd_ptr`` and ``wr_view`` never leads
``wr_ptr``. A re-read is not needed, since nothing writes a closed block and
the cancel rule covers the builder once the block is free again.

``b_addr`` is one bus for every lane, but only the granted lane has its
``b_en`` set. Every other lane buffer does not read, and its port-B output is
cleared to zero, so only the granted lane needs the rule above.

A write-back waits at most as long as a block stays closed, which is the
grant wait (28.8 us at full load) plus any downstream pause and its drain.
Only words found with an error wait, so one upset costs a pass at most that
delay, and the 5.0 ms pass stays within the 10 ms requirement.

Output FIFO and pause
^^^^^^^^^^^^^^^^^^^^^

* The merge writes a block's 128 words in order. The block counts as present
  for the read side once the synchronised write pointer has passed its last
  word (``block_ready``).
* The transmitter starts a block record only when it is not paused, and a
  started record is always completed. XOFF therefore stops the read side at a
  block boundary. Blocks then wait in the FIFO and in the rings, and grants
  stop when ``of_block_space`` falls. Everything drains after XON.

Output domain reset
^^^^^^^^^^^^^^^^^^^

The flush is a four-phase handshake between ``flush_request`` from the read
side and ``flush_ack`` from the write side, each through two flops.

#. On its reset the read side stops at once (a record in progress is cut),
   clears XOFF and raises ``flush_request``. Its pointer registers keep their
   values through the reset, so the write side never sees them jump back.
#. The write side, on seeing the request, stops granting, abandons a block
   whose last read is not yet issued (``rd_ptr`` does not step, so the block
   stays waiting and is granted again later) and finishes a released block
   into the FIFO. Two core cycles later, so that a read pointer launched with
   the request has arrived, it counts the blocks between its synchronised read
   pointer and its write pointer as discarded and reports them in the
   output-FIFO-flushed event. It then holds its pointers at zero and, one
   cycle later, raises ``flush_ack``.
#. The read side, on seeing the acknowledge, clears its pointers and drops the
   request. It shows empty from its reset until this point.
#. The write side, on seeing the request drop, drops the acknowledge and
   starts granting again. The read side raises a new request only after the
   acknowledge has dropped.

The zero write pointer is launched one cycle before the acknowledge and both
cross with the same synchroniser depth, so the read side never takes a write
pointer from before the flush after it has restarted. Restarting the read
side without waiting for the acknowledge lets exactly such a stale pointer in
(case ``cex_flush_restart``). Counting the loss on the read side misses
blocks whose write pointer had not yet crossed (case ``cex_flush_count``).

Model results
^^^^^^^^^^^^^

====================  ======================================  ==========  ===========  ======  ========
Run                   Size                                    States      Rules fired  Time    Result
====================  ======================================  ==========  ===========  ======  ========
ownership_arbiter     lanes with 2 and 1 elinks, ring 2,      4,456,224   30,975,336   164 s   no error
                      FIFO 2 blocks, pause, no reset
ownership_flush       2 lanes with 1 elink, ring 2, FIFO 2    145,926     822,300      7 s     no error
                      blocks, pause, output domain reset
pipeline              1 lane, 2 slots, ring 2, 4 words per    133,900     1,337,148    24 s    no error
                      block, scrubber with upsets
====================  ======================================  ==========  ===========  ======  ========

Each run checks block ownership, that the merge takes exactly the content the
builder closed (a sequence tag per word), that every elink's blocks reach the
link in sequence order with no block lost except those counted by a flush, and
that from every reachable state the system can drain to empty. The pipeline
model also checks that no read of port B returns undefined data and that no
write-back overwrites a newer word. Figures are from 6 threads, and the
records are in ``runs/formal/``.

The rules we rejected, each replayed by ``make -C formal counterexamples``
and described as a testbench case in ``tests/cases/protocol/``:

=========================  ==============================================  ==========================================
Case                       Rejected rule                                   Failure
=========================  ==============================================  ==========================================
``cex_next_grant``         next grant counts the streaming block           the same elink is granted twice, the second
                                                                           read takes a block the builder owns
``cex_block_space``        ``of_block_space`` from written words           the third block is written over a block the
                                                                           transmitter has not sent
``cex_flush_restart``      read side restarts without the acknowledge      a stale write pointer makes the read side
                                                                           take a block that was flushed
``cex_flush_count``        flush loss counted on the read side             a committed block is discarded uncounted
``cex_writeback_unheld``   write-back with no hold                         merge takes undefined data in word 0
``cex_writeback_port_b``   hold while the registered port B address        merge takes undefined data in word 0
                           shows the block
``cex_release_early``      ``rd_ptr`` steps two reads before the last      write-back collides with the last read
``cex_no_cancel``          write-back without the cancel rule              a stale word overwrites the builder's word
=========================  ==============================================  ==========================================

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

* Sizes are cut to a ring of two blocks, four words per block, a FIFO of two
  blocks, three elinks for the arbiter and two for the flush. The three
  elinks with resets together passed once (8,087,472 states) but took 294 s
  of the 300 s limit, so ``make model`` runs the two smaller configurations.
* The message model lets a message take any time and checks only that the
  system can always drain, not that the round robin is fair. Lane fairness is
  left to the testbench.
* Pointer and flush messages in one direction are assumed to arrive in order.
  The RTL must keep this with the launch order given above.
* The pipeline model writes each data word once and in order, and every word
  of the block in every fill. Rewrites before the header and unwritten padding
  are covered by the same rules but were not run.
* Not modelled: a reset of the core domain, the record FIFO, the output FIFO
  scrubber with its guard band, upsets in the voted pointer copies, the
  content of header flags 8 to 11 and the overflow event.
