Release verification
====================

The top-level testbench in ``tb/top`` is the reference for behaviour. At a
release the requirements (FPGA) ask for three more results, and each has its
own flow that reuses the testbench or its stimulus:

* a short four-state run in Icarus with no unknown control output after reset;
* the smoke case passing on the synthesised netlist;
* 90 % of the RTL lines covered by the testbench.

Each flow is a make target in its own folder under ``tb/`` and writes only to
``build/verif/``. All three read the files of the ``fla_top`` hierarchy and
nothing else from ``rtl/``. The list is resolved by Verilator from the library
folders, as the testbench build does, by ``tb/coverage/design_files.py``.
While ``rtl/core/fla_core.sv`` does not exist, every flow uses the stand-in in
``build/tb/standin`` and says so. ``STANDIN=folder`` selects another one.

Four-state run
--------------

``tb/fourstate/fourstate_tb.sv`` instantiates ``fla_top`` with the ``sim/ecp5``
models and drives its pins. The bench runs at ``1ns/1fs`` and the models carry
their own ``1fs/1fs`` timescale, which Icarus needs for the PLL and delay
arithmetic. The RTL has no delays and no timescale.

================  ===========================================================
Pin               Stimulus
================  ===========================================================
``bc_clk``        24.948 ns period, as in the top-level testbench, so that
                  every PLL period is a whole number of femtoseconds
``lane[n]``       PRBS7 at 480.96 Mb/s, lane n delayed by n x 130 ps
``return_in``     K28.5 idles of alternating disparity at 100.2 Mb/s
``trigger_in``    A low, B high
``reset_n``       low for ``RESET_US`` (1 us, as in the top-level testbench),
                  which ends before the core clock starts
``flash_miso``    high
================  ===========================================================

A small VPI library (``fourstate.c``) collects the watched signals by name at
time zero. The groups are listed in ``tb/fourstate/watch.txt``:

==================  =========================================================
Group               Signals
==================  =========================================================
outputs             every output port of ``fla_top``
control copies      ``state_q`` of every ``copy_a``, ``copy_b`` and ``copy_c``
resets              ``fla_top.rst_*``, every ``rst_*`` below it, the
                    supervisor releases and ``divider_reset``
handshakes          every net or variable whose name contains ``valid``
==================  =========================================================

The bench waits for ``fla_top.running``, which the supervisor raises with the
last domain release, and then for two bunch-crossing periods so that every
reset synchroniser has followed. From then on it samples every watched signal
on each falling edge of ``clk_core`` for ``WINDOW_US`` (4 us). Any X or Z bit
is reported once, with the hierarchical name, the first time and the value.
The run fails when:

* a signal was unknown at any sample;
* a pattern matches no signal, or an instance of a ``*_ctrl`` module has no
  watched ``state_q`` (a copy named outside the pattern);
* ``running`` is not high within ``TIMEOUT_US`` (30 us).

The DP16KD model starts with X in every word, while the configured device
holds zeros. The bench therefore writes zero to every DP16KD memory at time
zero, and ``+ram_x`` leaves them unknown.

``make -C tb/fourstate plant`` forces X on
``fla_top.supervisor.copy_b.state_q`` after the release and passes only if
the run fails and names that signal. The voted outputs stay known, which also
shows the vote masking one unknown copy.

Gate-level smoke
----------------

``tb/gate/Makefile`` runs these steps:

1. ``flow/synth.sh`` on the design files, run from the top folder and
   writing ``build/verif/gate/synth/fla_top.json``. ``SYNTH_JSON`` can name
   the root flow's JSON instead.
2. ``yosys write_verilog -noattr`` after deleting the ``$scopeinfo`` records,
   which keeps the ECP5 cell instances and the kept ``*_ctrl`` hierarchy. The
   DELAYF instances are renamed without dots (``rename -unescape``), and
   ``probes.vh`` is inserted at the end of ``fla_top`` (see Probes below).
3. Verilator on the netlist with the testbench sources of ``tb/top``
   unchanged, compiled at ``GATE_OPT`` (``-O0``). LUT4, TRELLIS_FF, CCU2C,
   TRELLIS_DPR16X4, PFUMX and L6MUX21 come from the cell models installed
   with yosys (``common_sim.vh`` and ``ccu2c_sim.vh``, included in place by
   ``ecp5_cells.v``). The black boxes (PLL, DELAYF, gearboxes, DP16KD and the
   rest) come from ``sim/ecp5``.
4. The smoke case on the netlist, and again on an RTL bench built by the
   ``tb/top`` Makefile in ``build/verif/gate/rtl``. Both runs save their link
   words, which must be equal word for word.

The installed ``cells_sim.v`` is not read as a whole. Its DP16KD is an empty
black box that duplicates the project model, and it includes ``cells_ff.vh``
and ``cells_io.vh`` a second time. Verilator reports both as MODDUP warnings,
which ``-Wno-fatal`` would let pass with either DP16KD in use. Verilator
ignores the ``specify`` blocks of the cell models, so the run is zero-delay.
``public.vlt`` makes ``lane_q``, ``sclk_left`` and ``sclk_right`` visible for
the capture check, the domain resets, the DELAYF taps and the probes. The
other signals of the netlist stay private, because ``--public-flat-rw`` on
every cell instance makes the symbol table far larger.

At ``-O2`` the C++ of the netlist model did not finish compiling in the
earlier attempt (below). At ``-O0`` the bench builds in 7 to 10 minutes and
the smoke case runs as fast as on the RTL bench, so ``-O0`` is the default.

``make -C tb/gate plant`` swaps the first two gearbox bits of output pair 0
in a copy of the netlist. The target passes only if that run differs from the
RTL run.

Probes
^^^^^^

The bench looks up some signals by their RTL path through VPI. In the
netlist these are either merged into other nets by synthesis or sit under a
kept instance whose name contains dots, which Verilator registers only in
escaped form (``fla_top.\left_reset.copy_a``). ``probes.sv`` and
``probes.vh`` rebuild them under the RTL paths from nets that synthesis kept.
They only read the netlist.

==========================================  ===================================
Bench path                                  Rebuilt from
==========================================  ===================================
``fla_top.core.rst_left``, ``rst_right``,   ``core.rst_left``, ``core.rst_right``
``rst_out``                                 and ``core.rst_out``, the kept
                                            outputs of their reset stages
``fla_top.<domain>_reset.copy_x.stages``    the copy's ``state_q`` net
``fla_top.core.cmd_toggle``                 ``core.cmd_toggle``
``fla_top.core.cmd_valid``                  vote of bit 0 of the three
                                            ``command_receiver`` copies
``fla_top.core.lanes[n].slice.align.tap``   vote of bits 22:16 of the three
                                            aligner copies of lane n
``fla_top.core.lanes[n].slice.capture.``    ``core.lanes[n].slice.wr_en`` and
``wr_en`` and ``wr_word``                   ``wr_word``, the nets that feed the
                                            elastic FIFO of lane n
==========================================  ===================================

The aligner's own ``tap`` net survives synthesis as a name without a driver,
so the probe takes the tap field from the copies. A change of the aligner's
state layout shows as a failing tap check on the netlist. The capture words
are read at the slice, where every bit of ``wr_word`` and ``wr_en`` is the
output of a LUT4 or TRELLIS_FF. The ``stages``
probes can be read but not written, so ``domain_reset`` and ``set`` on them
have no effect on the netlist.

The DELAYF model registers its ``%m`` path with the bench, which reads the
starting tap through VPI under that path before the clocks start. For an
instance named ``\lane_inputs[0].lane_cell.delay`` the path has plain dots and
matches no scope, so the bench took every starting tap as 0 and drove each
lane with 1.6 ns (64 taps) too little delay until the aligner first moved its
tap. This changed the order in which the lanes locked and hence the link
words, and the renaming in step 2 removes it.

Line coverage
-------------

``tb/coverage/Makefile`` builds the top-level testbench with the ``tb/top``
Makefile into ``build/verif/coverage``, adding ``--coverage-line`` and a hook
(``coverage_hook.sv`` and ``.cpp``). The hook is bound into ``fla_top`` and
writes the counts from a ``final`` block, because the harness does not write
them and its context is gone once ``main`` returns. The cases in ``CASES``
(default ``smoke``) run side by side, at most ``RUN_JOBS`` (6) at a time,
each with its own count file. An entry ``case+file`` appends that fault file
to the case, as the fault runs of ``tb/top`` do. The ``long`` target runs
every case of the long top-level set and its two fault runs, but not the
planted cases, which fail on purpose. The files are merged with
``verilator_coverage`` and exported as lcov data, and ``coverage_report.py``
prints lines and hits per file under ``rtl/``, then the numbers of the lines
not run in each file. A line counts as covered when any instance executed
it. ``sim/``, ``tb/`` and the
stand-in are left out. The target fails below ``THRESHOLD`` (90 %).

Verilator places line points only on statements in procedural blocks of
modules. Files with nothing but continuous assignments and instances
(``fla_top.sv``, ``vote3.sv`` and others) have no points, and with Verilator
5.046 neither have the functions in packages. These files are listed as
``none`` and are not counted. No line is excluded from the count.

Running
-------

=================================  ==========================================
Command                            Passes when
=================================  ==========================================
``make -C tb/fourstate run``       no watched signal is unknown after release
``make -C tb/fourstate plant``     the forced X is reported by name
``make -C tb/gate smoke``          the smoke case passes on the netlist and
                                   the link words equal the RTL run
``make -C tb/gate plant``          the swapped pair differs from the RTL run
``make -C tb/coverage report``     total line coverage is at least
                                   ``THRESHOLD``
``make -C tb/coverage long``       as ``report``, over every case of the
                                   long set and the two fault runs
=================================  ==========================================

Variables: ``WINDOW_US``, ``TIMEOUT_US``, ``RESET_US`` and ``PLANT`` for the
four-state run, ``SYNTH_JSON``, ``SYNTH_SCRIPT``, ``GATE_OPT`` (compiler
optimisation, ``-O0``) and ``CASE`` for the gate run, ``CASES``,
``RUN_JOBS`` and ``THRESHOLD`` for coverage, ``JOBS`` (compiler processes)
for the gate and coverage builds, and ``BUILD`` and ``STANDIN`` for all.

What the flows do not cover
---------------------------

* The four-state run covers only the start from power-up, with lanes that
  never lock and no register access. A domain reset alone, a clock loss and
  the states after lock are not visited. Data registers are not watched,
  because they are not reset.
* The gate run is functional. It has no cell or routing delays, and it checks
  synthesis only, not packing or place and route. Both runs use the same
  primitive models, so errors in those models are not found. The fault
  injection cases are not run on the netlist, because they name RTL
  registers that synthesis renames.
* Line coverage says nothing about branches, toggles or values, and an
  ``always_comb`` block counts as covered whenever it evaluates.

Results
-------

The four-state run now passes in CI: at commit e1d2ae0 (CI on a clean
clone) no watched signal is unknown after the release, and the planted X is
reported. The aligner's data
registers are reset and the engine's error count is zero without an RS result,
so that no unknown frame bit reaches the copied input registers.

The runs below are those of commit 5537f05, with its RTL unchanged. The gate
run and coverage have been repeated since, last on 945c850 (RTL of 7741923),
with the figures in the README and ``runs/full-6d00831``. The flows carried the changes
of this section (the capture probes, the build folder and the working folder
of the gate synthesis) and the list of lines not run in the coverage report.
The machine was shared with other jobs at a load of 4 to 11.

==========================================  ===============================  ==============
Run                                         Result                           Time
==========================================  ===============================  ==============
``make synth`` (root flow)                  58,970 LUT4, 61,730 TRELLIS_FF,  475 s
                                            2,237 CCU2C, 1,204
                                            TRELLIS_DPR16X4, 140 DP16KD
``make gate-smoke JOBS=6`` (synthesis       ``smoke: 66 passed, 0 failed``,  780 s in all,
already done)                               as on the RTL bench, 23,669      bench build
                                            link words equal to the RTL run  388 s, run 85 s
``make -C tb/gate plant JOBS=6``            passes: the planted netlist      508 s in all
(root flow's JSON)                          fails 10 of 42 checks (421 code
                                            errors, 147 realignments on the
                                            link) and differs from byte 1
``make -C tb/gate synth``                   passes, JSON identical to the    446 s
                                            root flow's
``make coverage`` (``RUN_JOBS=6``)          97.2 % (1,834 of 1,887 lines in  1,596 s in all,
                                            41 files), passes                bench build
                                                                             217 s, runs 18
                                                                             to 1,378 s
==========================================  ===============================  ==============

The smoke case had gained checks on the sampled stream, which read
``wr_en`` and ``wr_word`` of every ``lane_capture`` through VPI. Those names
are not scopes in the netlist, so on the gate bench the lookup check and the
first-frame search of the four watched lanes failed. The probes now give
both signals from the slice nets that feed each FIFO (Probes), and the checks
run on the netlist as they do on the RTL. To see that the probes are read, a
copy of them with the nibbles of every word rotated was built once by hand.

=================================  ==============================  ==============================
Gate bench on the 5537f05 netlist  ``smoke`` summary               Failing checks
=================================  ==============================  ==============================
probes of commit 5537f05           ``61 passed, 5 failed``         lookup of the capture words,
                                                                   first frame of lanes 3, 5, 10
                                                                   and 15 not found
capture probes, nibbles rotated    ``49 passed, 17 failed``        first frame of lanes 3, 5, 10
                                                                   and 15 not found in the
                                                                   sampled stream, and the block,
                                                                   frame and slow-control checks
                                                                   of those lanes
capture probes as committed        ``66 passed, 0 failed``         none
=================================  ==============================  ==============================

In a fresh clone ``make gate-smoke`` stopped at the netlist, because yosys
could not open its log in ``build/verif/gate``, which no step created. The
netlist step now creates the folder. ``make -C tb/gate synth`` without
``SYNTH_JSON`` failed after 4 s, because ``flow/synth.sh`` reads
``flow/map_area.ys`` from the working folder. The gate synthesis now runs
from the top folder, and its JSON is identical to the root flow's.

Of the 18 coverage runs, only ``reset_capture_age`` fails a check
(``63 passed, 1 failed``), which is known issue 1 of the top-level bench,
and its counts are merged like the others. No line is excluded. The report
lists the lines not run, which are:

=====================================  =======================  ================================
File                                   Lines not run            What they are
=====================================  =======================  ================================
``builder/block_builder.sv``           327, 328, 357, 512, 513  scrubber write-back
``builder/block_step.sv``              232 to 238, 257 to 262   elink ring full, and the fresh
                                                                block for a late trailer
``slice/lane_slice.sv``                223, 269, 279, 291       overflow event
``lane/align_engine.sv``               201, 202                 release of a lane that is gone
                                                                while measuring
``lane/lane_align.sv``                 277, 278, 282 to 286,    recall of a tracking step on
                                       300, 301, 326 to 329     noise, tap reload near the top
                                                                of the delay line, and a failed
                                                                relock that returns to search
``lane/lane_capture.sv``               56, 57, 62, 63           word positions 1 and 2
``lane/lane_capture_next.sv``          72 to 74                 upward splice
``out/return_receiver.sv``             88, 89, 162              late sampling phase, dropped
                                                                command count
``out/return_receiver_next.sv``        180, 181                 loss of return link alignment
``trigger/trigger_decoder_next.sv``    104 to 107               trigger broadcast frames
=====================================  =======================  ================================

The elink ring overflow needs a pause well past 50 us at full occupancy, and
the bench cannot yet compare blocks after an overflow. A scrubber write-back
needs an upset in a word of an open block, which only the builder bench
injects. The bench sends ``bcr`` but checks neither the bunch counter nor the
orbit count, so a broadcast case would cover lines without a check. In the
long set the capture position only stepped down from 0 to 3, so positions 1
and 2 and the upward splice were not reached. Line numbers are those of
commit 5537f05.

At e126ab6 the same flows gave:

=========================  ==================================  ==================================
Run                        e126ab6                             5537f05
=========================  ==================================  ==================================
gate smoke                 57 checks pass, 23,669 link words   66 checks pass, 23,669 link words
                           equal to the RTL run                equal to the RTL run
gate plant                 fails 10 of 41 checks, differs      fails 10 of 42 checks, differs
                           from byte 1                         from byte 1
coverage, long set         97.0 % (1,809 of 1,864 lines),      97.2 % (1,834 of 1,887 lines),
                           three runs fail a known check       one run fails a known check
=========================  ==================================  ==================================

The runs below are on commit 22f5a93 with uncommitted changes in ``rtl/``,
the first state with the real ``fla_core``. The RTL changed while the longer
runs were in progress, so their figures come from slightly different sources.

=====================  ======================================  ==============
Flow                   Result                                  Time
=====================  ======================================  ==============
four-state             fails, 115 of 1,164 watched signals     34 s
                       unknown (453 control copies watched)
four-state plant       planted X reported, run fails           15 s
gate smoke             not run, the Verilator build of the     synthesis
                       netlist did not finish (see below)      1,958 s
coverage               87.4 % (1,672 of 1,913 lines in 56      build 887 s,
                       files), fails at 90 %                   run 482 s
coverage, six cases    89.4 % (1,711 of 1,913 lines), fails    883 to 1,680 s
                       at 90 %                                 per case
=====================  ======================================  ==============

Every case fails its own checks at this state. The smoke case has 28 passed
and 21 failed, with no lane lock and one reply of 14. Two finding cases
(``finding2_pause`` and ``finding4_drift``) end in an exception of the
harness (``record_block: not a block record``) after ``final``, so their
counts were saved. The six-case figure was taken by running the five finding
cases on the coverage bench by hand, in parallel, and merging them with the
smoke counts, because a rebuild for the changed RTL would have taken another
15 minutes. The least covered files are ``trigger_pkg.sv`` (38 %),
``core_events_ctrl.sv`` (50 %), ``slow_control_ctrl.sv`` and
``align_engine_ctrl.sv`` (69 %).

Gate level
^^^^^^^^^^

Synthesis of the whole design took 1,958 s and gave 120,627 LUT4, 57,443
TRELLIS_FF, 6,767 CCU2C, 1,124 TRELLIS_DPR16X4 and 140 DP16KD, in a netlist
of 108 MB. Verilator spent 27 minutes and 8.8 GB in its front end on that
netlist, and after another 10 minutes with eight compiler processes only 21
of the roughly 315 object files were built, so the build was stopped. The RTL
bench for the comparison built in 702 s, and its smoke run took 459 s.

The build time grows with the number of cell instances, which Verilator
inlines into very large functions. At e126ab6 the netlist is half that size,
and at ``-O0`` with two compiler processes its bench built in 598 s (front
end about 8 minutes) and ran the smoke case at 7.7 us/s, the speed of the
RTL bench. That run failed three probe lookups and its link words differed
from the RTL run from word 4,763 on, because the lanes locked in another
order (lane 10 first instead of lane 15). A run of lane 10 alone locked at
frame 481 on the netlist and 630 on the RTL. The cause was the starting tap
that the bench could not read on the netlist (Probes), not the netlist. A
second netlist model, with the cell models flattened into plain logic by
yosys, gave the same words as the first, which also pointed away from the
cell models. With the probes and the DELAYF names fixed, the lanes lock at
the same frames as on the RTL and the words are equal.

Four-state
^^^^^^^^^^

Three causes accounted for every unknown signal in the run that this
section describes, before the builder rework of 557a322; the causes were not
read again on the current RTL, whose four-state run passes in CI:

* ``por_core`` is never asserted. The board reset ends after 1 us and the
  core clock starts only when the PLLs lock, so ``power_on_reset`` never sees
  the request on a clock edge. The state cleared only by ``por_core`` stays
  unknown: the ``registers``, ``core_events`` and ``record_mux`` copies and
  every elink decoder copy. With ``RESET_US=12`` these are all known.
* ``return_receiver_ctrl`` left ``toggle`` (state bit 1) out of its reset,
  with no initial value, and the ``command_receiver`` copies followed it. It
  stayed unknown with any reset length. Since 6d5174d the toggle is part of
  the return receiver's copies, which start at zero from their start value.
* ``block_builder_ctrl`` loads ``header_one_slot`` (state bits 29:28) from
  ``port_slot`` on every cycle, and ``port_slot`` follows the slot field of
  the front bundle register. It turns unknown about 2 us after the release in
  all 16 lanes, with any reset length.

With the block RAMs left at X (``+ram_x``) the scrub phase of every builder
(state bits 22 and 20) is unknown from the release, because the lane scrubber
checks words that nothing has written yet. The zeros of the configured device
make this harmless.

Flow checks
^^^^^^^^^^^

Before ``fla_core`` existed, the flows were run on the stand-in and on two
larger stand-ins in the build folder (16 lane front ends with RS decoders, and
16 lane slices). These runs showed that:

* the gate netlist of the stand-in (1,426 LUT4) and of the lane front ends
  (17,868 LUT4, 11,311 TRELLIS_FF) gave link words equal to the RTL run, and
  every capture check passed on the second;
* the gate plant gave 108 code errors and a difference from byte 1;
* the four-state plant was reported by name, and a pattern that matches
  nothing and a supervisor that never releases both fail the run;
* coverage of the first stand-in was 54.9 %, which fails at 90 % and passes at
  ``THRESHOLD=50``.

Both gate runs must come from the same RTL. The flow builds the RTL bench
after synthesis, so an edit in between makes the comparison meaningless.

Protocol counterexamples
------------------------

Every counterexample that the block ownership models found is written up in
``tests/cases/protocol`` and replayed against the RTL as a case of the unit
bench that owns the block. Each case starts from a reset with every buffer
empty, drives the events of its file and checks the expected outcome at the
unit's ports. The cases are in the benches' own lists, so ``make test`` runs
them, and none takes more than a second.

Each case also has a planted fault that puts back the rejected rule, and the
case fails with it. The planted sets are ``make -C tb/unit/merge faults``,
``make -C tb/unit/out planted`` and ``make -C tb/unit/builder planted``.
``make test`` does not run them. ``PLANTS="name ..."`` selects faults in the
last two, and ``faults.py`` takes the names as arguments.

=========================  ==================  ==============================================  ===============================
Case                       Bench               Rule checked                                    Plant
=========================  ==================  ==============================================  ===============================
``cex_next_grant``         merge               a slot whose only waiting block streams is      ``next_grant_in_flight``
                                               not granted again
``cex_release_early``      merge               ``rd_ptr`` steps at the edge after the read     ``release_at_word_125``
                                               of word 127, so a write-back waiting for the
                                               block cannot meet that read
``cex_block_space``        out, block FIFO     ``block_space`` from the reservation pointer,   ``block_space_written``
                                               low after the sixteenth grant
``cex_flush_count``        out, block FIFO     the discard count waits for the tail of a       ``flush_count_early``
                                               released block
``cex_flush_restart``      out, block FIFO     the read side shows nothing until the write     ``read_restart_unacknowledged``
                                               side has ended the flush
``cex_writeback_unheld``   builder             a scrub write-back waits while its block is     ``writeback_unheld``
                                               closed in the lane's view
``cex_writeback_port_b``   builder             the hold comes from the closed range, not       ``writeback_port_b``
                                               from port B
``cex_no_cancel``          builder             a builder write to a word cancels its           ``writeback_no_cancel``
                                               pending write-back
=========================  ==================  ==============================================  ===============================

The merge cases are ``--test cex_next_grant`` and ``--test
cex_release_early`` of ``Vmerge``, the FIFO cases ``+case=cex_...`` of the
block FIFO bench, and the builder cases the arguments of the same names to
``Vbuilder_tb_top``. Besides its own assertions, each case keeps every check
that its bench makes in random traffic.

Where the RTL does not follow the model's schedule, the case exercises the
same rule as closely as the RTL allows:

* ``cex_next_grant`` steps the slot's ``wr_ptr`` directly. The merge bench has
  no elink decoder, so the block is not closed by the flush time after a
  100-byte chunk.
* ``cex_release_early`` has no lane scrubber in the merge bench. A stand-in
  reads word 127 in the cycle of the merge's read of word 126 and writes it
  back in the first cycle in which the block is free in the lane's view. It
  must not write before r + 129 or in a cycle in which port B reads word 127.
* ``cex_block_space`` stops the bench's reader for 50 us in place of XOFF on
  the return link, and the bench's writer stands in for the merge and the
  elinks.
* ``cex_flush_count``. A reset with word 125 at the write port, the cycle of
  the counterexample, reaches the write side three to four core cycles later,
  when the released block has landed. The case therefore sweeps the reset
  from word 112 to word 125 and needs at least one reset that is seen with
  words of a released block still to come. Resets at words 121 to 123 meet
  that tail.
* ``cex_flush_restart`` has no ``flush_ack`` port to watch. It checks instead
  that ``block_ready`` stays low from the reset until the write side's
  ``flushing`` has fallen.
* ``cex_writeback_unheld`` and ``cex_writeback_port_b`` are the same case. The
  scrubber reads one word every 176 cycles, so it reaches the header a full
  pass after its write and not in the next cycle, and the merge holds the
  closed block until then. The RTL takes 8 cycles from a scrub read to an
  unheld write-back, where the model can write back in the next cycle. The case measures this delay
  on a free word first and then issues the merge's read of word 0 in that
  cycle. The upset is stored with the header write, so the merge reads it and
  corrects it. The lane is the bench's lane 5. The builder has no port-B
  input, so the port-B plant reads the bench's ``b_en`` and ``b_addr`` by a
  hierarchical name.
* ``cex_no_cancel`` uses one elink at 320 Mb/s. Every scrub read of block 0 of
  slot 0 during its second fill returns the first fill's word with an upset,
  while the RAM keeps that word. The builder writes (data or zero fill) come
  at fixed points of the frame, so the case starts the fill one frame later in
  each attempt until a builder write lands while a write-back is pending. This
  took three attempts, and the write came 3 cycles after the scrub read, not 1
  as in the model.

The eight cases were run on commit 06ee7f9 with this change to the benches and
no change to ``rtl/``. All eight pass, and each plant makes its case fail with
the first error below.

===============================  ===================================================================
Plant                            First error of its case
===============================  ===================================================================
``next_grant_in_flight``         lane 0 slot 1 read with 0 closed blocks
``release_at_word_125``          ``rd_ptr`` advanced before the last read, then scrub write-back
                                 meets the port-B read of word 127
``block_space_written``          ``block_space`` with 16 blocks granted and none read (18 grants in
                                 the pause)
``flush_count_early``            word 121: block released, 0 reported
``read_restart_unacknowledged``  read side shows a block before the write side has ended the flush,
                                 then stale block 0 after a flush
``writeback_unheld``             port-A write to word 0 of closed block 0, which meets the port-B
                                 read of address 0, and the merge reads a word with a SECDED error
``writeback_port_b``             as ``writeback_unheld``
``writeback_no_cancel``          stale word 71 written back over the builder's word, which the
                                 block comparison also reports
===============================  ===================================================================
