Release 3.0
===========

Release 3.0 is a new layout of release 2.0's RTL at 7.40 ns (135.1 MHz). Its trials are in
`speed grade of release 3.0 <speed_grade_3_0.rst>`_, and the plan in the specification's Speed
grade section.

Runs
----

- signoff-13 (clean clone of 85b9ff2, ``make signoff SIGNOFF_FLAGS=--record``, 15:11 to 16:14)
  built the block from the RTL, reached SIGNOFF PASS (30 checks, the record not applicable) and
  wrote its 17 figures to ``runs/signoff.csv`` (commit 7f9d364). Its DEF is run cand-1's byte for
  byte. Every own check passed but one: ``make views-compare`` failed on one arc, the hold of
  ``s_axis_tvalid`` in the functional models, 49 ps (slow) and 23 ps (fast) above the block's.
- release-5 (clean clone of 7f9d364, ``--release``, from 15:50) reached SIGNOFF PASS with the
  release bars (31 checks, the record's 19 figures within 2%) on the same DEF. It was stopped in
  its first own check once the models' fault was understood, since the fix changes the
  committed models. Its GDS took antenna-strict-4 (0 markers); drc-extra-10 on it was stopped
  when release-6 replaced it.
- The cause (a helper's trace, scratch runs only): the layout tool's timer, which writes the
  models, times the inputs of a gate that carry one signal as switching together on the early
  side. At ``u_input._330_`` (``sg13g2_a221oi_1``) those inputs are a select and its inverse,
  which never switch alike, so the early delay fell from 0.163 to 0.111 ns and the path to
  ``u_input.open_q`` became the model's worst hold, at 1.2057 ns where the block needs 1.1567 ns.
  Sign-off's timer and our block-side check time each arc on its own. The model session now
  does too (``tools/timing_model_settings.tcl``, commit 55566d6); only the two ``s_axis_tvalid``
  hold tables of each corner changed, and the models were renewed (commit 39a6a07).
- release-6 (clean clone of 39a6a07, ``make signoff SIGNOFF_FLAGS=--release``, 16:25 to 17:22,
  sign-off at 12 cores) built the block from the RTL in an empty build folder (DEF and netlist
  byte for byte signoff-13's and cand-1's), reached SIGNOFF PASS with the release bars, and every
  own check passed on the same layout. Its GDS has SHA-256 e5c3f8aa...d466 (in full below); it
  differs from release-5's only in the time stamps of its 291 library and structure records
  (1,746 bytes).
- A clean clone of 39a6a07 ran ``.ci/run`` with an empty HOME: 14 passed, 0 failed, in about
  12 minutes, beside the runs below.
- spare-clock-2 (``make spare-clock`` on release-6's layout): 1,175 clock leaves, 946 behind the
  70 gates that drive leaves; every spare cluster has an ungated leaf with two free loads within
  413.7 um (half within 77.3 um) and a gated one within 559.2 um (half within 120.6 um), against
  470.6 and 295.0 um on release 2.0 (spare-clock-1). A report without a bound.
- make peak-ir on release-6's sign-off folder (peak-ir-2): PEAK IR PASS, 6.11 mV at 1.25 times
  the busiest cycle (power notes, Peak window).
- drc-extra-11 and antenna-strict-5 ran ``make drc-extra`` and ``make antenna-strict`` on
  release-6's own GDS, copied with its build into a worktree of 39a6a07 and started as soon as it
  existed (16:29). antenna-strict-5: 0 markers. drc-extra-11: PASS, no marker in the six extra
  groups or the main rules, in 10,047 s. The checked GDS is a byte copy of release-6's, whose
  SHA-256 both files give.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10047 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked The GDS's SHA-256 is e5c3f8aa1f96e92b91652e37cad37975ec7338deb7e1806c437b402d5c84d466.

Sign-off of release-6
---------------------

.. code-block:: text

   SIGNOFF PASS bsync-base: 31 passed; not applicable: lock, frozen, levels

   PASS  rebuilt      3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           not a full proof: 508 of 24777 compare points rest on 20000 random cycles
   PASS  slack        81 of 81 items passed
   PASS  clocks       35 of 35 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=52566 cell_area_um2=1.0173e+06 wire_length_um=2.9525e+06 power_mw=80.405
            setup_slack_ns=0.23501 hold_slack_ns=0.14126

The goals are release 3.0's: ``power_mw`` at most 85.0, ``setup_slack_ns`` and
``hold_slack_ns`` at least 0.10, with the three of the specification. The worst setup endpoint
is an SRAM read, ``u_buffer.g_bank[3].u_sram.rdata[15]`` in ``capture`` at the slow corner, and
the worst hold endpoint a bit of the TAP's shift register in ``capture`` at the fast corner.

Own checks on the layout
------------------------

.. code-block:: text

   == check-clocks   core_clk 7518 sinks, skew 0.382 ns slow (1.923 to 2.304 ns), 0.181 ns fast; verdict PASS
   == check-em       EM PASS: 724142 segments and vias under the limit (worst Metal1 77.8%, goal at most 80%)
   == macro-ir       MACRO POWER PASS: 11 macros traced, 6.66 mW against sign-off's 14.61 mW
                     MACRO IR PASS: worst 2.74 mV at 72.53 mW against 17.28 mV
   == check-scan-enable  worst slack of any scan enable pin 25.146 ns; 7691 pins
   == scan-sim       SCAN SHIFT PASS: 8 chains, 2859 shift cycles
   == reset-sim      RESET X PASS (final netlist and RTL)
   == check-floorplan  25 passed, 0 failed (frozen outline; 8 chains of 952 to 953 flops)
   == spare-reach    farthest register 198.4 um; verdict PASS
   == views-compare  VIEW COMPARE PASS, 320 and 380 figures
   == abstract-compat  verdict PASS: same outline, pins, shapes and supply ports
   own checks: 0 failed

Release 2.0 against release 3.0
-------------------------------

Release 2.0's figures are those of release-4 at 8.51 ns. Its path classes come from run
speed-read-0 (sign-off's timing group on the release 2.0 layout, rebuilt, with its own
constraints), which gave release-4's worst setup and hold to the picosecond.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (release-4)
     - release 3.0 (release-6)
   * - ``core_clk`` period
     - 8.51 ns
     - 7.40 ns
   * - worst setup slack
     - +1.206 ns
     - +0.235 ns
   * - setup, SRAM reads
     - +1.347 ns
     - +0.235 ns
   * - setup, macro address and data pins
     - +2.370 ns
     - +0.585 ns
   * - setup, clock gate enables
     - +2.718 ns
     - +1.525 ns
   * - setup, ports
     - +2.300 ns
     - +1.288 ns
   * - setup, buffer bank mux legs
     - +1.790 ns
     - +1.948 ns
   * - setup, trellis add-compare-select loop
     - +1.214 ns
     - +0.628 ns
   * - setup, correlator lane products
     - +1.206 ns
     - +0.787 ns
   * - setup, the rest
     - +1.443 ns
     - +0.509 ns
   * - worst hold slack
     - +0.111 ns (the TAP's done synchronizer, ``capture``, fast)
     - +0.141 ns (the TAP's shift register, ``capture``, fast)
   * - ``core_clk`` skew and insertion, slow
     - 0.373 ns, 2.463 ns
     - 0.382 ns, 2.304 ns
   * - ``core_clk`` skew and insertion, fast
     - 0.176 ns, 1.040 ns
     - 0.181 ns, 1.005 ns
   * - power in the window, sign-off
     - 70.53 mW
     - 80.41 mW
   * - ``u_correlator``, ``u_refinement``, clock tree
     - 19.84, 18.00, 10.66 mW
     - 22.24, 20.79, 11.72 mW
   * - ``u_buffer``, ``u_search``, top-level repair buffers
     - 3.82, 1.72, 2.52 mW
     - 4.52, 1.98, 2.70 mW
   * - macros, sign-off and traced
     - 12.43 and 5.79 mW
     - 14.61 and 6.66 mW
   * - static drop, VSS and VDD
     - 2.75 mV, 2.54 mV
     - 3.11 mV, 2.82 mV
   * - EM, worst item of our rule
     - Via1 to Via3 64.4% (Metal1 57.7%, Via4 43.6%)
     - Metal1 77.8% (Via1 to Via3 74.7%, Via4 50.6%)
   * - synthesized cells; ``u_correlator``, ``u_refinement``, ``u_search``
     - 52,631; 17,808, 18,573, 9,581
     - 52,566; 17,753, 18,616, 9,519
   * - placed cells, cell area
     - 62,164, 1,008,609 um2
     - 63,196, 1,017,334 um2
   * - delay cells for hold (``sg13g2_dlygate*``)
     - not counted
     - 637
   * - wire length
     - 2.9046 m
     - 2.9525 m

The energy of a cycle fell by about 1% (595 against 600 pJ). Power rose with the clock, by 14.0%
against the 15.0% of the period.

The worst EM item moved to a Metal1 rail segment of VSS in the north-east corner, at
(2,016.7, 1,334.3) um, and the Via1 to Via3 stacks beside it, under the fifth VSS feed. Both stay
under the goal of 80%.
