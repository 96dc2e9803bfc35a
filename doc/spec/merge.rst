Merge
~~~~~

The merge moves whole blocks from the sixteen lane buffers into the output
FIFO. A triplicated arbiter picks the next block while the current one
streams, and a read sequencer issues one port-B read per cycle, word 0 first.
The read data passes a group stage and a final stage to the FIFO write port.
Codewords are not decoded on the way, so SECDED covers the whole path.

The lanes are handled in four groups of four (``merge_group``, instances
``groups[0].group`` to ``groups[3].group``, lanes 4g to 4g + 3). A group keeps
the ring read pointers of its 16 slots, votes their ``wr_ptr`` copies, works
out its own next block and answers with it from a register. The arbiter in
``merge`` only picks among the four registered answers. Every signal between
the arbiter and a group therefore starts at a register, so a group can be
placed beside its lanes and the arbiter near the output FIFO. In the routed
design of b0b283a the worst core path was the old single-level decision, which
ran from the arbiter state at the die centre out to lanes 0 to 3 and back
(25.95 ns, 24.0 ns of it routing).

Both the arbiter and each group compute their whole next state once from
their voted state, and their three copies are plain registers loaded from it.

Arbiter
^^^^^^^

The arbiter follows the merge rules of the block ownership protocol. A grant
passes through the stages below, each registered in all three copies of its
unit.

=====  ==========================  ============================================
Cycle  Register                    Content
=====  ==========================  ============================================
c      ``wr_ptr`` input            a step of a builder's ``wr_ptr`` is seen
c + 1  ``waiting_q`` (group)       per slot, ``wr_ptr`` differs from ``rd_ptr``
                                   and the slot is not the one under read
c + 2  ``lane_*_q`` (group)        per lane, any slot waiting, the first
                                   waiting slot from ``slot_round`` on, and its
                                   ring block from ``rd_ptr``
c + 3  ``answer`` (group)          the group's lane, with its slot and block
c + 4  ``answer_q`` (arbiter)      the four answers, registered
c + 4  grant                       combinational pick, ``of_grant`` pulse
c + 5  ``next_*`` (arbiter)        pending grant, ready to start
=====  ==========================  ============================================

* A group answers with the lowest waiting lane after the lane of the last
  start (``lane_mask``), else its lowest waiting lane. The answer carries
  ``valid``, ``upper`` (the lane lies after the last start), the lane in the
  group, the slot and the ring block.
* The arbiter takes the lowest group whose answer has ``upper`` set, else the
  lowest valid group. This gives the same lane as one search over all sixteen
  lanes, the first waiting lane after the last start, wrapping to lane 0.
  ``make pick`` checks the two levels against that search.
* A grant to the picked answer is made while no grant is pending,
  ``of_block_space`` is asserted, ``of_flush`` is not, ``quiet`` is zero and
  no last read is issued in the same cycle. It pulses ``of_grant``, which
  reserves 128 words in the output FIFO, and loads ``next_lane``,
  ``next_slot`` and ``next_block`` from the answer.
* The read starts in the cycle after the last read of the current block, or
  at once when nothing is read. ``lane_mask`` and ``slot_round`` advance at
  the start.

A group takes the read exclusion from the voted arbiter state of the same
cycle as its voted ``rd_ptr``. A release therefore shows in both at once, and
no stage holds a request for a block that was just released while the
exclusion has already gone. ``lane_mask`` and ``slot_round`` are registered in
the group as well, so the lane and slot stages see them one cycle after the
arbiter changes them.

``rd_ptr`` steps at the edge that ends the cycle in which word 127 is read.
The group decodes the release from the voted ``read_final``, ``read_lane``
and ``read_slot`` of that cycle.

Every start, last read and flush cycle loads ``quiet`` with 4, and it counts
down to zero. A start at cycle t0 shows in the arbiter state at t0 + 1 and
reaches ``answer_q`` at t0 + 5, the first cycle in which a grant is allowed.
With ``quiet`` at 3 the unit testbench reads a block that the builder has not
closed, because the answer still names the slot just started.

``slot_round`` steps whenever a started lane is not above the lane started
before it, that is once per round over the lanes. A lane that requests in
every round is granted once per round, so its requesting slots meet every
start value within four of its grants. Lanes come first and slots second, as
finding 2 of the design review requires.

Request rule
^^^^^^^^^^^^

The protocol lets a slot request while ``wr_view - rd_ptr`` exceeds the number
of its blocks granted and not yet released. Grants are made only while no
grant is pending, so at a grant this number is 1 for the slot under read and 0
for every other slot. We exclude the slot under read instead of comparing
its count with 1. This needs one pointer compare per slot rather than a
subtraction, and it grants a subset of what the protocol allows. A grant never
takes a block in flight, and no block is granted twice.

The cost is that a slot is not granted twice in a row. When it is the only
slot with waiting blocks, each of its blocks follows the previous one after 6
idle cycles (8 before the groups). A single elink carries at most 40 MB/s,
well below the merge capacity, so no ring fills because of this.

Timing of a grant
^^^^^^^^^^^^^^^^^

In a stream the next grant is made five cycles after a start at the earliest
and is ready six cycles after it, so blocks follow each other with no idle
cycle. From an idle merge the first read of a block comes seven cycles after
its header write (nine before the groups), and the last two of these cycles
are counted in ``idle_cycles``.

Flush and reset
^^^^^^^^^^^^^^^

While ``of_flush`` is asserted the pending grant is dropped and a block whose
last read is not yet issued is abandoned after the read of the first flush
cycle. Its ``rd_ptr`` does not step, so it is granted again after the flush.
Words already in the read path still reach the FIFO write port, where the
flush discards them.

``b_en``, ``of_grant`` and ``of_wr_en`` are forced low during reset, including
the first reset cycle before the state clears. Reset clears every field except
``lane_mask``, which is set so that the first grant goes to the lowest
requesting lane.

Read path
^^^^^^^^^

============  =========================================================
Stage         Content
============  =========================================================
cycle t       ``b_addr`` and ``b_en`` from the voted read state
t + 1         lane buffer output, ``b_rdata``, zero on every lane but
              the one read at t
t + 2         group word registers, the OR of the group's four lanes
t + 3         ``of_wr_data`` register, the OR of the four group words,
              ``of_wr_en``
============  =========================================================

The lane buffers are built with ``B_CLEAR`` set, so the port-B reset of
each DP16KD is driven by the inverted ``b_en`` and clears the output in the
same edge in which a read would have loaded it. The reset is not gated by
the clock enable. Every lane that was not read in cycle t therefore shows
zero at t + 1, and the read path is two levels of 4-input OR with no select.
The lane select is ``b_en`` itself, which comes from the voted arbiter state,
so a flip in one copy cannot put a wrong word into the FIFO. The two data
stages have no reset or enable and hold data only. A flip there corrupts one
bit of one word, which SECDED corrects downstream.

The group stage used to select its lane from ``data_valid`` and
``data_lane`` in the group state, at three LUT4 per bit against one for the
OR. Clearing the outputs in the lane buffers saves 576 LUT4, 36 flip-flops
and 12 voter LUT4 over the four groups.

Ports
^^^^^

==================  ===  =====  =================================================
Port                Dir  Width  Use
==================  ===  =====  =================================================
``wr_ptr_a/b/c``    in   192    lane n slot s at ``[(4n+s)*3 +: 3]``
``rd_ptr_a/b/c``    out  192    same layout, one per arbiter copy
``b_en``            out  16     one-hot lane read enable
``b_addr``          out  11     ``{slot, block, word}``, one bus for every lane
``b_rdata``         in   1152   lane n at ``[72n +: 72]``, zero after a cycle
                                without its ``b_en``
``of_block_space``  in   1      a block can be reserved
``of_flush``        in   1      output FIFO write side flushing
``of_grant``        out  1      one block reserved, one pulse per grant
``of_wr_en``        out  1      FIFO write
``of_wr_data``      out  72     SECDED word, undecoded
``idle_cycles``     out  32     cycles without a read while a grant is pending,
                                or while a lane requests and space is shown
``blocks_merged``   out  32     last reads issued
``reading_*``       out  9      valid, lane, slot and block under read
==================  ===  =====  =================================================

``of_flush`` and ``of_grant`` are not in the unit table of the
specification. The protocol needs them, because the reservation pointer of
the FIFO write side must advance at every grant and the merge must abandon a
block on the flush request.

Triplicated state
^^^^^^^^^^^^^^^^^

The arbiter and each group hold their state in three ``tmr_register``
copies, ``copy_a``, ``copy_b`` and ``copy_c``, all loaded from one next state.
Each unit computes that next state from the vote of its own three copies, and
the same vote drives its outputs: ``b_en``, ``b_addr`` and ``of_wr_en`` in the
arbiter, and the answer in a group. Only the ``rd_ptr_a/b/c``
outputs are taken from each group copy's own register. A flip in one copy is
outvoted before it reaches the shared logic and is rewritten on the next edge.

The shared logic is a single copy. A transient or a configuration upset in it
is not masked. The requirements ask for flips in control registers, and those
are masked.

Arbiter, held fields:

==================  ====  ================================================
Field               Bits  Use
==================  ====  ================================================
``lane_mask``       16    lanes above the lane of the last start
``slot_round``      2     slot search start
``next_valid``      1     grant pending
``next_lane``       4
``next_slot``       2
``next_block``      2
``read_valid``      1     block under read
``read_lane``       4
``read_slot``       2
``read_block``      2
``read_word``       7
``read_final``      1     word 127 is read in this cycle
``quiet``           3     cycles left without a grant
==================  ====  ================================================

Arbiter, pipeline fields, reloaded every cycle:

=====================  ====  ===========================================
Field                  Bits  Use
=====================  ====  ===========================================
``answer_q``           32    the four group answers, group 3 first
``tree_valid``         3     read path stages, the last one is ``of_wr_en``
=====================  ====  ===========================================

Group, per copy:

=====================  ====  ===========================================
Field                  Bits  Use
=====================  ====  ===========================================
``rd_ptr``             48    ring read pointers, held
``waiting_q``          16    slot holds a closed block, not under read
``lane_waiting_q``     4     lane has a waiting slot
``lane_slot_q``        8     first waiting slot from ``slot_round`` on
``lane_block_q``       8     ring block of that slot
``lane_mask_q``        4     the group's part of ``lane_mask``
``slot_round_q``       2
``answer``             8     valid, upper, lane, slot, block
=====================  ====  ===========================================

An arbiter copy has 82 bits and a group copy 98, so one copy of the merge
holds 474 bits (337 before the groups). Each ``state_reg`` holds the fields in
table order with the first field most significant, so ``tree_valid`` is bits
2:0 of the arbiter and ``answer`` bits 7:0 of a group. The two counters are
monitoring data and are not triplicated.

Results
^^^^^^^

``make ooc OOC_UNITS=merge OOC_SEEDS="1 2"``, which is the flow's mapping
(``flow/map_area.ys``) and nextpnr ``--placer static`` out of context at
96.2 MHz. Counts are from synthesis and COMB from nextpnr's packing.

============  =====================  =====================  =====================
Figure        eb885d3                with the lane groups   lane outputs cleared
============  =====================  =====================  =====================
LUT4          1,725                  2,565                  1,972
CCU2C         52                     36                     36
TRELLIS_FF    2,587                  1,882                  1,846
COMB          1,851                  2,651                  2,058
Fmax, seed 1  115.9 MHz              126.6 MHz              127.1 MHz
Fmax, seed 2  108.8 MHz              122.4 MHz              124.3 MHz
============  =====================  =====================  =====================

Of the 840 LUT4 added, 576 are the group word selects and most of the rest
are the group voters (404 state bits against 337 before). The flip-flops
fall by 705: the read path loses 1,152 and the control copies gain 447. On
both seeds the worst path is now the group answer stage, from the lane
stage registers through the lane pick to the answer (7.9 ns on seed 1).

The last column is 06ee7f9 with the lane buffers' port-B outputs cleared and
the group select removed. Its worst path on seed 1 is still the group answer
stage (7.9 ns).

The groups are kept as module instances so that their cells carry the names
``core.merge.groups[g].group`` in the full netlist, ready for a placement
region beside their lanes. The floorplan does not constrain them yet, and the
full design has not been placed and routed with this merge.

The requirements estimate 3,000 LUTs for the merge and the output block FIFO
together. The merge (1,972 LUT4) and the output FIFO with its scrubber (573
LUT4) take 2,545.

Note that ``idle_cycles`` and ``blocks_merged`` are read only by the
top-level testbench. The full synthesis removes their two 32-bit counters,
but the out-of-context figures above include them (32 CCU2C, 64
flip-flops).

Unit testbench
^^^^^^^^^^^^^^

``tb/unit/merge`` drives the merge from sixteen behavioural lane buffers,
which clear their output after a cycle without a read, and 64 behavioural
builders in C++ (Verilator). A builder fills a block with
known content at the character rate of its lane mode, writes a poison pattern
when it opens a block and the real words when it closes it, and sees
``rd_ptr`` one cycle late. The FIFO model keeps the reservation pointer and
discards its content at the end of a flush. The bench checks every read
against the ring state (only the oldest closed block, word 0 first, no gap),
the cycle at which ``rd_ptr`` steps, no grant without ``of_block_space`` or
during a flush, no read after the first flush cycle, the content and per-slot
order of every block written, and that no block is lost or left behind.

Two checks run in every test:

* Grant cost. When a block ends while a block of another slot has been
  closed for at least 8 cycles, and ``of_block_space`` was shown for the whole
  block, the next read must follow after at most 2 idle cycles (design review
  finding 11).
* Round robin. At every start the bench takes the blocks that had been closed
  for at least 8 cycles at the grant, not counting the block under read. No
  lane between the last started lane and the started one, and no slot of the
  started lane between ``slot_round`` and the started slot, may have had one.
  The bench keeps its own ``slot_round``, stepped as the arbiter steps it.

=============================  =======================================================  ====================================
Run                            Content                                                  Result
=============================  =======================================================  ====================================
``make pick``                  slot order, and lane order through the group answers     pass
                               and the pick over them, against a 16-lane reference
``--test random``              random modes, 2,000,000 cycles, pauses up to 50 us,      pass, 14,016 blocks a seed
                               seeds 1 to 4
``--test idle``                every ring full, 1,000,000 cycles                        pass, 577.1 MB/s, no idle cycle
                                                                                        between blocks
``--test reset``               eight core resets in traffic                             pass
``--test flush``               flushes of 5 to 200 cycles, 2,000,000 cycles             pass, 98 flushes, 87 blocks
                                                                                        abandoned
``--test finding2``            lane 0 at 320 Mb/s, lanes 1 to 15 at 4 x 80 Mb/s in      pass, lane 0 holds at most 3.48
                               phase, 50 us block_space stall swept over one 80 Mb/s    of 4 blocks (phase 0)
                               block time (9,126 cycles), 48 phases
``--test flip``                one copy of the arbiter or of a group, or one builder    pass, 4,976, 10,035 and 4,989
                               copy of ``wr_ptr``, flipped every 50 cycles against a    flips
                               clean run, 1,000,000 cycles
``make faults``                fourteen planted faults, each run against its test       all caught
=============================  =======================================================  ====================================

Results are from ``make full``. The 192-phase sweep of finding 2 was run on the
design before the groups, with the worst phase at 0.

Note that the random run spaces its pauses by at least the drain time. Pauses
closer together overflow rings, which the requirements do not cover.

Planted faults
^^^^^^^^^^^^^^

``faults.py`` copies the merge sources, plants one fault, builds the bench and
expects the named run to fail.

========================  ===============================================  ====================================
Fault                     Change                                           Caught by
========================  ===============================================  ====================================
``read_slot_unmasked``    slot under read keeps requesting                 random, read of a block not closed
``quiet_short``           ``QUIET_CYCLES`` 3 instead of 4                  random, read of a block not closed
``release_early``         ``rd_ptr`` steps at the read of word 126         random, early ``rd_ptr`` step
``grant_ignores_space``   grant without ``of_block_space``                 random, grant without space
``grant_after_read``      no grant while a block is read                   idle, no read 3 cycles after a block
``groups_unmasked``       group pick ignores the upper flags               random, round-robin order
``slot_round_ignored``    slot search always from slot 0                   random, round-robin order
``tree_lane_dropped``     group word leaves out its fourth lane            random, block without a header
``no_abandon``            read continues through a flush                   flush, read in the second flush cycle
``state_vote_one_copy``   arbiter vote takes copy A in place of copy C     flip, ports differ from the clean run
``group_vote_one_copy``   group vote takes copy A in place of copy C       flip, ``rd_ptr`` jump
``wr_vote_one_copy``      ``wr_ptr`` vote takes copy A in place of copy C  flip, ports differ from the clean run
``next_grant_in_flight``  as ``read_slot_unmasked``                        ``cex_next_grant``, read of a block
                                                                           not closed
``release_at_word_125``   ``rd_ptr`` steps at the read of word 125         ``cex_release_early``, write-back
                                                                           meets the read of word 127
========================  ===============================================  ====================================

The flip test used to hang at its end because two Verilator models with
public scopes deadlock when the second is destroyed. The clean run now goes
first and keeps its port trace, and the flipped run is compared with it.
