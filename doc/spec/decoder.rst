Reed-Solomon decoder and descrambler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane slice has one ``rs_decoder``, whose corrected data goes to the
elink decoder, still scrambled. The decoder works on one frame at a time. Its latency of 13 cycles is below the
18-cycle frame period, so a frame has left before the next one arrives and no
register ever holds two frames. The 116 bits after the header are loaded into
a frame register, the two codewords are decoded through one shared pipeline,
and the corrections are written back into the frame register in place.
``out_data`` is taken straight from that register.

=======================  ======  =======  =============================================
Port                     Dir     Width    Use
=======================  ======  =======  =============================================
``clk``                  in      1        core clock
``reset``                in      1        synchronous, clears the step counter
``in_valid``             in      1        one frame, at most once every 18 cycles
``in_frame``             in      120      lane frame, header in bits 119:116
``in_tag``               in      ``TAG``  carried to ``out_tag`` unchanged
``out_valid``            out     1        13 cycles after ``in_valid``
``out_data``             out     84       corrected data, still scrambled
``out_tag``              out     ``TAG``
``out_header_ok``        out     1        header equal to ``4'b0101``
``out_uncorrectable``    out     1        either codeword flagged
``out_corrected``        out     3        symbols corrected in both codewords, 0 to 4
``out_fix``              out     1        steps 9 to 12, a root of a corrected codeword
``out_fix_word``         out     6        word of the frame holding its symbol, one-hot
``out_fix_symbol``       out     5        place of the symbol in the word, one-hot
``out_fix_value``        out     4        bits corrected, the first sent in bit 3
=======================  ======  =======  =============================================

The data outputs are valid in the ``out_valid`` cycle and hold their values
until the next ``in_valid``. The elink decoder reads ``out_data[79:50]`` in
the fifth cycle after ``out_valid``, so both the hold and the latency of 13
cycles are part of the contract. The fix outputs name each root as it is
applied, parity symbols included, for the aligner's edge votes. The words are
the six 20-bit words of the frame, and symbol s is the (s + 1) mod 5-th of
word (s + 1) / 5, after the header in word 0. The second root of a codeword
with a single error names no symbol (``out_fix_symbol`` zero). ``in_frame`` is
sampled in the ``in_valid`` cycle only, but in that cycle it and ``in_valid``
also feed the first syndrome step through one Horner sum, so both should come
straight from registers or shallow logic (in ``lane_slice`` they come from
``frame`` and a decode of the voted aligner state).

Schedule
^^^^^^^^

A 4-bit step counter runs the frame. ``in_valid`` loads the frame register,
the header check and the tag, and sets the counter to 1.

=======  ==================================================================
Step     Work
=======  ==================================================================
0        Frame loaded. Codeword 0 takes its first three positions straight
         from ``in_frame``.
1 to 5   Syndromes by Horner's rule, highest position first, three positions
         per step for each codeword. Codeword 0 ends in step 4, codeword 1
         in step 5. Codeword 1 starts with a zero for its missing position
         14.
5, 6     Codeword 0 enters the key-equation pipeline.
7, 8     Codeword 1 enters. Each pipeline stage holds one codeword for two
         steps.
9, 10    First and second root of codeword 0 applied to the frame register
         and named on the fix outputs. Its flags are kept at step 9.
11, 12   The same for codeword 1. Count and flag of the frame are formed at
         step 11.
13       ``out_valid``. The counter returns to 0.
=======  ==================================================================

The pipeline has four stages of one cycle each.

=====  ==========================  ================================================
Stage  Registers                   Content
=====  ==========================  ================================================
1      D, P1, P2, S1 to S4         D = S2^2 + S1 S3, P1 = S2 S3 + S1 S4,
                                   P2 = S2 S4 + S3^2
2      L1, c, flags                L1 = P1/D and c = P2 D/P1^2 when D != 0, else
                                   L1 = S2/S1 and c = 0, Newton check
3      X1, X2, A, B, checks        X1 = L1 y and X2 = X1 + L1 with y^2 + y = c,
                                   A = S1/L1, B = S2/L1 + S1, L1 != 0
4      locator, value, flags       e = A + B/X, range and value checks
=====  ==========================  ================================================

Each codeword passes every stage twice, on two consecutive steps, and both
passes carry the same flags. Stage 5 uses this to keep one root per pass, so
one inverse and one multiplier serve both roots. Step 9 applies the root kept
at step 8 (X1 of codeword 0), step 10 the one kept at step 9 (X2), and steps 11
and 12 do the same for codeword 1. The root is kept as the place of its
symbol in the frame, a one-hot word and a one-hot place in the word, looked
up from the codeword and the locator X in a constant table in stage 4, so no
log table is needed and a symbol is hit by an AND of one word bit and one
place bit.

An ``in_valid`` before step 13 is outside the contract. It restarts the counter
at step 1, the frame in progress is lost without an ``out_valid``, and the new
frame is decoded normally. In the load cycle the frame port takes priority over
the step decodes in the syndrome selection, so the new frame never mixes with
the old one.

Failure rule
^^^^^^^^^^^^

The decoder gives the outcome of the specification's decoding and failure
rule for every syndrome, but it uses the following equivalent forms to save
multipliers.

* When D != 0, L1 and L2 = P2/D solve the identities for j = 3 and 4 by
  construction. A degree-1 result (L2 = 0, so P2 = 0) can never meet j = 2,
  because S2 = L1 S1 together with S3 = L1 S2 makes D zero. So the decoder
  flags D != 0 with P2 = 0 and tests nothing else there.
* When D = 0 and S1 != 0, the identities for j = 2 and 3 hold by construction
  (S3 = S2^2/S1). The one left, S4 = L1 S3 with L1 = S2/S1, holds exactly
  when P1 = S1 S4 + S2 S3 is zero, so no product is spent on it.
* A candidate with L1 = L2 = 0 and nonzero syndromes is flagged. The rule names
  only degrees 1 and 2, and the identities for j = 1 to 4 reject degree 0
  anyway.
* The roots are found in closed form rather than by stepping through the
  positions. For L1 != 0, z^2 + L1 z + L2 has the roots L1 y and L1 (y + 1),
  where y^2 + y = c = L2/L1^2 is solved by a 16-entry table that also reports
  when no solution exists. c is formed as P2 D/P1^2, which equals L2/L1^2
  and does not wait for L1. For c = 0 the table gives y = 1, so a single
  error needs no separate path (X1 = L1). L1 = 0 with L2 != 0 is a repeated
  root and is flagged. Each root X becomes position log X, and position 14 in
  codeword 1 flags the word. The result is the one a Chien search over
  positions 0 to n - 1 gives, including the count of distinct roots.
* Once the identities hold, Omega(x) = S1 + (S2 + L1 S1) x and L'(x) = L1, so
  Forney reduces to e = A + B/X.
* The values of a word that passes are never zero, so they are not tested. For
  degree 1 (D = 0), B = 0 and e = S1^2/S2 with S1 and S2 nonzero. For degree 2,
  D != 0, and S1, S2 fix e1 and e2 uniquely (X1 != X2, both nonzero). A zero
  e2 would give S_j = e1 X1^j and so D = 0.

A flagged word goes out exactly as received and counts no corrections.
Corrections in the parity symbols are counted but not applied, because the
parity does not leave the decoder.

Structure
^^^^^^^^^

The frame arrives at most once every 18 cycles, so the decoder spends its
time rather than logic wherever the output step allows it. We measured each
choice on the whole unit with the per-unit command given under Results,
because the LUT mapper merges neighbouring logic and a block measured alone
can mislead by 10 to 20 LUT4. The mapper's own noise is about 5 LUT4 either
way, even for a renamed signal.

* The syndromes take three positions per step for both codewords. A Horner
  step with five positions (four sums of 36 bits) was the largest single cost,
  and the 3:1 selection of its terms from ``received`` nearly doubled it.
  Three positions per step need five steps, which fits only because codeword
  0 takes its first step from ``in_frame`` in the load cycle and the key
  equation has four stages instead of five.
* The syndrome registers are cleared with the load. Codeword 0, which is
  summed in the load cycle, has its feedback forced to zero instead.
* Stage 2 forms c from P2, D and P1 directly, which costs one product more
  than L2 = P2/D but lets the roots follow in the next stage. That removes a
  stage, and the freed step pays for the narrow syndromes.
* The Newton check for D = 0 reads P1 = 0 instead of a product.
* The GF(16) product is written as a polynomial product and a reduction, and
  the inverse and the half-root as constant tables. Mapped alone, a product
  then takes 12 LUT4 instead of 15 (13 when mapped for area) and the inverse
  4 instead of 7.
* ``rs_decoder_next`` gives the step decodes as well as the next state, and
  it and ``step_voter`` are instances with ``keep_hierarchy``. In one
  intermediate version the flattened voter was spread into the data path and
  cost 58 LUT4. In the final one the attributes change the count by no more
  than the mapper's noise (532 to 540 LUT4 without them, 535 with), and they
  stay to keep the effect from returning.

These ideas were measured and dropped:

* A group register per syndrome step and codeword, copied from
  ``received`` a step early and zero otherwise, so that the terms are an OR
  instead of a selection (503 against 535 LUT4 for the whole unit, 363
  against 259 flip-flops). Sixteen lanes would add 1,664 flip-flops for 512
  LUT4. A full netlist with 73.8 % of the device's flip-flops in use kept the
  placer's legaliser busy for over 40 minutes, where one at 69.8 % took about
  two, so flip-flops are not traded for LUTs at this size.
* P1 from one product less (Karatsuba). It changed the unit by -5 and +11
  LUT4 in two versions, which is within the mapper's noise.
* One Horner engine for both codewords. Its 6:1 term selection cost as much
  as the second engine (219 against 216 LUT4 for the syndromes alone).
* A correction that turns the locator into a symbol index once and decodes
  the index. It took 17 LUT4 more than the 21 comparators (33 more with a
  relaxed delay target), because the mapper already shares the comparators.

Two more were measured with the flow's mapping (``flow/map_area.ys``), on
the unit's own module:

* A locator register per codeword, zero unless its root is applied in the
  next step, so that a symbol hit compares four bits and needs no step
  decode. The module stayed at 508 LUT4, with three flip-flops more.
* Codeword 1 with two positions per step over the load cycle and steps 1 to
  6, which its later entry into the key equation leaves room for. This gave
  507 LUT4 against 508, within the mapper's noise.

The correction therefore stays as it was, with 84 LUT4 for the in-place XOR
on the data symbols and about 34 for the symbol hits. The value stage shares
one multiplier and one inverse between the two roots, as before.

Triplicated state
^^^^^^^^^^^^^^^^^

Only the step counter is control state. Three ``tmr_register`` copies
(``copy_a``, ``copy_b``, ``copy_c``) are loaded from one next state, which
``rs_decoder_next`` computes from the voted step. The parent votes the three
copies once (``step_voter``), and that vote alone drives the data path. The
frame register, syndromes, pipeline and result flags are data, and a flip in
one of them spoils at most one frame.

====================  ====  ======  =================================
Register              Bits  Copies  LUT4 (measured)
====================  ====  ======  =================================
``state_reg``         4     3       4 voter, 17 next state and decodes
====================  ====  ======  =================================

Note that ``read_slang`` flattens the design unless it is given
``--keep-hierarchy``. Without it the three copies were merged by synthesis
(251 instead of 259 flip-flops), so every synthesis run of this unit must keep
the hierarchy.

Descrambling
^^^^^^^^^^^^

The corrected data leaves the decoder still scrambled and goes straight to
the ``elink_decoder``. That decoder reads characters 0 to 2 (``out_data[79:50]``)
in place, 1, 3 and 5 cycles after ``out_valid``, and keeps bits 49:0 for the
rest of its frame time. There is no separate descrambler. The elink
decoder takes the frame one 10-bit character at a time anyway, so it
descrambles each character on its way into the bit window, and the four
slow-control bits when the frame arrives. This takes 10 XOR gates for the
characters and 4 for the slow-control bits instead of 84, at the cost of a
23-bit tail register and its load multiplexer.

The rule is the specification's, over the stream of received data bits with
d[83] of each frame first: u(k) = t(k) ^ t(k-18) ^ t(k-23). Bit j of
character g (frame bit 70 - 10g + j) needs the stream bits 18 and 23 places
earlier, which all lie in the 23 bits before the character's first bit. The
decoder keeps those 23 bits as ``tail``:

* every frame, delivered or not, loads ``tail`` with its own slow-control bits
  and the last 19 data bits of the frame before, which is still held in that
  cycle,
* every character load of a delivered frame shifts the character's ten
  scrambled bits into ``tail``,
* the slow-control bits of a frame are descrambled on arrival from the new
  frame and bits 22 to 14 of the held frame before, and registered.

A frame that is not delivered has no character loads, and the next frame
reloads the tail from the held data, so the descrambler state follows every
frame the decoder passes, as the specification requires. Reset clears the
held frame, so the first frame after reset is descrambled against a zero
history, as before. The rule needs each delivered frame's character loads to
end before the next frame arrives, which the spacing rule of the history
queue (last load in cycle 15) already guarantees.

Coding modules
^^^^^^^^^^^^^^

The shared modules in ``rtl/coding/`` are combinational and have the ports
given in the specification. Two behaviours that the specification leaves open
are fixed here.

* ``decode_8b10b`` accepts a group exactly when encoding its decoded value
  gives the group back at some starting disparity. ``code_error`` is asserted
  when neither disparity gives it, and ``disparity_error`` when only the other
  disparity does. ``rd_out`` follows the sub-block rule on the received group
  (000111 and 0011 leave it positive, 111000 and 1100 negative), also for a
  group in error. ``data`` and ``k`` have no meaning when ``code_error`` is
  asserted.
* ``secded72_decode`` asserts ``corrected`` for every single error, also in a
  check bit or in bit 71, where the data is already right.

The reference model agrees with both choices on every 10-bit group and on
random SECDED words. Synthesized alone with ``synth_ecp5 -nowidelut``, the
modules take the following LUTs.

=====================  =====
Module                 LUT4
=====================  =====
``secded72_encode``    88
``secded72_decode``    180
``encode_8b10b``       86
``decode_8b10b``       117
=====================  =====

Results
^^^^^^^

Out-of-context runs use ``flow/ooc.sh``, which runs ``synth_ecp5 -nowidelut``
and ``nextpnr-ecp5`` with ``--freq 96.2 --placer static --seed 1`` on the
LFE5U-85F, speed grade 7.

=================  =====  ===========  ==================
Unit               LUT4   Flip-flops   Fmax after routing
=================  =====  ===========  ==================
``rs_decoder``     535    259          122.4 MHz
``descrambler``    84     109          625.0 MHz
one lane           619    368
=================  =====  ===========  ==================

The requirements estimate about 900 LUTs per lane for the decoder and
descrambler (14,400 for sixteen lanes). The measured 619 per lane (9,904 for
sixteen) includes the 21 LUT4 of the next state, decodes and voter. The
descrambler took one LUT4 per output bit, the least a parallel three-input
XOR can take, which is why descrambling later moved into the elink decoder
(see below).

The structure above replaced one with five syndrome positions per step and a
five-stage key equation. Both were synthesized with the per-unit command

::

    TMPDIR=/tmp yosys -p "read_slang <packages> <RTL> --top rs_decoder --keep-hierarchy;
        synth_ecp5 -top rs_decoder -nowidelut; stat"

with the packages first and then the RTL files in the order of ``RTL`` in the
Makefile.

=============================  ==========  ==========
``rs_decoder``                 Before      After
=============================  ==========  ==========
LUT4, whole unit               688         535
Flip-flops                     274         259
LUT4, own module only          631         514
Fmax after routing             142.1 MHz   122.4 MHz
=============================  ==========  ==========

"Own module only" sets ``keep_hierarchy`` on every module, as ``make
breakdown`` does, and counts ``rs_decoder`` alone. Before the change the voter
and the next state were flattened into the unit, which is why the whole unit
then took 46 LUT4 more than its parts (642).

In the full design ``make breakdown`` gives per lane 523 LUT4 for
``rs_decoder``, 18 for ``rs_decoder_next`` and 4 for ``step_voter`` (545),
against 635, 7 and 4 (646) before. Over sixteen lanes that is 1,616 LUT4 less,
and the breakdown total falls from 67,873 to 66,257 LUT4.

Both figures overstate what the chip gains. The mapper works to the critical
path of the module it maps, and a unit synthesized alone has a short one
(seven LUT levels here), so much of its logic is mapped for depth. In the
flattened design the decoder has slack and maps smaller, before as after.
With the delay target relaxed (``scratchpad -set abc9.D 20000`` ahead of
``synth_ecp5``) the unit takes 598 LUT4 before and 530 after, and ``lane_slice``
alone 3,474 before and 3,414 after. ``make synth`` of the whole design went
from 63,877 to 62,883 LUT4, and the packed design from 78,425 to 77,431 of
83,640 logic cells (93.8 % to 92.6 %). The saving that counts for routing is
therefore 994 LUT4, or 62 per lane.

``in_valid`` now reaches the syndrome registers through five LUT levels
instead of two. ``lane_slice`` out of context misses 96.2 MHz before and after
(93.4 and 90.0 MHz in one run each), both times on the same block builder
path, and the decoder's load-cycle path is not the critical one. Place and
route of the full design was not run after this change.

Descrambling results
^^^^^^^^^^^^^^^^^^^^

The figures below compare ``main`` at 06ee7f9 with the same tree after the
change, each with ``make ooc`` (flow mapping, seed 1), ``make synth`` and
``make pack-check``. The descrambler was never an out-of-context unit, so its
row is the module as ``lane_slice`` instantiates it (``TAG`` of 3).

=============================  =====  =====  =======  ====  ============  ==========
Unit                           LUT4   CCU2C  DPR16X4  FF    TRELLIS_COMB  Fmax (MHz)
=============================  =====  =====  =======  ====  ============  ==========
``elink_decoder``, before      402    15     6        447   482           105.98
``descrambler``, before        84     0      0        111
``elink_decoder``, after       441    15     6        528   521           100.10
``lane_slice``, before                                2635  3933          93.43 core
``lane_slice``, after                                 2605  3892          96.24 core
=============================  =====  =====  =======  ====  ============  ==========

Counted as packed cells (LUT4 + 2 CCU2C + 6 DPR16X4), the elink decoder and
the descrambler of one lane went from 552 to 507, and from 558 to 528
flip-flops. The 30 flip-flops come from reading characters 0 to 2 in place
from the RS decoder. ``rs_decoder`` itself is unchanged (529 LUT4 with its
control and voter, 259 flip-flops, 116.84 MHz). For the whole design, ``make
synth`` went from 59,373 to 58,668 LUT4 and from 50,725 to 50,245
flip-flops, and the packed design from 77,679 to 76,974 of 83,640 logic
cells.

The ``lane_slice`` core clock meets 96.2 MHz in this one run, where it
missed before. Both are single runs, so the gain may be placement noise. The
capture clock passes in both (180.5 and 174.8 MHz).

Verification
^^^^^^^^^^^^

The unit benches are run by ``make -C tb/unit/rs`` and ``make -C
tb/unit/coding`` (targets ``lint``, ``test``, ``model``, ``mutants`` and, for
the decoder, ``ooc``). The decoder bench holds its own golden decoder, written
step by step from the rule, and a bounded-distance oracle that looks up every
error pattern of weight 2 or less over the valid positions. Every frame is
checked against both, and the two must agree.

===================  ============================================================  =========================
Bench                Content                                                       Result
===================  ============================================================  =========================
``tb_rs_decoder``    2,000 clean frames with some bad headers, every single-       121,264 frames, no
                     symbol error in both codewords, 20,000 double errors, the     failure, latency 13 on
                     review's finding 6 (alpha^3, alpha^5, 1 at positions 0 to     every frame
                     2, degree-1 locators failing j = 2 and j = 4, a repeated
                     root, a root at position 14 of codeword 1 alone and with a
                     second error), 30,000 frames of 3 to 8 wrong symbols per
                     codeword, all 65,536 syndromes for both code lengths, 3,000
                     upsets in one controller copy, gaps, reset in mid-frame,
                     48 restarts by an early ``in_valid`` in steps 1 to 12;
                     every frame's fix outputs in steps 9 to 12 against the
                     symbols the golden decoder corrects, parity included
``tb_rs_decoder``    the same frames against ``frame_decode`` of the model         no mismatch
with the model
``tb_secded72``      every single and double error on 8 words, single errors on    25,248 checks
                     64 words, a triple error with syndrome 73
``tb_8b10b``         known groups, all 256 data and 12 K characters at both        2,622 checks
                     disparities, round trip, every 10-bit group at both
                     disparities
``tb_coding_model``  the four modules against the model                            31,530 comparisons, no
                                                                                   mismatch
===================  ============================================================  =========================

Each bench was seen to fail on a planted fault: the range check, the Newton
check, the start step and the parent voter in the RS benches, and a SECDED
syndrome bound, a 5b/6b table entry and the K28 group inversion in the coding
benches. The restart frames were seen to fail with the frame port OR-ed with
the step decodes instead of taking priority, and the check of the fix
outputs with the symbol places rotated by one and with the roots of steps 9
and 11 left out. Descrambling is checked by the elink decoder's benches
against the model, from a random sender scrambler state and with undelivered
frames, and by the top-level bench. Its planted faults are listed with those
benches. No gate-level simulation of these units was run.
