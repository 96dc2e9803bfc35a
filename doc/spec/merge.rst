Merge
~~~~~

The merge moves whole blocks from the sixteen lane buffers into the output
FIFO. A triplicated arbiter picks the next block while the current one
streams, and a read sequencer issues one port-B read per cycle, word 0 first.
The read data passes a two-level tree of 4:1 stages to the FIFO write port.
Codewords are not decoded on the way, so SECDED covers the whole path.

The whole next state of the arbiter (64 slot requests, the lane pick and the
ring pointer steps included) is computed once from the voted state, and the
three copies are plain registers loaded from it.

Arbiter
^^^^^^^

The arbiter follows the merge rules of the block ownership protocol. A grant
passes through the stages below, and each stage is registered in all three
copies.

#. ``request_q`` has one bit per slot, set while the voted ``wr_ptr`` of the
   builder differs from ``rd_ptr``. It shows a ``wr_ptr`` step one cycle after
   the builder's register changes, as ``wr_view`` does in the protocol.
#. ``lane_request_q`` has one bit per lane, set while a slot of the lane
   requests and is not the slot under read.
#. ``candidate_q`` is the first requesting lane after the lane of the last
   started block, wrapping to lane 0.
#. A grant to the candidate lane is made while no grant is pending,
   ``of_block_space`` is asserted, ``of_flush`` is not, ``quiet`` is zero and
   no last read is issued in the same cycle. It pulses ``of_grant``, which
   reserves 128 words in the output FIFO.
#. The pending grant then takes three more cycles. It captures the slot
   requests of its lane, picks the first requesting slot at or after
   ``slot_round``, and looks up the ring block of that slot in the voted
   ``rd_ptr``.
#. The read starts in the cycle after the last read of the current block, or
   at once when nothing is read. ``lane_mask`` and ``slot_round`` advance at
   the start.

``rd_ptr`` steps at the edge that ends the cycle in which word 127 is read.

Every start, last read and flush cycle loads ``quiet`` with 3, and it counts
down to zero. The three request stages are therefore filled from a single
pointer and read slot state when a grant is made, and a grant never sees the
block that was just released or just started as waiting. With ``quiet`` at 2
the unit testbench reads a block that the builder has not closed.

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
slot with waiting blocks, each of its blocks follows the previous one after 8
idle cycles. A single elink carries at most 40 MB/s, well below the merge
capacity, so no ring fills because of this.

Timing of a grant
^^^^^^^^^^^^^^^^^

In a stream the next grant is made four cycles after a start and is ready
eight cycles after it, so blocks follow each other with no idle cycle. From
an idle merge the first read of a block comes nine cycles after its header
write, and six of these cycles are counted in ``idle_cycles``.

Flush and reset
^^^^^^^^^^^^^^^

While ``of_flush`` is asserted the pending grant is dropped and a block whose
last read is not yet issued is abandoned after the read of the first flush
cycle. Its ``rd_ptr`` does not step, so it is granted again after the flush.
Words already in the read tree still reach the FIFO write port, where the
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
t + 1         lane buffer output, ``b_rdata``
t + 2         EBR output registers, one per lane
t + 3         group registers, one per four lanes
t + 4         ``of_wr_data`` register, ``of_wr_en``
============  =========================================================

An EBR output register loads zero in a cycle in which its lane was not read,
so both 4:1 stages are plain ORs and need no select. The zero load uses the
flip-flop's synchronous reset, so the 1,152 EBR output registers cost no LUT.
The tree holds data only. A flip there corrupts one word, which SECDED
corrects downstream.

Ports
^^^^^

==================  ===  =====  =================================================
Port                Dir  Width  Use
==================  ===  =====  =================================================
``wr_ptr_a/b/c``    in   192    lane n slot s at ``[(4n+s)*3 +: 3]``
``rd_ptr_a/b/c``    out  192    same layout, one per arbiter copy
``b_en``            out  16     one-hot lane read enable
``b_addr``          out  11     ``{slot, block, word}``, one bus for every lane
``b_rdata``         in   1152   lane n at ``[72n +: 72]``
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

The state below is held in three ``tmr_register`` copies, ``copy_a``,
``copy_b`` and ``copy_c``, all loaded from one next state. ``merge`` computes
that next state from the vote of the three copies, and the same vote drives
``b_en``, ``b_addr``, the tree selects and ``of_wr_en``. Only the
``rd_ptr_a/b/c`` outputs are taken from each copy's own register. A flip in
one copy is outvoted before it reaches the shared logic and is rewritten on
the next edge.

The shared logic is a single copy. A transient or a configuration upset in it
is not masked. The requirements ask for flips in control registers, and those
are masked.

Held fields:

==================  ====  ================================================
Field               Bits  Use
==================  ====  ================================================
``rd_ptr``          192   ring read pointers, also the ``rd_ptr`` outputs
``lane_mask``       16    lanes above the lane of the last start
``slot_round``      2     slot search start
``next_phase``      3     none, lane, slot, block, ready
``next_lane``       4     pending grant
``next_slot``       2
``next_block``      2
``read_valid``      1     block under read
``read_lane``       4
``read_slot``       2
``read_block``      2
``read_word``       7
``read_final``      1     word 127 is read in this cycle
``quiet``           2     cycles left without a grant
==================  ====  ================================================

Pipeline fields, reloaded every cycle:

=====================  ====  ===========================================
Field                  Bits  Use
=====================  ====  ===========================================
``request_q``          64    slot holds a closed block
``lane_request_q``     16    lane holds a closed block not under read
``candidate_valid_q``  1     some lane requests
``candidate_q``        4     lane of the next grant
``next_slots_q``       4     slot requests of the pending lane
``data_valid``         1     lane buffer output holds a read word
``data_lane``          4
``tree_valid``         3     tree stages, the last one is ``of_wr_en``
=====================  ====  ===========================================

Each copy has 240 held bits and 97 pipeline bits. Its ``state_reg`` holds the
held fields and then the pipeline fields, each in table order with the first
field most significant, so ``tree_valid`` is bits 2:0 and ``data_lane`` bits
6:3. The two counters are monitoring data and are not triplicated.

Results
^^^^^^^

Out of context at 96.2 MHz (yosys ``synth_ecp5 -nowidelut`` with the
primitive models as black boxes, nextpnr ``--placer static``):

============  ==============  ============  =================
Figure        Own next state  Held-bit XOR  Shared next state
============  ==============  ============  =================
LUT4          6,230           2,330         1,724
CCU2C         68              44            52
TRELLIS_FF    3,259           2,587         2,587
Fmax, seed 1  67.5 MHz        107.9 MHz     128.1 MHz
Fmax, seed 2  not run         102.2 MHz     117.0 MHz
Fmax, seed 3  not run         101.0 MHz     120.9 MHz
Fmax, seed 4  not run         102.8 MHz     124.6 MHz
============  ==============  ============  =================

The three columns are the design with a voter and next-state logic in every
copy, the design in which each copy voted its held bits and applied a change
mask computed once, and the current one.

The copies hold registers only. The 240 LUT4 that each copy spent on its
voter and XOR are gone, and the vote and next state in ``merge`` grew by 114
LUT4. About 370 LUT4 are the read tree (360 for the OR stages). Most of the
rest is per slot, namely the ``rd_ptr`` vote, the ``wr_ptr`` compare and the
three step enables. Of the 52 CCU2C, 32 are the two monitoring counters and
the rest mostly the two lane searches.

``lane_pick`` runs two carry-chain searches side by side, one over the lanes
above the last start and one over all lanes, and selects between them last.
With the request OR in front of a single chain, the shared-next-state netlist
reached only 98.0 MHz on seed 1 (100.7 to 104.3 MHz on seeds 2 to 4), with
that path critical on seed 1. The lane pick is still the critical path on
seed 1 (7.8 ns), now through one chain and the lane index.

The requirements estimate 3,000 LUTs for the merge and the output block FIFO
together. The merge (1,724 LUT4) and the output FIFO (292 LUT4) take about
2,020 of them.

Note that the ``wr_ptr`` inputs pass two LUT levels before ``request_q``,
where the earlier design registered them after the vote. The route from a
distant lane slice is not timed out of context.

Unit testbench
^^^^^^^^^^^^^^

``tb/unit/merge`` drives the merge from sixteen behavioural lane buffers and
64 behavioural builders in C++ (Verilator). A builder fills a block with
known content at the character rate of its lane mode, writes a poison pattern
when it opens a block and the real words when it closes it, and sees
``rd_ptr`` one cycle late. The FIFO model keeps the reservation pointer and
discards its content at the end of a flush. The bench checks every read
against the ring state (only the oldest closed block, word 0 first, no gap),
the cycle at which ``rd_ptr`` steps, no grant without ``of_block_space`` or
during a flush, no read after the first flush cycle, the content and per-slot
order of every block written, and that no block is lost or left behind.

=============================  =======================================================  ====================================
Run                            Content                                                  Result
=============================  =======================================================  ====================================
``make pick``                  round-robin functions against a reference                pass
``--test random``              random modes, 2,000,000 cycles, pauses up to 50 us,      pass
                               seeds 1 to 4
``--test idle``                every ring full, 1,000,000 cycles                        pass
``--test reset``               eight core resets in traffic                             pass
``--test flush``               flushes of 5 to 200 cycles, 2,000,000 cycles             pass
``--test finding2``            lane 0 at 320 Mb/s, lanes 1 to 15 at 4 x 80 Mb/s in      pass at 192 phases, lane 0 holds
                               phase, 50 us block_space stall swept over one 80 Mb/s    at most 3.48 of 4 blocks
                               block time (9,126 cycles)
``--test flip``                one copy flipped every 50 cycles against a clean run,     pass
                               1,000,000 cycles
``make faults``                eight planted faults, each run against its test          all caught
=============================  =======================================================  ====================================

``make full`` sweeps the stall over 48 phases. The 192-phase sweep, 47 cycles
apart, was run once with ``--phase`` per run. The worst phase is 0.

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
``quiet_short``           ``QUIET_CYCLES`` 2 instead of 3                  random, read of a block not closed
``release_early``         ``rd_ptr`` steps at the read of word 126         random, early ``rd_ptr`` step
``grant_ignores_space``   grant without ``of_block_space``                 random, grant without space
``tree_ungated``          EBR output registers load every cycle            random, block without a header
``no_abandon``            read continues through a flush                   flush, read in the second flush cycle
``state_vote_one_copy``   state vote takes copy A in place of copy C       flip, ``rd_ptr`` jump
``wr_vote_one_copy``      ``wr_ptr`` vote takes copy A in place of copy C  flip, ports differ from the clean run
========================  ===============================================  ====================================

The flip test used to hang at its end because two Verilator models with
public scopes deadlock when the second is destroyed. The clean run now goes
first and keeps its port trace, and the flipped run is compared with it.
