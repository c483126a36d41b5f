Release 2.0
===========

Release 2.0 is a new base layout of the RTL of release 2.0: release 1.2's function, folded into
the RTL, with 71 clock gates on the register banks that load on an enable (doc/power.rst, Power
recovery). Its trials are in `power recovery <power_2_0.rst>`_, `flow of release 2.0
<flow_2_0.rst>`_ and `clock tree of release 2.0 <clock_tree_2_0.rst>`_.

Runs
----

- signoff-12 (clean clone of 6f6de04, ``make signoff SIGNOFF_FLAGS=--record``, 09:10 to 10:11)
  built the block from the RTL, reached SIGNOFF PASS (31 checks, the record not applicable) and
  wrote its 17 figures to ``runs/signoff.csv``; every own check passed. Its DEF and views were
  byte for byte those of run cand-1.
- release-4 (clean clone of f0e1bd1, ``make signoff SIGNOFF_FLAGS=--release``, 09:43 to 10:30,
  sign-off at 12 cores) built the block from the RTL in an empty build folder (DEF byte for
  byte cand-1's and signoff-12's), reached SIGNOFF PASS with the release bars, and every own
  check passed on the same layout.
- A clean clone of f0e1bd1 ran ``.ci/run`` with an empty HOME: 12 passed, 0 failed, in about
  20 minutes beside the two runs above.

Sign-off of release-4
---------------------

.. code-block:: text

   SIGNOFF PASS bsync-base: 32 passed; not applicable: frozen, levels

   PASS  rebuilt      3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           not a full proof: 529 of 24777 compare points rest on 20000 random cycles
   PASS  slack        81 of 81 items passed
   PASS  clocks       35 of 35 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=52631 cell_area_um2=1.0086e+06 wire_length_um=2.9046e+06 power_mw=70.525
            setup_slack_ns=1.2055 hold_slack_ns=0.11101

The goals are release 2.0's: ``power_mw`` at most 81.4, ``setup_slack_ns`` at least 0.45 and
``hold_slack_ns`` at least 0.10, with the three of the specification.

Own checks on the layout
------------------------

.. code-block:: text

   == check-clocks   core_clk 7518 sinks, skew 0.373 ns slow (2.091 to 2.463 ns), 0.176 ns fast; verdict PASS
   == check-em       EM PASS: 720081 segments and vias under the limit (worst 64.4%, goal at most 80%)
   == macro-ir       MACRO POWER PASS: 11 macros traced, 5.79 mW against sign-off's 12.43 mW
                     MACRO IR PASS: worst 2.43 mV at 63.95 mW against 17.28 mV
   == check-scan-enable  worst slack of any scan enable pin 24.901 ns; 7691 pins
   == scan-sim       SCAN SHIFT PASS: 8 chains, 2859 shift cycles
   == reset-sim      RESET X PASS (final netlist and RTL)
   == check-floorplan  25 passed, 0 failed (frozen outline; 8 chains of 952 to 953 flops)
   == spare-reach    farthest register 198.8 um; verdict PASS
   == views-compare  VIEW COMPARE PASS, 320 and 380 figures
   own checks: 0 failed

Release 1.2 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-3)
     - release 2.0 (release-4)
   * - power in the window, sign-off
     - 90.48 mW
     - 70.53 mW
   * - ``u_correlator``, ``u_refinement``, clock tree
     - 22.10, 20.42, 15.41 mW
     - 19.84, 18.00, 10.66 mW
   * - ``u_search``, ``u_buffer``, cells outside the units
     - 7.09, 6.51, 4.58 mW
     - 1.72, 3.82, 3.37 mW
   * - worst setup and hold slack
     - +0.302 ns, +0.089 ns
     - +1.206 ns, +0.111 ns
   * - ``core_clk`` skew and insertion, slow
     - 0.391 ns, 2.266 ns
     - 0.373 ns, 2.463 ns
   * - ``core_clk`` skew and insertion, fast
     - 0.172 ns, 0.982 ns
     - 0.176 ns, 1.040 ns
   * - static drop, VSS and VDD
     - 3.54 mV, 3.25 mV
     - 2.75 mV, 2.54 mV
   * - EM, worst item of our rule
     - Via4 90.9%
     - Via1 to Via3 64.4% (Via4 43.6%)
   * - synthesized cells; ``u_correlator``, ``u_refinement``, ``u_search``
     - 59,150; 19,160, 20,180, 12,207
     - 52,631; 17,808, 18,573, 9,581
   * - placed cells, cell area
     - 68,206, 1,054,192 um2
     - 62,164, 1,008,609 um2
   * - wire length
     - 3.0804 m
     - 2.9046 m

Extra DRC rules
---------------

drc-extra-6 ran sign-off's drc check with the kit's extra rules and doubled time-outs
(``patience = 2``, as ``make drc-extra`` does) on the release 1.2 layout, the GDS of release-3's
build, from 06:37: PASS, no marker in any of the six groups, in 11,419 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11419 s

drc-extra-7 ran the same on the release 2.0 layout, the GDS of run cand-1, which differs from
release-4's only in the time stamps of its library and structure records, from 09:19. Its
machine was shut down before it ended, so it gave no verdict.

drc-extra-8 ran ``make drc-extra`` again on the release 2.0 layout rebuilt at commit cdb939d (see
After the release), from 10:55 at four threads: PASS, no marker in any of the six extra groups
or the main rules, in 8,478 s. The latch-up group (LU.c, LU.c1) took 8,061 s of it, against
10,797 s on the release 1.1 layout. A first start a minute earlier stopped at once, since
``make drc-extra`` could not open its log in a fresh build folder (fixed in cdb939d).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8478 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

After the release
-----------------

A new session found the machine replaced and the build folder empty. ``make gds`` at commit
cdb939d (no file of ``rtl/``, ``flow/``, ``constraints/`` or the Makefile's layout rules changed
since f0e1bd1) rebuilt the layout in about four minutes at four threads: the router's wire
length is 2,896,002 um and the final 2,904,585 um, as in release-4's log, and the abstract built
from it (``make build/views/bsync.lef``) equals the committed ``views/bsync.lef``, which was
renewed from release-4's layout. The runs below read this rebuilt layout.

antenna-strict-1 and antenna-strict-2 ran ``make antenna-strict``: the kit's antenna deck,
edited at run time in the build folder so that a diode or a driver protects a gate only on the
layers that already join them, as ``signoff help closing`` (ihp-sg13g2) gives it, at two threads.
antenna-strict-1 failed: the deck wrote its report relative to the GDS's folder, which did not
exist, and the check failed on the error in the deck's log (fixed by an absolute report path).
antenna-strict-2 (11:29 to 11:52) passed:

.. code-block:: text

   31 rules in the report
   0 markers

``make antenna-strict-negative`` (beside it) removed the nine diodes that the router's antenna
repair had inserted (``ANTENNA_1`` to ``ANTENNA_9``) from a copy of the GDS, and the same deck
then gave 8 markers, as it must:

.. code-block:: text

   removed 9 repair diodes: ANTENNA_1, ANTENNA_2, ANTENNA_3, ANTENNA_4, ANTENNA_5, ANTENNA_6, ANTENNA_7, ANTENNA_8, ANTENNA_9
          2  Ant.b_Metal4
          2  Ant.b_Metal5
          2  Ant.b_TopMetal1
          2  Ant.b_TopMetal2
   8 markers

spare-clock-1 ran ``make spare-clock``, which traces each clock leaf back through buffers and
inverters to a clock gate or the tree's root and measures, for each spare cluster, the
Manhattan distance from its centre to the nearest leaf with two free loads of each kind (review
row P25):

.. code-block:: text

   clock leaves 1173: gated 970 ungated 203; behind 70 clock gates of sg13g2_slgcp_*
   ungated leaves with two free loads 128; cluster to the nearest: 77 of 77 clusters, 50% within 104.0 um, 90% within 297.3 um, all within 470.6 um
   gated leaves with two free loads 289; cluster to the nearest: 77 of 77 clusters, 50% within 70.1 um, 90% within 193.7 um, all within 295.0 um

One of the 71 gates, ``u_refinement.u_offset_gate``, reaches its eight registers through a
buffer that the tree builder did not name as a leaf (``clkbuf_leaf_*``), so the report counts
70 gates above leaves and leaves that buffer out; with eight loads it has no free one anyway.
No leaf is inverted. ``make spare-clock-negative`` names a gate master that the
layout lacks and fails, as it must. The report has no bound: the specification bounds the
distance from a register to a cluster (200 um), not from a cluster to a leaf, and the
integration notes tell an ECO to check hold and skew again.
