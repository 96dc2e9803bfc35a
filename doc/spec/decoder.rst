Reed-Solomon decoder and descrambler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane slice has one ``rs_decoder`` followed by one ``descrambler``. The
decoder works on one frame at a time. Its latency of 13 cycles is below the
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
=======================  ======  =======  =============================================

The data outputs hold their values from ``out_valid`` until step 9 of the next
frame.

Schedule
^^^^^^^^

A 4-bit step counter runs the frame. ``in_valid`` loads the frame register,
the header check and the tag, and sets the counter to 1.

=======  ==================================================================
Step     Work
=======  ==================================================================
1 to 3   Syndromes of both codewords by Horner's rule, five positions per
         step, highest position first. Codeword 1 takes a zero for its
         missing position 14.
4, 5     Codeword 0 enters the key-equation pipeline.
6, 7     Codeword 1 enters. Each pipeline stage holds one codeword for two
         steps.
9, 10    First and second root of codeword 0 applied to the frame register.
         Its flag and count are stored at step 9.
11, 12   The same for codeword 1, stored at step 11.
13       ``out_valid``. The counter returns to 0.
=======  ==================================================================

The pipeline has five stages of one cycle each.

=====  ==========================  ================================================
Stage  Registers                   Content
=====  ==========================  ================================================
1      D, P1, P2, S1 to S4         D = S2^2 + S1 S3, P1 = S2 S3 + S1 S4,
                                   P2 = S2 S4 + S3^2
2      L1, L2, zero flag           L1 = P1/D and L2 = P2/D when D != 0, else
                                   L1 = S2/S1 and L2 = 0
3      c, A, B, checks             c = L2/L1^2, A = S1/L1, B = S2/L1 + S1,
                                   Newton check, L1 != 0
4      X1, X2                      X1 = L1 y and X2 = X1 + L1 with y^2 + y = c,
                                   or X1 = L1 for degree 1
5      X, e, flags                 X1 on even steps and X2 on odd steps,
                                   e = A + B/X, range check
=====  ==========================  ================================================

Each codeword passes every stage twice, on two consecutive steps, and both
passes carry the same flags. Stage 5 uses this to keep one root per pass, so
one inverse and one multiplier serve both roots. Step 9 applies the root kept
at step 8 (X1 of codeword 0), step 10 the one kept at step 9 (X2), and steps 11
and 12 do the same for codeword 1. The root is kept as the locator X itself
and matched against the constants alpha^i of the symbol positions, so no log
table is needed.

An ``in_valid`` before step 13 is outside the contract. It restarts the counter
at step 1, and the frame in progress is lost without an ``out_valid``.

Failure rule
^^^^^^^^^^^^

The decoder gives the outcome of the specification's decoding and failure
rule for every syndrome, but it uses the following equivalent forms to save
multipliers.

* When D != 0, L1 and L2 solve the identities for j = 3 and 4 by
  construction. A degree-1 result (L2 = 0) can never meet j = 2, because
  S2 = L1 S1 together with S3 = L1 S2 makes D zero. So the decoder flags D != 0
  with L2 = 0 and tests nothing else there.
* When D = 0 and S1 != 0, the identities for j = 2 and 3 hold by construction
  (S3 = S2^2/S1), and only S4 = L1 S3 is tested.
* A candidate with L1 = L2 = 0 and nonzero syndromes is flagged. The rule names
  only degrees 1 and 2, and the identities for j = 1 to 4 reject degree 0
  anyway.
* The roots are found in closed form rather than by stepping through the
  positions. For L1 != 0, z^2 + L1 z + L2 has the roots L1 y and L1 (y + 1),
  where y^2 + y = L2/L1^2 is solved by a 16-entry table that also reports
  when no solution exists. L1 = 0 with L2 != 0 is a repeated root and is
  flagged. A root X = alpha^i is position i, and X = alpha^14 in codeword 1
  flags the word. The result is the one a Chien search over positions 0 to
  n - 1 gives, including the count of distinct roots.
* Once the identities hold, Omega(x) = S1 + (S2 + L1 S1) x and L'(x) = L1, so
  Forney reduces to e = A + B/X.
* The values of a word that passes are never zero, so they are not tested. For
  degree 1 (D = 0), B = 0 and e = S1^2/S2 with S1 and S2 nonzero. For degree 2,
  D != 0, and S1, S2 fix e1 and e2 uniquely (X1 != X2, both nonzero). A zero
  e2 would give S_j = e1 X1^j and so D = 0.

A flagged word goes out exactly as received and counts no corrections.
Corrections in the parity symbols are counted but not applied, because the
parity does not leave the decoder.

Triplicated state
^^^^^^^^^^^^^^^^^

Only the step counter is control state. Its three copies are ``tmr_register``
instances ``copy_a``, ``copy_b`` and ``copy_c``. ``step_voter`` votes them, that
vote drives the data path, and ``rs_decoder_next`` computes the next step once
from it for all three copies. The frame register, syndromes, pipeline and
result flags are data, and a flip in one of them spoils at most one frame.

=============  ====  ======  ===================================
Register       Bits  Copies  Next state
=============  ====  ======  ===================================
``state_reg``  4     3       ``rs_decoder_next``, about 7 LUTs
=============  ====  ======  ===================================

Note that ``read_slang`` flattens the design unless it is given
``--keep-hierarchy``. Without it the three copies are merged by synthesis, so
every synthesis run of this unit must keep the hierarchy.

Descrambler
^^^^^^^^^^^

The descrambler keeps the last 23 received data bits as ``history``, the newest
in bit 0, the same order as the reference model. With the stream taken oldest
first as ``{history, in_data}``, output bit n is the XOR of stream bits n,
n + 18 and n + 23. ``history`` is loaded with ``in_data[22:0]`` on every
``in_valid``. The decoder passes every frame it receives, delivered or not, so
the descrambler sees every frame the aligner frames. Reset clears ``history``
to zero.

===============  ======  =======  ==================================
Port             Dir     Width    Use
===============  ======  =======  ==================================
``in_valid``     in      1        from ``rs_decoder`` ``out_valid``
``in_data``      in      84       corrected, scrambled
``in_tag``       in      ``TAG``
``out_valid``    out     1        one cycle after ``in_valid``
``out_data``     out     84       descrambled, held until the next frame
``out_tag``      out     ``TAG``
===============  ======  =======  ==================================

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

Out-of-context runs use ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5`` with
``--freq 96.2 --placer static`` on the LFE5U-85F, speed grade 7.

=================  =====  ===========  ============================
Unit               LUT4   Flip-flops   Fmax after routing, seed 1/2
=================  =====  ===========  ============================
``rs_decoder``     688    274          142.1 / 132.9 MHz
``descrambler``    84     109          633.7 MHz
one lane           772    383
=================  =====  ===========  ============================

The requirements estimate about 900 LUTs per lane for the decoder and
descrambler (14,400 for sixteen lanes). Of the decoder, the syndromes take
about 245 LUTs and the frame register with its correction about 120, and the
key-equation pipeline most of the rest.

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
``tb_rs_decoder``    2,000 clean frames with some bad headers, every single-       121,216 frames, no
                     symbol error in both codewords, 20,000 double errors, the     failure, latency 13 on
                     review's finding 6 (alpha^3, alpha^5, 1 at positions 0 to     every frame
                     2, degree-1 locators failing j = 2 and j = 4, a repeated
                     root, a root at position 14 of codeword 1 alone and with a
                     second error), 30,000 frames of 3 to 8 wrong symbols per
                     codeword, all 65,536 syndromes for both code lengths, 3,000
                     upsets in one controller copy, gaps, reset in mid-frame
``tb_rs_decoder``    the same frames against ``frame_decode`` of the model         no mismatch
with the model
``tb_descrambler``   5,000 frames from reset with gaps, resynchronisation after    5,300 frames, no failure,
                     23 bits from an unknown sender state, reset in mid-stream     no model mismatch
``tb_secded72``      every single and double error on 8 words, single errors on    25,248 checks
                     64 words, a triple error with syndrome 73
``tb_8b10b``         known groups, all 256 data and 12 K characters at both        2,622 checks
                     disparities, round trip, every 10-bit group at both
                     disparities
``tb_coding_model``  the four modules against the model                            31,530 comparisons, no
                                                                                   mismatch
===================  ============================================================  =========================

Each bench was seen to fail on a planted fault: the range check, the Newton
check, the start step, the parent voter and a descrambler tap in the RS
benches, and a SECDED syndrome bound, a 5b/6b table entry and the K28 group
inversion in the coding benches. No gate-level simulation of these units was
run.
