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

1. ``flow/synth.sh`` on the design files, writing
   ``build/verif/gate/synth/fla_top.json``. ``SYNTH_JSON`` can name the root
   flow's JSON instead.
2. ``yosys write_verilog -noattr`` after deleting the ``$scopeinfo`` records,
   which keeps the ECP5 cell instances and the kept ``*_ctrl`` hierarchy.
3. Verilator on the netlist with the testbench sources of ``tb/top``
   unchanged. LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4, PFUMX and L6MUX21 come
   from the cell models installed with yosys (``common_sim.vh`` and
   ``ccu2c_sim.vh``, included in place by ``ecp5_cells.v``). The black boxes
   (PLL, DELAYF, gearboxes, DP16KD and the rest) come from ``sim/ecp5``.
4. The smoke case on the netlist, and again on an RTL bench built by the
   ``tb/top`` Makefile in ``build/verif/gate/rtl``. Both runs save their link
   words, which must be equal word for word.

The installed ``cells_sim.v`` is not read as a whole. Its DP16KD is an empty
black box that duplicates the project model, and it includes ``cells_ff.vh``
and ``cells_io.vh`` a second time. Verilator reports both as MODDUP warnings,
which ``-Wno-fatal`` would let pass with either DP16KD in use. Verilator
ignores the ``specify`` blocks of the cell models, so the run is zero-delay.
``public.vlt`` makes ``lane_q``, ``sclk_left`` and ``sclk_right`` visible for
the capture check. The other signals of the netlist stay private, because
``--public-flat-rw`` on every cell instance makes the symbol table far larger.

``make -C tb/gate plant`` swaps the first two gearbox bits of output pair 0
in a copy of the netlist. The target passes only if that run differs from the
RTL run.

Line coverage
-------------

``tb/coverage/Makefile`` builds the top-level testbench with the ``tb/top``
Makefile into ``build/verif/coverage``, adding ``--coverage-line`` and a hook
(``coverage_hook.sv`` and ``.cpp``). The hook is bound into ``fla_top`` and
writes the counts from a ``final`` block, because the harness does not write
them and its context is gone once ``main`` returns. The cases in ``CASES``
(default ``smoke``) run side by side, each with its own count file. The
files are merged with ``verilator_coverage`` and exported as lcov data, and
``coverage_report.py`` prints lines and hits per file under ``rtl/``. A line
counts as covered when any instance executed it. ``sim/``, ``tb/`` and the
stand-in are left out. The target fails below ``THRESHOLD`` (90 %).

Functions in packages count like any other lines, also where nothing calls
them yet. Verilator places line points only on statements in procedural blocks.
Files with nothing but continuous assignments and instances (``fla_top.sv``,
``vote3.sv`` and others) have no points. They are listed as ``none`` and are
not counted.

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
``make -C tb/coverage long``       as ``report``, over the smoke and the five
                                   finding cases
=================================  ==========================================

Variables: ``WINDOW_US``, ``TIMEOUT_US``, ``RESET_US`` and ``PLANT`` for the
four-state run, ``SYNTH_JSON``, ``SYNTH_SCRIPT``, ``GATE_OPT`` (compiler
optimisation, ``-O2``) and ``CASE`` for the gate run, ``CASES`` and
``THRESHOLD`` for coverage, and ``BUILD`` and ``STANDIN`` for all.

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
so that no unknown frame bit reaches the copied input registers. Coverage and
the gate run have not been repeated since the results below.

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
inlines into very large functions. Compiling the netlist model with
``GATE_OPT=-O0`` or ``-O1`` is the next thing to try. The gate-level result is
therefore open for this state of the design.

Four-state
^^^^^^^^^^

Three causes account for every unknown signal:

* ``por_core`` is never asserted. The board reset ends after 1 us and the
  core clock starts only when the PLLs lock, so ``power_on_reset`` never sees
  the request on a clock edge. The state cleared only by ``por_core`` stays
  unknown: the ``registers``, ``core_events`` and ``record_mux`` copies and
  every elink decoder copy. With ``RESET_US=12`` these are all known.
* ``return_receiver_ctrl`` leaves ``toggle`` (state bit 1) out of its reset and
  has no initial value, and the ``command_receiver`` copies follow it. It
  stays unknown with any reset length.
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
