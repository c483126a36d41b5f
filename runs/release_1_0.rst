Release 1.0
===========

Release 1.0 is commit a95a4d3. The layout is that of the closure flow (`layout closure
<closure.rst>`_) on the frozen netlist, and the bench carries the checks of `bench closure
<closure_bench.rst>`_.

Runs
----

Sign-off writes the record (``--record``) and applies the release bars (``--release``) in
separate runs, and refuses both in one. So two whole runs judged the same layout, each
``make signoff`` in a clean clone with an empty build folder:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - flags
     - verdict
   * - signoff-7
     - c2c40d0
     - ``--record``, which wrote ``runs/signoff.csv`` (committed in d07a2c5)
     - SIGNOFF PASS, 31 checks; own checks pass but the model comparison
   * - release-1
     - a95a4d3
     - ``--release``, which compares the figures with that record
     - SIGNOFF PASS, 32 checks, the record's 19 figures within 2%; own checks pass but the
       model comparison
   * - drc-extra-1
     - the release layout, as built by closure-7
     - ``--only drc`` with the kit's extra rules on, in a run of its own
     - drc passed, 3 of 3 items, in 10,690 s; no marker of the main or the extra rules

Both clones rebuilt the layout from the RTL. Their final DEFs and synthesized netlists are byte
for byte those of closure-7, and their GDS files hold the same geometry (KLayout's layout
comparison; the files differ only in the time stamps of the GDS header).

The extra rules ran with a copy of ``signoff/bsync.toml`` that sets ``extra_rules = true``
(``make drc-extra`` writes it into the build folder). Its lines:

::

    PASS  drc          3 of 3 items passed, 10690 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Seven groups of extra rules ran on one core each; the latch-up group (LU.c, LU.c1) took
almost three hours and set the run's length.

Release-1's verdict lines:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        17 of 17 items passed, 36 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  coverage     8 of 8 items passed, 174 s
    PASS  placement    3 of 3 items passed, 177 s
    PASS  crossings    13 of 13 items passed, 195 s
    PASS  antenna      1 of 1 items passed, 233 s
    PASS  grid         7 of 7 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  macros       11 of 11 items passed, 558 s
    PASS  parasitics   3 of 3 items passed, 604 s
    PASS  electrical   37 of 37 items passed, 621 s
    PASS  slack        81 of 81 items passed, 646 s
    PASS  corners      18 of 18 items passed, 657 s
    PASS  routing      6 of 6 items passed, 776 s
    PASS  power        5 of 5 items passed, 960 s
    PASS  constrained  33 of 33 items passed, 1001 s
    PASS  clocks       35 of 35 items passed, 1001 s
    PASS  exceptions   3 of 3 items passed, 1002 s
    PASS  sdc          44 of 44 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 1271 s
    PASS  gatesim      24 of 24 items passed, 1280 s
    PASS  lvs          11 of 11 items passed, 1295 s
    PASS  rtl          7 of 7 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1481 s
    PASS  mutants      2 of 2 items passed, 1493 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 31 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync: 32 passed; not applicable: frozen, levels

Our own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks (``make check-clocks``)
     - pass: ``core_clk`` skew 0.351 ns and insertion 1.923 to 2.274 ns slow, 0.156 ns and
       0.835 to 0.991 ns fast
   * - electromigration (``make check-em``)
     - pass: 731,234 segments and vias, worst Via4 at 75.0% of the limit
   * - scan enable timing (``make check-scan-enable``)
     - pass: worst slack 25.269 ns, at ``u_mbist.u_engine_gate.u_cell/SCE``
   * - scan shift (``make scan-sim``)
     - pass: 8 chains, 2,856 shift cycles on the final netlist
   * - four-state reset (``make reset-sim``)
     - pass on the final netlist and the RTL, 377 core cycles
   * - floorplan and scan (``make check-floorplan``)
     - 21 of 21
   * - views (``make views``)
     - built: GDS, netlists, CDL, LEF, four Liberty models, two SPEF, four SDC
   * - model comparison (``make views-compare``)
     - open: 84 ports and 320 figures; all within 9.4 ps but the slow-corner hold of
       ``m_axis_tready``, 14.9 ps over the block (tolerance 10 ps), listed in ``tb/pending``
   * - power reports (``make reports``)
     - written: VDD drop 2.78 mV, VSS rise 3.08 mV, no EM item over its limit, 78.96 mW

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item of the closure
     - before (signoff-6)
     - after (release-1)
   * - setup, worst over modes and corners
     - +0.362 ns
     - +0.452 ns
   * - hold, worst over modes and corners
     - +0.028 ns (``func`` and ``mbist`` fast)
     - +0.125 ns (every mode, fast)
   * - timing-driven global placement
     - off
     - on (closure record)
   * - search to refinement
     - not measured
     - 8 cycles in every search, asserted at most 9 (8 besides waits for the bank)
   * - header latency
     - printed, not bounded (16,455 cycles)
     - bounded at 16,455 cycles in the specification and the bench
   * - R4 at 20 and 24 lanes
     - not run
     - 24 of 24 bench runs pass on the RTL outside sign-off
   * - ``scan_en`` tree
     - timed in no mode
     - worst slack 25.27 ns against the launch-on-capture window
   * - mutants, control logic
     - 16 of 20 (103, 107 and 91 among the survivors)
     - 17 of 20 (91 caught; 103 and 107 left, reasons in the bench record)
   * - extra DRC rules
     - not run on the final layout
     - no marker of the main or the extra rules (drc-extra-1)
   * - electromigration, worst item
     - Via4 at 83.6%
     - Via4 at 75.0%
   * - IR drop, worst rail
     - 2.83 mV
     - 3.08 mV
   * - power
     - 79.89 mW
     - 78.96 mW
   * - placed cells
     - 67,347
     - 66,692
   * - wire length
     - 3.300 m
     - 3.006 m

Not checked
-----------

- Metal density: the block has no metal fill, and sign-off's drc check reads no density.
- The shift-mode timing models are built but not compared with the block: the timer's path
  search from ``core_clk`` in shift mode did not finish.
- The netlist with supplies and the CDL were not run through a simulation or an LVS of our
  own; sign-off's lvs check runs on its own netlist.
- The bench at 20 and 24 lanes ran in the simulator, not in Verilator as sign-off runs it.
