bsync build and checks
======================

``bsync`` is built from the RTL to GDS by make and judged by the installed ``signoff`` command,
which is the project's sign-off, and by our own checks on the same layout. A layout is signed
off only when a whole ``make signoff`` run ends in SIGNOFF PASS and every own check passes. Each
own check has a ``-negative`` target that passes only when the check fails on a faulty input for
the expected reason. An own check that fails is open only when ``tb/pending`` lists it under its
name.

Targets
-------

The figures are those of both layouts of release 4.1, from run release-9 and our own checks in
it. Release-9 repeated the release run release-8 in a clean clone of commit 763008c and
built the same DEFs as release-8 and the record runs signoff-18 and signoff-19, byte for byte.
Where the README and the run record give figures of those runs, release-9's are the same.
Earlier releases' figures are in the release notes.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base, release 4.1
     - compact, release 4.1
     - run
   * - setup, every mode, slow and fast
     - 7.40 ns, 0.25 ns uncertainty, 5% derate (release goal at least +0.10 ns)
     - worst +0.225 ns (an SRAM read at the slow corner), TNS 0
     - worst +0.225 ns (an SRAM read at the slow corner), TNS 0
     - release-9
   * - hold, every mode, slow and fast
     - 0.05 ns uncertainty (release goal at least +0.10 ns)
     - worst +0.141 ns (fast corner)
     - worst +0.132 ns (fast corner)
     - release-9
   * - clock skew and insertion
     - 0.6 ns and 3.0 ns at every corner
     - ``core_clk`` 0.411 ns and 2.495 ns slow, 0.148 ns and 1.008 ns fast, over 7,522 sinks
       behind 71 clock gates
     - ``core_clk`` 0.439 ns and 2.507 ns slow, 0.190 ns and 1.076 ns fast, over the same
       sinks
     - own clock check, release-9
   * - static IR drop
     - 17.28 mV (1.44%) at workload power
     - 3.17 mV (0.26%) on VSS, 2.86 mV on VDD, fed at the ten north pins, with sign-off
       charging every macro at least its traced power. The busiest cycle of the window draws
       1.223 times the mean and gives 5.97 mV at 1.25 times its power, against 21.6 mV.
     - 3.48 mV (0.29%) on VSS, 2.99 mV on VDD. The busiest cycle draws 1.224 times the mean and
       gives 5.58 mV at 1.25 times its power.
     - release-9, ``make peak-ir`` on it (peak-ir-4, peak-ir-5)
   * - electromigration
     - half the LEF's DC limit at 1.25 times workload power (release goal at most 80%)
     - passes, worst Metal1 at 92.9%, Via1 to Via3 up to 89.1%, Via4 52.1% of the limit. The
       goal is missed, and ``tb/pending`` lists ``check-em``.
     - passes, worst Via1 to Via3 at 90.0%, Metal1 85.7%, Via4 62.7% of the limit. The goal is
       missed.
     - own EM check, release-9
   * - workload power
     - sustained run's overlap window (release goal at most 85.0 mW)
     - 81.45 mW by sign-off, of which 14.61 mW macros, and 73.57 mW with the macros at their
       traced power
     - 80.49 mW by sign-off, of which 14.61 mW macros, and 72.61 mW with the macros at their
       traced power
     - release-9, macro power trace
   * - memory BIST
     - passes in simulation on the final netlist
     - passes in gate simulation at 7.40 ns, with all other bench runs (24 of 24)
     - the same, 24 of 24
     - release-9
   * - search to refinement
     - at most 9 cycles
     - 8 in every search, and 9 in the first search of ``test=slow_input``, whose first read
       waits a cycle for an input write, asserted in the RTL
     - the same in its own bench runs
     - release-9 bench
   * - header latency
     - 16,455 cycles at 16 lanes (specification, Header latency)
     - 16,455 after sample 639 in every run with a detection, held by the bench
     - the same
     - release-9 bench
   * - function of release 2.0
     - the locked bench, and release 2.0's RTL
     - every bench run passes. Every output and the common registers equal release 2.0's RTL
       in every cycle of every run, except the eight registers and the bench steps of the core
       reset repairs.
     - the same RTL and bench
     - release-9 bench, ``make lockstep`` in ci-10
   * - scan
     - 8 chains within 5%, by placement
     - 953 to 954 flops, 2 lockup latches, shift passes through all, every clock gate opened by
       ``scan_en``, the 154 spare registers off the chains
     - as base, with the 120 spare registers off the chains
     - own scan shift simulation, release-9
   * - scan enable timing
     - settles in the launch-on-capture window
     - worst slack 25.73 ns at the slow corner, over 7,696 pins with the clock gates'
     - worst slack 25.42 ns, over the same 7,696 pins
     - own ``scan_en`` check, release-9
   * - four-state reset
     - no control output unknown after reset
     - none, on the final netlist and the RTL
     - none
     - own reset simulation, release-9
   * - DRC, LVS, antennas
     - clean
     - 0 markers of the main rules, clean, 0. The kit's extra rules have no verdict, and the
       stricter antenna deck was not run.
     - 0 markers of the main rules, clean, 0. The kit's extra rules passed (3 of 3 items). The
       stricter antenna deck was not run.
     - release-9, drc-extra-15 (base), drc-extra-16 (compact)
   * - equivalence
     - final netlist equal to synthesis and to the RTL
     - proved to synthesis. To the RTL 24,233 of 24,792 points are proved and 559 rest on random
       cycles.
     - proved to synthesis. To the RTL 24,254 of 24,792 points are proved and 538 rest on random
       cycles.
     - release-9
   * - crossings
     - every crossing has a scheme
     - 14 of 14, no crossing without an entry
     - 14 of 14
     - release-9
   * - coverage
     - 90% of lines and branches
     - 100% and 100%, five reasoned exclusions
     - the same
     - release-9
   * - mutants
     - 85% and 70%
     - 93.3% and 90%, the survivors of release 2.0 (11, 21, 100, 104)
     - the same
     - release-9
   * - throughput
     - at most 8.0 cycles per symbol
     - 8.0
     - 8.0
     - release-9 bench
   * - search chaining
     - burst interval at most 16,384 cycles
     - 16,384
     - 16,384
     - release-9 bench
   * - size
     - about 31,000 cells planned, ceiling 62,000
     - 52,580 synthesized, 63,124 placed after scan, spares, tree and repair
     - 52,580 synthesized, 63,038 placed
     - release-9
   * - outline
     - 1.6:1 at 53% starting utilization, die at most 3,187,000 um2 (compact 2,549,000 um2)
     - frozen at a 2,229.12 x 1,394.82 um core, 1.598:1, and a die of 3,186,993.6 um2 (51.0% of
       the core for this netlist). The abstract keeps release 2.0's outline, pins and supply
       ports.
     - frozen at a 1,990.08 x 1,243.62 um core, 1.600:1, and a die of 2,544,351.3 um2 (64.1% of
       the core for this netlist, 66.5% at the freeze)
     - release-9, own floorplan and abstract checks
   * - timing models
     - agree with the block within 10 ps or 0.1% of the port's clock period
     - functional 320 figures (84 ports) and shift 380 figures (95 ports), all within tolerance
     - the same counts, all within tolerance
     - own comparison, release-9
   * - spare cells
     - 1 to 2% of the cells, every register within 200 um of a cluster (specification, Spare
       cells)
     - 77 clusters of 17 cells, every register within 195.1 um of a cluster with a free NAND.
       96.6% of the register D pins have more slack than the 0.647 ns that a spare 200 um away
       costs.
     - 60 clusters of 17 cells, every register within 197.8 um of a cluster with a free NAND.
       96.0% of the register D pins have more slack than the 0.643 ns that a spare 200 um away
       costs.
     - own spare reach check, release-9

The kit's extra DRC rules are left out of the routine and release runs at this size, as the
command does, and run with ``make drc-extra``, which doubles sign-off's time-outs for them. On
release 4.1 they passed on compact's GDS of signoff-18, whose DEF release-8 and release-9 rebuilt
byte for byte, with 3 of 3 items in 7,154 s (drc-extra-16). Base's run on the GDS of signoff-19
(drc-extra-15) was stopped without a verdict when the session that ran it ended, with the
latch-up group still running after 2 h 50 min, and it was not started again. The stricter
antenna deck (``make antenna-strict``) was not run on either layout of release 4.1.

Building
--------

The single stages are ``make synth``, ``make place``, ``make cts``, ``make grt``,
``make route``, ``make eco`` (the timing repair on the extracted routed database), ``make gds``
and ``make picture``. A stage reruns when the content of its inputs changes, not their dates.
Build results go to ``build/``.

The netlist is laid out twice. ``VARIANT=base`` (the default) builds the base layout on release
3.0's die in ``build/``, and ``VARIANT=compact`` the compact layout in ``build/compact/``, from
the same synthesis in ``build/synth/``. Every layout stage and own check takes the variant, and
``compact-TARGET`` makes ``TARGET`` with ``VARIANT=compact``. The floorplan script and the
floorplan check take each variant's outline from ``flow/floorplan.py`` and
``scripts/check_floorplan.py``, the flow's variant settings are in ``flow/config.mk`` (each
``NAME_base`` and ``NAME_compact``), and the sign-off configuration of each variant is
``signoff/VARIANT.toml``, included by ``signoff/bsync.toml`` as ``bsync-VARIANT``.

Continuous integration
----------------------

The test command is ``make ci``. It runs every check in ``CI_CHECKS`` of the Makefile, each even
after an earlier one fails, and ends with a count of passed and failed checks. ``.ci/run``
installs what it needs and calls it.

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``model-check``
     - the reference model's own checks
   * - ``bench``
     - sign-off's lock, design and bench checks on the RTL
   * - ``lockstep``
     - every bench run on the RTL beside release 2.0's RTL (commit f0e1bd1), with all outputs
       and the common registers compared every cycle (``runs/lockstep.rst``). The steps that
       show release 4.1's core reset repairs, which release 2.0 fails, are left out
       (``+lockstep``), and so are the eight registers that the repairs change
       (``LOCKSTEP_CHANGED`` in ``mk/lockstep.mk``).
   * - ``bench-wait``
     - the first refinement read's one-cycle wait at 16, 20 and 24 lanes
   * - ``bench-flag-negative``
     - the bench must fail on a register file whose clear of ``STATUS[4]`` lacks its data bit
   * - ``bench-tap-reset``
     - the bench's ``core_reset_tap`` run, with failing banks from a fault model bound into the
       macro model (``tb/bank_stuck_cell.sv``), which a sign-off run may not use: polls with a
       core reset just before Capture-DR must read done 1 with the flags or done 0.
       ``bench-tap-reset-negative`` shows it failing on a TAP whose done synchronizer a core
       reset leaves alone.
   * - ``bench-power-up``
     - the bench's ``power_up_partial`` run in four states: a short capture right after
       power-up must give a partial word with no unknown bit and 0 in its unused symbols.
       ``bench-power-up-negative`` shows it failing on a packer without reset.
   * - ``scan-mode-rtl``
     - the RTL shifted in test mode in the middle of a search and of a refinement, with no
       assertion failed, the macros idle and ``scan_out`` low. ``scan-mode-rtl-negative`` shows
       it failing on a sample buffer whose assertion test mode does not disable, and on a
       wrapper that lets ``A_MEN`` through in test mode.
   * - ``gate-duty``
     - every clock gate's enable duty in the sustained run's power window, on the RTL
       (``doc/power/gate_duty.txt``). ``gate-duty-negative`` shows it failing on faulty runs.
   * - ``coverage``, ``mutants``
     - sign-off's coverage and mutants
   * - ``abstract-compat-committed``
     - the committed abstract against release 2.0's (commit f0e1bd1), that is outline, pin
       names, directions, layers, shapes and the ten supply ports.
       ``abstract-compat-negative`` shows it failing on a moved, a renamed and a missing pin and
       a wider outline.
   * - ``place``
     - synthesis and placement
   * - ``equiv``
     - equivalence of the placed netlist with the RTL
   * - ``early``
     - sign-off's early run on the placed DEF
   * - ``check-floorplan``
     - the floorplan and scan targets on the placed design (specification, Floorplan, Checks)
   * - ``compact-place``, ``compact-equiv``, ``compact-early``, ``compact-check-floorplan``
     - the same four for the compact layout, with its own outline and floorplan targets

``lockstep`` and ``abstract-compat-committed`` read release 2.0's files from commit f0e1bd1, so
CI needs a clone that holds it.

Whole sign-off
--------------

``make signoff`` builds both variants from a clean checkout to GDS, compact first and then base
(``SIGNOFF_ORDER``), and for each runs the whole sign-off (``signoff run signoff/bsync.toml -D
variant=VARIANT``, every mode at the slow and fast corners with extracted parasitics) and then
the own checks, each variant even when the other fails. ``make signoff-variant VARIANT=...``
does one. The abstract and the functional timing models are built before the run, because
sign-off holds the copies in ``views/`` to them. Then ``make own-checks`` runs our own checks on
the same layout, and it also runs alone. ``SIGNOFF_FLAGS=--record`` writes ``runs/signoff.csv``,
and ``SIGNOFF_FLAGS=--release`` applies the release bars and compares the figures with that
record. The release notes give the runs that judged each release and how to rebuild it.

Own checks
----------

The own checks run in this order, each even after an earlier one fails, on each variant's own
layout. ``abstract-compat`` holds base to release 2.0's abstract and runs on base only.

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - negative target and its faulty inputs
   * - ``check-clocks``
     - skew and insertion of every clock at every sink, at the slow and fast corners, on the
       routed database with extracted parasitics
     - ``check-clocks-negative``: a skew limit far below the measured skew, a flop's clock pin
       cut from its net, a spare register's clock pin cut from its tie cell, a missing DEF, and
       used-spare lists naming a spare that is still tied and a cell that is missing
   * - ``check-em``
     - every supply segment and via of sign-off's IR run at half the LEF's DC limit at 1.25
       times workload power, and the worst item under the 80% goal (``EM_GOAL_PERCENT``)
     - ``check-em-negative``: one net's largest current times 100, a row on an unknown layer, a
       missing current file, and a goal of 1%
   * - ``macro-ir``
     - the grid solved again with the traced macro power, held to the IR limit and our EM rule
     - ``macro-ir-negative``: a limit under the traced drop, a voltage file without its voltage
       column, and a power table with an instance that the layout lacks
   * - ``check-scan-enable``
     - the ``scan_en`` tree timed against the launch-on-capture window
     - ``check-scan-enable-negative``: a launch pulse at 72 ns, the first buffer of the enable
       tree cut from its input, a spare register's enable cut from its tie cell, a missing
       SPEF, and a used-spare list naming a spare whose enable is still tied
   * - ``scan-sim``
     - scan shift through every chain of the final netlist in four-state simulation
     - ``scan-sim-negative``: a cut chain, a skipped chain and a macro enable tied high, and a
       spare register renamed out of the spare prefix
   * - ``reset-sim``
     - no control output unknown after reset, on the final netlist and the RTL, and no spare
       register with an unknown output
     - ``reset-sim-negative``: ``m_axis_tvalid`` without its reset, ``ring_out_valid``
       undriven, a spare register's reset tied high, and a used-spare list naming a missing
       cell
   * - ``check-floorplan``
     - the floorplan and scan targets (specification, Floorplan, Checks)
     - ``check-floorplan-negative``: a die other than the frozen one, a feed strap drawn as narrow
       as the others, a spare register renamed
       out of the spare prefix, one whose clock pin is cut from its tie cell, one swapped for a
       plain flop, a chained flop renamed into the spare prefix, and faulty used-spare lists
   * - ``spare-reach``
     - every register within 200 um of a cluster with a free NAND, and the register D pins'
       slack against the trial ECOs' cost
     - ``spare-reach-negative``: a limit of 50 um, a list that uses every spare NAND, and a list
       naming a missing cell
   * - ``views``, ``views-compare``
     - the hand-off views, and the timing models against the block within 10 ps or 0.1% of the
       port's clock period
     - ``views-compare-negative``: one check arc moved by 0.2 ns in a copy of a slow model in
       each mode. ``views-lef-negative``: an abstract without one pin and with TopMetal1 left
       open.
   * - ``abstract-compat``
     - the abstract against release 2.0's outline, pins, layers, shapes and supply ports
     - ``abstract-compat-negative``: a moved, a renamed and a missing supply pin and a wider
       outline, and a garbled line, a missing file and a missing commit
   * - ``reports``
     - the IR, EM and workload reports of the power notes
     - ``reports-negative``: a voltage file without its voltage column, a run without its VSS
       voltage file, and a run without its power table

Outside checks
--------------

These run outside ``make signoff`` on a built layout or a sign-off run of it.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - negative case
   * - ``drc-extra``
     - sign-off's drc check alone with the kit's extra rules, with doubled time-outs (about three
       hours)
     - sign-off's own check
   * - ``antenna-strict``
     - the kit's antenna deck read the stricter way, where a diode counts only on the layers that
       already join it
     - ``antenna-strict-negative``: a copy of the GDS without the router's repair diodes
   * - ``peak-ir``
     - the grid solved at the busiest windows of the workload on the final netlist (power
       notes, Peak window)
     - ``peak-ir-negative``: a limit under the measured drop, a power table with an instance
       that the layout lacks, and a window that runs past the dump
   * - ``slack-classes``
     - a sign-off run's endpoints sorted by path class (specification, Speed grade)
     - ``slack-classes-negative``: a slack line of an unknown check, and a run without timing
   * - ``spare-clock``
     - each spare cluster's distance to the nearest gated and ungated clock leaf with two free
       loads
     - ``spare-clock-negative``: a clock gate master that the layout lacks
   * - ``bench-lanes``
     - every bench run on the RTL at 20 and 24 lanes
     - ``bench-header-negative``: the bench must fail a header one cycle over its bound
   * - ``bench-wait``
     - as in CI
     - ``bench-wait-negative``: the wait check must fail on a run without the wait
   * - ``lockstep``
     - as in CI
     - ``lockstep-negative``: the lockstep check must fail on a detection count fault that the
       bench passes
   * - ``macro-power``
     - counts and prices the macros' accesses in the workload window, and fails if an instance
       is charged less than its traced power
     - ``macro-power-negative``: a Liberty without the read state of ``A_CLK``, a count log
       without one macro, bank 4 at twice its internal power, no power added to the macros, and
       a count run without its window
   * - ``path-stages``
     - one setup path of a built layout, stage by stage
     - ``path-stages-negative``: a register that the layout lacks, a layout before routing, and
       a load pin moved away from its wire
   * - ``wire-rc``
     - fits the routed nets' wire capacitance and resistance against extraction
     - a report
   * - ``density``
     - measures the layers' density for the integration notes (Fill and density)
     - a report, which judges nothing
   * - ``decap-drc``
     - fills a copy of the routed layout with decap cells and runs sign-off's drc and routing
       checks on it (``runs/decap_drc.rst``)
     - sign-off's own checks
   * - ``decap-em``
     - solves the sign-off layout's grid with and without decap against our EM rule, and passes
       when the copy without decap passes
     - none of its own. It reuses the grid solution of ``macro-ir`` and the rule of
       ``check-em``, whose negative cases cover them.
   * - ``supply-capacitance``
     - estimates the block's own capacitance between VDD and VSS (integration notes,
       Decoupling)
     - ``supply-capacitance-negative``: a layout whose supply rails it cannot find
   * - ``base-identity``
     - base's synthesized netlist, final DEF and netlist equal to run release-6's byte for byte,
       and its GDS too with the dates of its BGNLIB and BGNSTR records set aside
       (``runs/release_6_layout.sha256``). It held release 4.0's base to release 3.0 and passes
       only at release 4.0's commit 6ff695c, since release 4.1 lays base out anew.
     - ``base-identity-negative``: a DEF with one cell moved, a GDS with one point moved, a GDS
       cut short, and a GDS with other dates, which must pass

``make reports-doc``, ``make macro-power-doc`` and ``make peak-ir-doc`` copy the tables of a
run into ``doc/power/``.

What each step needs
--------------------

The project needs the installed ``signoff`` command, which is its sign-off, and the tools that
``tools/`` names. ``tools/README.rst`` gives their versions and which tool runs each step. The
process kit is IHP SG13G2 in ``$PDK_ROOT`` and the layout flow is OpenROAD-flow-scripts in
``$FLOW_HOME``.

.. list-table::
   :header-rows: 1

   * - targets
     - needs
   * - ``synth``, ``place``, ``cts``, ``grt``, ``route``, ``eco``, ``gds``, ``equiv``
     - synthesis, the router and the equivalence checker (``tools/``), the layout flow and the
       kit
   * - ``bench``, ``coverage``, ``mutants``, ``early``, ``signoff``, ``drc-extra``,
       ``decap-drc``
     - the ``signoff`` command, and for ``decap-drc`` the layout flow too
   * - ``scan-sim``, ``reset-sim``, ``gate-duty``, ``lockstep``, ``bench-wait``,
       ``bench-lanes``, ``macro-power``, ``peak-ir``
     - the simulator (``tools/``) and the kit's cell models
   * - ``views``
     - the router, and OpenROAD for extraction
   * - ``check-clocks``, ``check-scan-enable``, ``spare-reach``, ``spare-clock``, ``macro-ir``,
       ``peak-ir``, ``path-stages``, ``decap-em``, ``views-compare``, ``picture``
     - OpenROAD
   * - ``antenna-strict``, ``density``, ``supply-capacitance``, the IR map of ``reports``
     - KLayout, or a Python with its ``klayout`` module (``PYTHON_EXE``), and ngspice for
       ``supply-capacitance``
   * - ``model-check``, ``check-floorplan``, ``check-em``, ``slack-classes``,
       ``abstract-compat``, ``wire-rc``, ``reports``
     - Python 3
   * - ``lockstep``, ``abstract-compat``, ``abstract-compat-committed``
     - git and a clone that holds commit f0e1bd1

Open at the head
----------------

- ``tb/pending`` lists one own check, ``check-em``: the release's goal of 80% of the
  specification's electromigration limit is missed on both layouts of release 4.1 (base 92.9%,
  compact 90.0%, runs signoff-18, signoff-19 and release-8), while the limit itself is met. The
  row gives the worst items and their cause. ``make own-checks`` prints the check as open and
  does not count it as failed; the release rule (release notes) still counts it as a miss.
- Sign-off's own power analysis weighs each SRAM macro's read and write states as if the enables
  that define them were independent, and gives the macros far less than the bench and their
  Liberty do (power notes, Macro power). Its power check has no bound that this misses, so no
  pending row can hold it. ``[power] macro_mw`` in ``signoff/bsync.toml`` therefore charges every
  instance at least its traced power (1.3 mW for each 512x32 and 0.7 mW for each 256x32
  instance, traced again at 7.40 ns). Because it is one figure a master, it overstates the macros
  by 7.95 mW. Sign-off's power, IR and EM figures rest on it and are not estimates.
  ``make macro-power`` fails if an instance is charged less than its traced power, and
  ``make macro-ir``, part of ``make signoff``, solves the grid again with the traced macro power
  and holds it to the IR limit and our EM rule.
- Metal density is not checked, since the block has no metal fill. The chip's fill must bring
  each layer to the kit's density (integration notes, Fill and density).
- The block has no decap, and ``flow/config.mk`` says why (integration notes, Decoupling).
- The base outline is frozen (die 2,248.32 x 1,417.50 um, ``die_area_um2`` 3,186,993.6, within
  the locked goal of 3,187,000, specification, Frozen outline), and so is the compact one (die
  2,009.28 x 1,266.30 um, 2,544,351.3 um2, within compact's goal of 2,549,000, specification,
  Compact outline). The floorplan takes each from the freeze's cell area, whatever the netlist's
  own area.
- ``make drc-extra`` and ``make antenna-strict`` run outside sign-off. On release 4.1 the kit's
  extra rules passed on compact's GDS (drc-extra-16), base's run (drc-extra-15) ended without a
  verdict, and the stricter antenna deck was run on neither layout (section Targets).

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder or file
     - contents
   * - ``doc/spec.rst``
     - specification: function, burst timing, floorplan, power grid, clock tree, port budgets,
       spare cells and sizes
   * - ``doc/interface.rst``
     - ports, registers and the outcomes where requests meet
   * - ``doc/integration.rst``
     - integration notes: pins, clocks, resets, supply, fill, scan and test, spare cells,
       hand-off views and timing models
   * - ``doc/power.rst``
     - power notes: workload, macro power, power recovery, IR drop and electromigration
   * - ``doc/design_review.rst``
     - review table of the plan and its later changes
   * - ``doc/releases.rst``
     - release notes, and how to rebuild each release
   * - ``doc/eco.rst``
     - the ECO plan of release 1.2
   * - ``doc/checks.rst``
     - targets, build, CI, sign-off, own and outside checks, and what is open
   * - ``doc/layout/``, ``doc/power/``
     - the layout pictures, and the power tables and map
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``tb/``
     - top-level testbench, netlist benches, and the list of open items (``tb/pending``)
   * - ``model/``
     - Python reference model and the case generator
   * - ``tests/cases/``
     - generated test inputs and expected outputs
   * - ``tests/faults/``
     - the planted fault that every whole sign-off run applies
   * - ``constraints/``
     - SDC of the modes ``func``, ``shift``, ``capture``, ``mbist`` and of the flow
   * - ``flow/``
     - layout flow configuration, floorplan generation, hooks, the repair stage and the view
       scripts
   * - ``scripts/``
     - our own checks (floorplan and scan, clocks, electromigration, scan enable timing, spare
       reach, views) and report writers
   * - ``mk/``
     - make files of the views, the power reports, the scan enable check, extra DRC, decap, macro
       power, peak window IR, path stages, slack classes, the abstract comparison, clock gate
       duty, lockstep and the extra bench runs
   * - ``views/``
     - the committed abstract and timing models, generated by ``make views-copy``
   * - ``signoff/``
     - sign-off configuration (shared part and base variant) and the locked limits
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and equivalence tools, with
       ``tools/README.rst``
   * - ``runs/``
     - the table of runs (``runs/README.rst``) and their records
