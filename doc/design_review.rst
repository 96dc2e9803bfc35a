Design review
=============

Each row is a fault found by working a concrete case through the plan, with
the change made and the test or run that covers it. Rows 1 to 13 come from the
review of the architecture before design work started. Rows 14 to 19 come from
a second reading of the plan against the requirements, rows 20 to 27 from
the specification work, and row 28 from a review of the reworked lane
aligner, held after its RTL was written and before it was taken in. Rows 29
to 36 come from reviews of the area and timing rework (register file, record
path, merge read path, FIFO scrubbers, aligner votes, builder word memory),
held after their RTL was written, rows 37 to 44 from the review of three
proposed changes before their RTL, and rows 45 to 49 from the review of the
proposed shared elink decoder datapath, also before its RTL. Rows 50 and 51
are faults of the built bit slip and engine tracking that the lane testbench
found. Row 52 comes from two reviews of the proposed lane event queue, before
its RTL. A test marked open is planned and not yet
written or not yet passing; the README's known issues list it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A block flushed with 176 bytes of padding is read as trailers when
       walked back from byte 1023. A 1013-byte chunk leaves byte 1023
       unfillable.
     - serious
     - The header word carries the used byte count, and trailers are walked
       back from it (specification, Block format).
     - Model unit tests and the builder unit bench against the model: every
       chunk length 0 to 1030 across a block end in all modes, flushed
       blocks, the 1013-byte chunk. Top-level cases in the long set:
       ``block_end_flushed`` (30 blocks flushed with padding),
       ``block_end_1013`` (54 blocks with 1023 bytes used) and
       ``block_end_lengths`` (77 chunk lengths from 66 to 1027 across a block
       end), every block equal to the model. The full sweep of lengths is
       covered in the builder unit bench only.
   * - 2
     - Lane 0 in 1 x 320 mode and lanes 1 to 15 in 4 x 80 mode with rings in
       phase. Elink-level round robin makes lane 0 wait 60 grants (113 us)
       while its ring fills in 94.9 us.
     - serious
     - Round robin over lanes first, then over the elinks of the granted
       lane. The next grant is decided while the current block streams.
     - Merge unit bench: the case with a 50 us stall at 192 phases, no ring
       overflow, worst fill 3.48 of 4 blocks. Top-level case
       ``finding2_pause``: XOFF at 2131 us, 980 blocks equal to the model,
       no overflow (commit e126ab6; before it the harness never sent the
       pause). Rate runs ``rates_pause_full`` and ``rates_pause_chunks``:
       mixed modes at full occupancy and 40-byte chunks at 100 kHz, XOFF as
       the merge starts a block of the 320 Mb/s lane, nothing lost
       (runs/rates-eb885d3).
   * - 3
     - One corrected symbol per codeword on every lane gives 32 counter
       increments per 18-cycle frame against 18 RAM slots.
     - serious
     - Fabric pre-counters folded into the statistics RAM on a fixed slot
       schedule with reserved scrub and read slots.
     - Unit testbench ``tb/unit/monitors``: every input at its fastest rate
       on all lanes with reads in between, the RAM accesses of every cycle
       against the schedule, every counter equal to the scoreboard. Top-level
       ``finding3_stats_burst`` (one corrected symbol in every codeword on all
       sixteen lanes for 100 us, every lane's count equal to the model,
       longest monitor answer 11 of 20 cycles with the sweep schedule) and
       ``stats_errors`` in CI.
   * - 4
     - A 0.6 ns phase walk moves a centred sampling point onto the edge, and
       the lane relocks for about 520 frames for every further 1.2 ns.
     - serious
     - Tracking loop that moves the tap away from the edge that the RS
       corrections point to, with a re-centre by one bit period at the end
       of the tap range that loses nothing (rows 18 and 26).
     - Lane unit bench: drift of 4.5 ns with jitter of 100 ps peak and of
       60 ps rms, no frame lost or uncorrectable, no loss of lock, at least
       one re-centre. Top-level ``finding4_drift`` (2.8 ns at 0.05 ps per
       frame) and ``finding4_relock`` (2 ns in 20 us, reported relock).
   * - 5
     - A 32-bit slow-control register per lane is overwritten every 2.0 us,
       faster than the return link can read 16 of them.
     - serious
     - Slow-control records of 8-byte groups in the output stream, with a
       per-lane enable, through the record FIFO (row 15).
     - Model unit test of slow-control groups; rate run ``rates_pause_full``:
       slow control on every lane at full occupancy through a 50 us pause,
       16,557 groups equal to the model (runs/rates-eb885d3).
   * - 6
     - Errors alpha^3, alpha^5 and 1 at positions 0, 1, 2 of RS(15,11) give
       S1 = S2 = 0 and S3 != 0, and a decoder that falls back to a degree-0
       locator passes three wrong symbols.
     - serious
     - One decoding and failure rule (specification, Decoding and failure
       rule) shared by the RTL and the model.
     - Model unit tests and the RS unit testbench: the exact pattern, a
       degree-1 locator failing the Newton identities, a root at position 14
       of the shortened word, random 3- to 8-symbol patterns against a
       bounded-distance oracle.
   * - 7
     - An output FIFO scrub write-back lands after the transmitter freed the
       word and the merge rewrote it, with stale but valid check bits.
     - serious
     - Scrub the output FIFO from the write port, skip a guard band around the
       synchronised read pointer, cancel a write-back to a word written after
       its read. Same cancel rule in the lane buffers.
     - Protocol model of the port pipeline (lane buffers). FIFO unit bench
       for both FIFOs: eight write-back races with the writer writing the
       word 0 to 3 cycles after its scrub read and an upset in the new word
       at that edge, and upsets at the edge of a write-back; every word read
       equal to the word written. The lane-buffer upset case at the moment
       of a rewrite: open. Upsets in the scrubbers' own copies: open.
   * - 8
     - A masked upset raises an upset counter, so a reply that reads it differs
       from the clean run.
     - serious
     - Upset counters are predicted from the injection list; the statistics
       RAM runs a fixed slot schedule.
     - Unit testbench ``tb/unit/monitors``: statistics RAM and control copy
       flips counted as predicted. Top-level fault runs of ``smoke_errors``
       and ``smoke_control_flip`` read every upset counter at the end and
       compare it with the prediction from their injection lists. The voter
       groups of units other than the monitors are not connected to the
       counters (README, known issues).
   * - 9
     - Scanning past an eye edge shifts the stream by one bit, so lock drops
       and the scan never ends, or garbage decodes as SOP and EOP.
     - serious
     - The lane delivers nothing until the tap is parked and a relock run
       has passed. Scan errors count neither as lock loss nor in statistics.
     - Lane unit bench: 200 random phases, slowest first delivery 734 frames.
       Top-level ``startup`` passes (first delivered frames found, all lanes
       inside the board bound); ``finding9_realign`` fails on the block open
       at the realignment (8 bytes short of the model).
   * - 10
     - About 2,900 protected bits at three voters and two extra next-state
       copies each is about 14,500 LUTs against a 6,000 estimate.
     - serious
     - Voters inside each copy's module, per-elink block content in a SECDED
       context memory, and a bit-level inventory.
     - Netlist triplication check and the utilisation record in runs/.
   * - 11
     - Eight idle cycles per 128-word block gives 543 MB/s of merge capacity,
       4.9 % over the need, and a 1.0 ms drain after a pause.
     - minor
     - Grant decided while the current block streams, at most 2 idle cycles.
     - Merge unit bench, every test: at most 2 idle cycles after a block end
       when a block of another slot had been closed for 8 cycles (checked at
       every such end, worst 0), and the idle test at 577 MB/s. Top-level
       case ``finding11_merge_idle``: 128 blocks in the window, at most 0 idle
       cycles between back-to-back blocks. Rate run ``rates_full``: 0.55 idle
       cycles per block at full occupancy (runs/rates-eb885d3).
   * - 12
     - The scrub interval was sized at 10 ms in one place and 2 ms in another.
     - minor
     - One figure: one read per memory every 176 cycles, a 5.0 ms pass.
     - FIFO unit bench assertion for both FIFOs, 11 ms of traffic: every
       word read by the scrubber within 10 ms (worst 5.00 ms output FIFO,
       2.50 ms record FIFO). Lane buffers: open.
   * - 13
     - Out-of-context targets rounded down to 96 and 160 MHz.
     - minor
     - 96.2, 160.4, 133.6 and 53.5 MHz.
     - Out-of-context runs per unit, runs/. With the area-oriented mapping
       of the full flow the builder, lane slice and transmitter miss.
   * - 14
     - At a starting tap on the data edges, jitter corrupts a quarter of the
       bits, no offset ever passes the lock run, and the lane never locks
       while the tap only moves after lock.
     - serious
     - After a full pass over the 120 offsets without lock, the tap moves by
       half a bit period and the search repeats (about 650 of the 1,000
       frames).
     - Lane unit testbench case with the edge phase and jitter.
   * - 15
     - Slow-control groups arrive at 4 per microsecond during a 50 us pause
       with no buffer of their own, and through the output FIFO they would
       need 582 MB/s of a 568 MB/s write path.
     - serious
     - A record FIFO of 1024 SECDED words in four block RAMs carries every
       record other than blocks and is read by the transmitter directly.
     - Rate run ``rates_pause_full``: slow control on every lane, triggers
       and replies at full occupancy through a 50 us pause at the worst
       arbiter phase, nothing lost (runs/rates-eb885d3).
   * - 16
     - A clock loss resets the register file, so lanes relock in the default
       mode and decode the wrong elinks.
     - serious
     - Configuration registers have a power-on reset only. The clock-loss
       reset of the core domain leaves them as they are, and voted feedback
       corrects any copy on the first edge after the clock returns.
     - Register file unit bench: contents kept over a core reset and
       cleared by power-on. Top-level ``reset_clock_loss``: sixteen lanes in
       the three modes lose the clock for 20 us and deliver again in their
       configured modes, equal to the model, the last 1,597 us after the
       clock returns (commit e126ab6). Rate run ``rates_clock_loss``: modes
       1 to 3, slow-control enables and a flush time of 1,203 frames read
       back unchanged after the clock returns, every lane delivering in its
       mode 1,606 us later (runs/rates-eb885d3).
   * - 17
     - A reset of one side of the output FIFO leaves the other pointer in
       place, so old blocks are sent again.
     - serious
     - A reset on either side flushes both sides through a handshake, both
       restart at a block boundary, and an event reports the blocks lost.
     - FIFO unit testbench with one-sided resets mid-traffic and 48 timed
       read-side resets at a block's tail. Top-level ``reset_smoke`` and
       ``reset_domains``: output resets in mid-traffic, each with one flushed
       event that counts the blocks missing.
   * - 18
     - Re-centring the tap by one bit period drags the sampling point across
       the edge while frames are delivered, and the bit offset changes
       1.3 frames later, with no report.
     - serious
     - The tap jumps to DEL_VALUE in one load instead of being dragged, and
       the capture drops or repeats one sample at the start of the next
       word, so the bit offset never changes and nothing is reported
       (row 26). The tap is parked in the eye nearest mid-range.
     - Lane unit testbench drift cases past the end of the tap range.
   * - 19
     - A scrub write-back on port A meets a merge read of the same address on
       port B, and the block RAM returns undefined data that SECDED cannot
       correct.
     - serious
     - A lane-buffer write-back waits while its block is closed in the
       lane's own view of the ring pointers, with the cancel rule kept. The
       proposed postpone-and-reread rule was rejected by the model (a
       write-back to word 0 in the first read cycle).
     - Port-pipeline protocol model (passes, and replays the rejected rule);
       DP16KD simulation model corrupts such a read. The FIFO scrubbers drop
       a write-back within 4 words behind to 27 ahead of the synchronised
       read pointer, and the FIFO unit bench asserts that no write-back
       lands within 8 words of the reader, with the reader stopped just
       before the scrubber three times (seen to fail with the band left
       out). Lane-buffer scrubber upset case in a testbench: open.
   * - 20
     - The plan builds each 2048 x 72 buffer from DP16KD in 512 x 36 mode,
       which DP16KD offers only as a pseudo dual port (PDPW16KD), so the
       scrubber and the merge could not both read.
     - minor
     - DP16KD in true dual-port mode, the same eight block RAMs. First
       1024 x 18, four wide and two deep, then 2048 x 9, eight wide, which
       needs no row mux on either read port (122 LUT4 less per lane).
     - Synthesis of the lane buffer, the utilisation record; every unit
       bench that reads a lane buffer or the output FIFO.
   * - 21
     - One aligner per lane with its eye scan and tracking in triplicated
       control costs about 3,350 LUT-equivalents per lane, 54,000 for
       sixteen lanes.
     - serious
     - One shared, triplicated alignment engine scans lanes one at a time and
       visits delivering lanes for tracking. A lane realigning alone still
       meets 1,000 frames. All sixteen after a clock return need about
       7,200 frames (1.8 ms) of the 10 ms.
     - Lane unit bench with sixteen lanes and one engine, all realigning at
       once (6,326 frames).
   * - 22
     - Per-copy next-state logic for the 64-slot arbiter costs about 2,000
       LUTs per copy and limits the merge to 67.5 MHz.
     - serious
     - The wide next-state logic is computed once from the voted state and
       the three copies hold registers only. Register upsets stay masked.
       An upset in the shared combinational logic is transient, and
       configuration upsets are outside the protected state.
     - Merge unit bench flip test (14,965 state flips, output identical).
   * - 23
     - The merge never grants the slot it is reading, so one slot alone gets
       8 idle cycles between its blocks. This is a subset of the
       model-checked request rule.
     - minor
     - Kept. With several slots waiting there is no idle cycle, and a single
       320 Mb/s elink needs far less than the merge gives it.
     - Merge unit bench idle measurement.
   * - 24
     - The whole design synthesises to 120,627 LUT4 and 6,767 carry cells
       against 83,640 LUT4 in the device, so it cannot be placed.
     - critical
     - Row 25 (next state once per unit), 2048 x 9 buffers (row 20) and
       leaner builder, elink decoder, lane slice and RS paths, then a block
       RAM floorplan and area-oriented mapping. The design packs to 73,548
       of 83,640 logic cells (87.9 %) and routes on four seeds. Block RAM
       for the builder's queue took 3,300 more cells out and routed worse,
       because its buses ran into nearly full block RAM rows.
     - Full synthesis, packing and place and route records in runs/; routed
       on seeds 1 to 4 of a9259b2, timing not yet met.
   * - 25
     - Per-copy next-state logic in every unit: the aligner's 51-bit state
       costs 276 LUT-equivalents per copy (13,248 for sixteen lanes), and
       all copies together about 48,000 against the requirements' 6,000.
     - critical
     - Row 22's pattern, extended. Every unit with more than a few bits
       computes its next state once from the voted state, and its three
       copies are registers loaded from it. Registers that sample inputs for
       the next state are part of the copied state. Register upsets stay
       masked. An upset in the shared logic is a transient, and
       configuration upsets are outside the protected state. The two- to
       five-bit synchronisers and toggles keep per-copy next state.
     - Netlist check on the full netlist (same next net, equal copies, every
       read bit voted) and its negative case; copy-flip tests in the lane,
       builder, merge, output and trigger benches; the top-level
       control-flip case.
   * - 26
     - With jitter of 100 ps peak the error rate climbs from zero to
       uncorrectable within one tap of the eye edge. The shared dither loop
       sees the first errors only at its next visit, up to 1,668 frames
       (83 ps at 0.05 ps per frame) after they begin, and its dither then
       tries a tap one step further into the jitter. In ``finding4_drift`` lane
       1 delivered 39 frames that decoded wrong before its first re-centre,
       and the reported re-centre (row 18) truncates every chunk in flight.
     - serious
     - Each lane tracks itself from the bits RS corrected: a bit sampled as
       its predecessor votes for a later sampling point, one sampled as its
       successor for an earlier one, and after a first step any correction
       counts for the same direction. A vote moves the tap 8 taps away from
       the edge at once, and no tap on the dirty side is ever tried. At the
       end of the range the capture side loads DEL_VALUE and splices its
       words. The engine only scans. This costs 226 LUT4 per lane more,
       about 3,600 for the device.
     - Lane unit bench cases with jitter of 100 ps peak; top-level
       ``finding4_drift`` and ``finding4_relock`` with the model fed the
       frames as sampled, and every delivered frame checked against the
       data sent.
   * - 27
     - Random bit errors look like timing votes. At a bit error rate of 8e-3
       a frame carries an early or a late vote about one time in thirteen,
       and with row 26's rules every correction after a first step moved the
       tap the same way. Lane 13 of ``smoke_errors`` walked off the eye and
       lost lock, and the lane bench's random-error case lost lock 18 times
       and ended 1,030 ps from the centre.
     - serious
     - A corrected bit equal to both its neighbours, or early and late votes
       in one frame, is a sign of noise. Votes are tallied against noise and
       a step needs a net tally of 10, which gives one false step per 370,000
       frames at 8e-3. The single-vote and trend rules of row 26 apply only
       after four 256-frame periods without noise, and a fast step followed
       by noise within 31 frames is taken back. 139 LUT4 per lane more.
     - Lane unit bench cases ``errors`` (8e-3, within 450 ps of the centre,
       no loss of lock) and ``errors_drift`` (1e-3 with drift at the
       finding-4 rate); top-level ``smoke_errors`` in CI.
   * - 28
     - With the aligner's frame register removed, a search step stretches a
       frame period to 21 cycles. The elink decoder started a frame time at
       every frame and after 18 cycles without one, so each stretched period
       gave slot 0 two ageing ticks and the other slots one, where the model
       ages every slot 7/6 times. Blocks open across a lock loss closed by
       flush up to 18 frames early on elink 0 and 4 frames late on the others.
     - serious
     - A frame time starts only at a delivered frame or after 18 cycles, and
       an undelivered frame no longer suppresses a tick, so ageing follows
       elapsed frame times whatever the frame spacing during the search.
     - Builder unit bench ``frame_time_tb``: 120 undelivered frames at 18 and
       21 cycles apart, every slot within one tick of the elapsed frame times
       (failed at 21 before the fix). ``reset_capture_age`` in the long set.
   * - 29
     - A single upset in a lane's record-event flags (lock lost, relocked,
       their order, overflow per slot, slow control: eight single flip-flops
       per lane) changes the stream. With ``lost_pending`` of lane 3 flipped
       at 500 us in the smoke case, the record mux sends a lock-lost event
       that the clean run does not have, and the link words differ from word
       19,670 on.
     - serious
     - The flags are held in three copies with one next state from the voted
       flags, and the group is in the triplication netlist check.
     - ``smoke_pending_flip`` failed on fdaa915 with the single flag
       flipped; after the fix the same time flips one copy of lane 3's flags
       and the stream equals the clean run.
   * - 30
     - A burst of trigger accepts in consecutive crossings outruns the
       record mux, which takes one record per five core cycles (one per 95
       with all nineteen sources waiting), not one per cycle as the trigger
       chapter said. A burst of 40 drops about 10 records with the record
       FIFO free.
     - moderate
     - The trigger chapter gives the drain arithmetic (about 26 accepts in a
       row fill the queue with nothing else waiting, about 18 with every
       source waiting) and assumes spaced accepts; the queue is not
       deepened. Listed in the known issues.
     - Trigger unit bench ``+ready_period=5``: a burst of 40 drops 10
       (outside CI).
   * - 31
     - With a loss, a relock and a second loss of one lane all waiting, the
       two flags keep only a loss and a relock, and the relock goes first,
       so the second loss is lost and the order inverted. It needs a record
       to wait longer than a relock takes (about 64 us), which only a full
       record FIFO beyond the 50 us pause allows.
     - minor
     - First limited to records that wait less than a relock takes; since
       replaced by the lane event queue and relock hold of row 52.
     - Top level, ``pause_lane_events`` (row 52).
   * - 32
     - The register file's 72 select and status-code bits are single
       registers rebuilt every cycle. A flip of ``select_scratch`` in the
       cycle before a read of the ID register is taken makes the reply carry
       ID OR scratch.
     - minor
     - They are reply data, like the command receiver's held fields and the
       reply queue: a flip there corrupts one reply, as a link bit error
       would. The specification lists them as unprotected reply data.
     - None; shown by the case above.
   * - 33
     - The state-bit table of the triplication section was stale after the
       FIFO and aligner changes (scrubbers 51 and 49 bits against 55 and 53,
       read sides 38 and 35 against 46 and 48, aligner 83 against 82).
     - minor
     - Table updated. The netlist check counts groups, not bits.
     - None.
   * - 34
     - A lane loses lock in the frame time before a slot's flush tick with a
       chunk open. The RTL ages first, so the tick flushes the block (a
       first or middle trailer, then the truncating trailer in a new block),
       while the model truncated at the loss. Builder bench ``late_lock``
       (loss 796 to 803 frames after the blocks open): elinks 20 to 23
       differed in 8 blocks. The fault came with the late trailer of
       557a322.
     - moderate
     - The model applies a lock loss at its next frame time, after the
       ageing, as it does a mode change and a relock (model chapter, frame
       order).
     - Builder bench ``late_lock`` and ``backlog`` in CI; model unit tests.
   * - 35
     - One upset in the cursor bits of the builder's stage-2 context
       register (slot 1, mode 0) writes a step's bytes into the wrong
       word-memory entry and the wrong cursor into all three context copies.
       The context, the plan and the queued bundle's steering bits reach the
       three copies through single stage registers; the same flip in one
       context copy is outvoted.
     - moderate
     - Not fixed: registering each copy's context read, plan and steering
       bits once per copy costs about 170 flip-flops per lane. Listed with
       the other single stage registers in the known issues.
     - An injection run on the builder bench, not committed.
   * - 36
     - The word memory's reuse rule was argued from a queue that "drains
       within a few cycles" and a 16-cycle span that left out the tick, and
       the bench's word slack read 3 in every case, which cannot show how
       close a case came.
     - minor
     - The builder chapter gives the 22-cycle bound of mode 2 and why words
       behind a flush burst have more room, and every case reports the
       longest wait and smallest margin in cycles.
     - Builder bench ``backlog``: longest wait 6 cycles, smallest margin 16.
   * - 37
     - Proposed tracking in the alignment engine: a visit one cycle before a
       result loses it. Lane 0 is visited in cycles 0, 16, 32 and so on; a
       result that sets ``pending`` at the start of cycle 17 is cleared by
       the ``take`` of the visit in cycle 16 without a decision. With results
       every 18 cycles and visits every 16, every lane at an odd offset
       loses one result in eight (80 of 640 in a cycle model of the note's
       handshake).
     - serious
     - ``take`` comes from the voted visit alone, the lane ignores a
       ``take`` in the cycle its ``pending`` was set, and the engine decides
       only on its registered ``pending``. The same model then loses none.
     - Built as in the fix (lane chapter, Tracking in the engine, with the
       handshake table). Lane bench short, long and planted lists pass as
       before; a monitor not kept counted every result decided once in
       sixteen-lane runs, and a planted lane clearing on any ``take`` lost
       12.5 % on lanes 1 to 3. The lane bench's handshake monitor now checks
       every result decided exactly once in every case, ``handshake_phases``
       requires all 18 cadence phases, and the plant ``take_any`` is caught
       (``make unit-lane`` in CI, planted list outside it).
   * - 38
     - In the same proposal ``take`` depends on the lane's up bus in the
       same cycle and is registered by the lane, a path from the lane's voted
       state through the engine and back within one core cycle, crossing
       the die twice.
     - moderate
     - The fix of row 37 removes the path.
     - ``make ooc`` seed 1 at 96.2 MHz: ``align_engine`` 101.0 MHz (worst
       path in the scan), ``lane_align`` 105.7 MHz. ``lane_slice``
       96.17 MHz, 0.03 MHz short (94.5 to 105.1 MHz on seeds 2 to 4, all
       four seeds met before), with its worst paths in the elink decoder.
   * - 39
     - The proposal's budget: with the flow's mapping the lane saves 112
       cells and 54 flip-flops and the engine adds 460 cells (18
       distributed RAMs) and 60 flip-flops.
     - minor
     - The net is about 1,330 cells and 804 flip-flops, not 1,414 cells.
     - ``make ooc``: the aligner saves 113 cells and 54 flip-flops, the
       engine adds 473 cells (18 DPR16X4) and 114 flip-flops, about 1,335
       cells and 750 flip-flops net; the entry register that timing needed
       takes 66 flip-flops. ``make synth pack-check``: 68,177 logic cells and
       47,926 flip-flops against 69,644 and 48,676.
   * - 40
     - Realignment budget: a header that matches by chance sets the run to
       14 and so costs two frames, not one, so today's worst case is about
       779 frames, not 765. With the proposed bit slip the worst case is
       about 934 frames.
     - minor
     - The lane chapter's budget counts two frames per chance match (779
       frames) and the proposal's total is about 934. The requirement of
       1,000 frames is met either way.
     - Lane chapter, Budgets: with the bit slip built the slowest case is
       derived as 927 frames (779 without). Lane bench, long list: slowest
       random-phase delivery 857 frames in 200 runs (702 before), data-edge
       cases 884 and 866. Row 41's directed case is open.
   * - 41
     - The proposed keep-or-drop gate of the bit slip (slowest random-phase
       run above 950 frames) does not reach the worst case: random runs give
       734 frames against 779 by analysis, so a worst case near 934 can show
       as about 890.
     - moderate
     - A directed case: first pass on the data edges, the locking offset at
       the last step of the second pass, the FIFO near 14 words during the
       slips; at most 1,000 frames there, and the 950 gate applied to it.
     - Open: the directed case is not written. Its conditions and expected
       count (about 900 frames, 927 by the budget) are in the lane chapter,
       Budgets. The lane bench checks in every run that each frame the
       search judges was read whole after the last slip asked for.
   * - 42
     - The proposed bit slip saves 107 LUT4 and 45 flip-flops per lane, not
       118 LUT4.
     - minor
     - About 1,540 cells and 576 flip-flops for sixteen lanes.
     - ``make ooc OOC_UNITS="lane_capture lane_align lane_slice"
       OOC_SEEDS=1``: aligner 544 to 443 LUT4 and 494 to 452 flip-flops,
       capture 63 to 66 LUT4 and 71 to 77 flip-flops, lane slice 3,631 to
       3,547 cells and 2,537 to 2,501 flip-flops. ``make synth pack-check``:
       69,644 to 68,114 logic cells and 48,676 to 48,100
       flip-flops, 1,530 cells and 576 flip-flops for sixteen lanes.
   * - 43
     - Without the word register the bit slip's assembly register is
       complete at the end of cycle 15 and shifts again at the end of cycle
       0, so a ``frame_valid`` in cycle 1 presents a frame one word off.
     - minor
     - ``frame_valid`` in cycle 0 and the header check in cycle 1, or a word
       register kept; the cadence and slip tables restated.
     - Built as the first fix with the cycles renumbered: the reads moved to
       cycles 1 to 16 (19 when stretched), so ``frame_valid`` stays in cycle
       1, two cycles after the last read, and the header check in cycle 2.
       Lane chapter, Aligner cadence and Bit slip. Lane bench, short, long
       and planted lists: frame-spacing check, header search, and the check
       that every judged frame was read whole after the last slip (a
       ``SLIP_RUN`` of 13 or 14, tried by hand, fails it).
   * - 44
     - Proposed group reads over the record path: a read samples the group
       two cycles before its reply and shares the group register and the mux
       with records, and the interface chapter had no row for a read
       meeting a new group.
     - minor
     - The interface gives the outcome (the group held two cycles before the
       reply is written, old or new, never mixed), and the read request is
       defined for the read opcode only.
     - ``tb_record_mux`` read against a completing group.
   * - 45
     - Proposed shared elink datapath: the spacing check moves to the held
       start, but the tail still reloads at ``in_valid``. A frame 15 cycles
       after a delivered frame that is not held is itself held and starts 16
       cycles later, and a frame 16 cycles after a held one starts 16 later.
       Both pass the check, and both reload the tail before the last load,
       so character 7 is descrambled with the next frame's bits.
     - minor
     - The RS decoder's contract keeps frames 18 cycles apart, so only a
       fault upstream reaches this. The registered ``in_valid`` is kept as
       ``frame_arrived``, and the bench checks no arrival within 16 cycles
       of a delivered arrival there, beside the 18-cycle check at the start.
     - Built. The unit decoder bench checks the arrival spacing; the
       top-level arrival check on ``frame_arrived`` is not written (open).
   * - 46
     - Proposed shared elink datapath: with ``slow_control`` on the raw
       ``lock_lost``, the loss after a held frame meets the frame in its
       start cycle. The position is cleared ahead of the frame, and a group
       whose sixteenth frame is the last before the loss is dropped.
     - minor
     - ``slow_control`` takes the delayed pulse, as the sequencer does.
     - Builder bench ``loss_after_group held`` with the plants
       ``raw_loss_groups`` and ``raw_loss_blocks`` (caught).
   * - 47
     - Proposed shared elink datapath: the unaligned decode's writes move to
       the result cycle, and step 7's result falls in the next start cycle.
       If the stale clear moves with them, a restart there (mode change
       after slot 0 took its comma with character 7, mode 2) is undone for
       that slot, which decodes at its old phase instead of searching.
     - minor
     - The stale bit stays cleared in the decode cycle, as today.
     - Decoder bench ``stale`` with the plant ``stale_result_clear``, which
       plants the hazard itself, a restart keeping the result's clear
       (caught).
   * - 48
     - Proposed shared elink datapath: the generate block ``pairs`` in
       ``fla_core`` clashes with the transmitter's ``pairs`` signal. Slang,
       Verilator and Icarus all reject a generate block named like a
       variable of the same scope.
     - minor
     - The block is named ``elink_pairs`` (``core.elink_pairs[k].datapath``),
       also in ``flow/tmr_units.txt``.
     - ``make lint`` (CI).
   * - 49
     - Proposed shared elink datapath: the path from a lane's voted state
       through the alignment memory and its voter back into the lane's next
       state (``dp_aligned``) is not listed. With the memory copies in lane
       2k's regions (X 2 to 21) and lane 2k + 1's copies at X 22 to 42 it
       runs about 40 columns out and back, not 20, and no run could place
       it: ``make ooc`` cannot place a pair and the full design does not
       route.
     - moderate
     - The path and the distance are stated, and a flow-only wrapper unit
       (two decoders and the datapath) is placed out of context at 96.2 MHz
       before the change is taken. The slots registered a cycle ahead stay
       the fallback.
     - ``make ooc OOC_UNITS=elink_pair``: 106.1, 100.5, 102.3 and 104.4 MHz
       on seeds 1 to 4 after the search enable moved a cycle ahead.
   * - 50
     - A search pass tries all 120 offsets only if it starts at slot 0,
       because the capture's word boundary does not wrap like the old word
       shifter (20 slips move it by a whole word). A pass that started at
       another slot tried one offset twice and missed another, and the
       realign case relocked after 906 frames against 419.
     - moderate
     - ``slot`` is reset to 0 wherever a pass starts (FIFO restart, loss of
       lock, failed relock), so the reported offset is the position within
       the pass (lane chapter, Header search and lock).
     - Lane bench, realign case: relock after 426 frames. With the reset at
       the FIFO restart taken out it relocks after 906 frames and still
       passes, because its budget is 1,000 frames. A check that every pass
       tries each offset once is open.
   * - 51
     - A re-centre toggled at the loss on bad headers (command at v + 3, loss
       at v + 4, ``loss_header_recentre``, seed 4) splices words still in the
       FIFO. The search waited only two results after the loss and judged a
       frame whose first words came from before the splice (judged-mixed-frame
       check). The same holds for a re-centre decided two frames before the
       fourth bad header, which toggles 11 to 26 cycles before the loss.
     - moderate
     - A loss on bad headers sets ``run`` to 12, as a slip decided on the RS
       result does, so the first frame judged is read whole after any
       re-centre toggled up to the loss (lane chapter, Bit slip). A relock
       takes two frames more.
     - Lane bench, ``loss_header_recentre`` (short list, 12 runs) and
       ``loss_header_recentre_low`` and ``_high`` (long list, 96 runs): 1
       and 7 runs failed before, none after. The six failing runs at phase
       500 ps still relock after 876 to 885 frames with a half-bit move,
       because the load puts the tap at 64, which lies on the data edge at
       that phase. The one at 700 ps relocks after 426.
   * - 52
     - Lane events while the record FIFO has no room: a loss, a relock and a
       second loss of one lane merged into one loss and the relock, relock
       first. A proposal to hold every relock while a loss waits left the
       held frames unjudged and lost the four-event order. In the revised
       queue, an order bit not updated when the older of two losses is
       loaded sends lost, lost, locked. Separately, ``MODE_FIRST`` counted as
       delivering from the relock decision, so a realign write, a disable or
       a FIFO error in cycles 16, 17 or 0 pulsed a loss with no frame
       delivered (an aligner-only run showed it).
     - moderate
     - Two losses and one relock can wait per lane. The older loss keeps its
       frame count, the later one the last delivered count, and one flag says
       whether the oldest waiting record is the relock, updated on every load
       and event. A relock that finds the previous relock's record still
       waiting holds in ``MODE_RELOCK``, still judging frames, until it has
       left, so no third loss can come. A loss needs ``MODE_TRACK`` or a
       delivered frame (lane chapter, Alignment engine; builder chapter, Lane
       slice).
     - Top level, ``pause_lane_events`` (long set): locked, lost, locked
       before, lost, locked, lost, locked after, with the event-order check
       run in every case. The ``MODE_FIRST`` cycles and a second relock held
       inside one pause have no directed case (open).
