Release 1.2
===========

Release 1.2 is the first metal-only ECO on the release 1.1 layout: the input held flag
(``STATUS[4]``) and the layout revision in ``ID`` bits 7:0 (0x02). Its plan and the choices of
the ECO script are in doc/eco.rst, its trials in `the ECO trials <eco_1_2.rst>`_.

Runs
----

- signoff-10 (clean clone of d7a26fe, ``make signoff SIGNOFF_FLAGS=--record``) rebuilt the
  release 1.1 layout from the RTL, byte for byte release-2's DEF, and the base variant reached
  SIGNOFF PASS with its figures recorded. It was stopped in the eco variant, because the ECO
  script changed after run eco-4 (it then used a cluster's last NAND, which our reach check
  failed).
- signoff-11 (clean clone of bdb76df, ``--record``) ran both variants side by side. The base
  variant reached SIGNOFF PASS (30 checks) and wrote its figures. The eco run was killed by the
  kernel's out-of-memory killer at 03:03 (9 GB, with both sign-off runs and two runs of the kit's
  extra DRC rules on the machine), so make stopped in the own checks. The eco variant was run
  again alone in the same clone with ``--record``: SIGNOFF PASS, 32 checks, its figures written.
  ``make signoff`` now runs the variants one after the other. The ECO DEF was byte for byte that
  of run eco-5.
- release-3 (clean clone of 0847a83, ``make signoff SIGNOFF_FLAGS=--release``): in an empty build folder it built the release 1.1 layout
  from the RTL (DEF byte for byte release-2's), applied the ECO (DEF byte for byte eco-5's), and
  ran sign-off on both in turn at 12 cores, then every own check on the ECO layout. Both reached
  SIGNOFF PASS with the release bars, and every own check passed. It ran from 04:01 to 05:32.

Sign-off of release-3
---------------------

.. code-block:: text

   release 1.1 layout: SIGNOFF PASS bsync-base: 31 passed; not applicable: frozen, rebuilt, levels
   ECO layout: SIGNOFF PASS bsync-eco: 33 passed; not applicable: levels

   PASS  frozen       6 of 6 items passed
           ports 0 changes, placement 0 changes, base_layers 0 changes, pins 0 changes,
           pin_order 0 changes, outline 0 changes
   PASS  goals        7 of 7 items passed
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)
   PASS  equiv        6 of 6 items passed
           registers 7663 of 7663 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed
           not a full proof: 519 of 24762 compare points rest on 20000 random cycles
   PASS  record       19 of 19 items passed
   figures: power_mw=90.483 setup_slack_ns=0.3016 hold_slack_ns=0.089372 wire_length_um=3.0804e+06

The eco variant's bench, gate simulation (24 of 24 runs on the ECO netlist), coverage (100% of
1,877 lines and 828 branches) and mutants (28 of 30 and 17 of 20) ran on the patched sources.

Own checks on the ECO layout
----------------------------

.. code-block:: text

   == check-clocks   core_clk 7513 sinks, skew 0.391 ns slow, 0.172 ns fast; verdict PASS
   == check-em       EM PASS: 739693 segments and vias under the limit (Via4 90.9%)
   == macro-ir       MACRO POWER PASS: 11 macros traced, 5.79 mW against sign-off's 12.43 mW
                     MACRO IR PASS: worst 3.21 mV at 83.90 mW against 17.28 mV
   == check-scan-enable  worst slack of any scan enable pin 25.181 ns; 7618 pins
   == scan-sim       SCAN SHIFT PASS: 8 chains, 2856 shift cycles
   == reset-sim      RESET X PASS (ECO netlist and patched RTL)
   == check-floorplan  25 passed, 0 failed (used spare registers: 1 of 13 listed spares)
   == spare-reach    used spare cells 13 in 3 clusters; farthest register 200.0 um; verdict PASS
   == eco-report     38 changed nets, antenna violations 0
   == views-compare  VIEW COMPARE PASS, 320 and 380 figures
   own checks: 0 failed

The ECO report of release-3 (``make eco-report``) gives each changed net. The new nets and the
tapped input:

.. list-table::
   :header-rows: 1

   * - net
     - routed length (um)
     - slack slow / fast (ns)
     - antenna ratio, partial / cumulative
   * - ``eco_hold_n_leg``
     - 409.3
     - 2.928 / 0.190
     - 19.57 / 25.16
   * - ``eco_clear_n_leg``
     - 218.7
     - 4.570 / 0.609
     - 173.29 / 177.28
   * - ``eco_data_n``
     - 203.5
     - 6.220 / 0.497
     - 84.41 / 124.58
   * - ``eco_revision_0``, ``eco_revision_1``
     - 107.9, 116.0
     - 4.034 / 0.471, 4.088 / 0.427
     - 8.76 / 12.47, 9.61 / 18.14
   * - ``eco_flag_q``, ``eco_flag_q_n``
     - 53.0, 28.1
     - 7.284 / 0.181, 7.268 / 0.254
     - 21.53 / 26.85, 22.84 / 23.89
   * - ``eco_response_4``
     - 35.1
     - 4.453 / 0.256
     - 29.06 / 31.03
   * - ``net8727`` (``s_axis_tvalid`` after its buffer)
     - 120.4
     - 2.381 / 0.190
     - 42.80 / 55.61

The flag register's leaf ``clknet_leaf_78__1673_`` has 7 sinks; at the fast corner its D holds
by +0.190 ns, its scan input by +0.214 ns and its successor's scan input by +0.181 ns. The tie
nets of the used clusters keep 1 to 7 loads. The chains are 951 and 952 flops (0.11% apart).

Extra DRC rules
---------------

The kit's extra rules ran on the release 1.1 layout of release-2 (drc-extra-4, ``make
drc-extra``, 00:36 to 03:44). Five of the six rule groups finished with no marker; the latch-up
group (LU.c, LU.c1) ran 10,797 s on one core, and sign-off had called time-out at 180 minutes
just before, so the check is ERROR and gives no verdict. The kit deck's own log of that group
ends with no error, which is not sign-off's verdict. ``make drc-extra`` now doubles sign-off's
time-outs for that reason. On the release 1.2 layout (drc-extra-5, ``make drc-extra DRC_VARIANT=eco`` in the working build
on eco-5's GDS, which release-3 rebuilt byte for byte, from 02:56) the same five groups found no
marker (extra0 ran 8,794 s), and at 06:05 sign-off called time-out on the latch-up group at 180
minutes, before its deck had ended: ERROR, no verdict either.

.. code-block:: text

   ERROR drc          2 of 3 items passed
           error run: klayout had not finished after 180 minutes (patience = 3 triples every
           time-out); see .../checks/drc-extra-eco/drc/extra4.log

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (base variant)
     - release 1.2 (eco variant)
   * - placed cells
     - 68,206
     - 68,206, 13 spare cells used
   * - wire length
     - 3.0779 m
     - 3.0804 m, 38 nets rerouted
   * - worst setup and hold slack
     - +0.302 ns, +0.089 ns
     - +0.302 ns, +0.089 ns
   * - ``core_clk`` skew and insertion
     - 0.391 and 2.266 ns slow, 0.172 and 0.984 ns fast (release-2)
     - 0.391 and 2.266 ns slow, 0.172 and 0.982 ns fast
   * - power in the workload window
     - 90.47 mW
     - 90.48 mW
   * - static drop
     - 3.54 mV VSS, 3.25 mV VDD
     - 3.54 mV VSS, 3.25 mV VDD
   * - EM, worst item of our rule
     - not run by ``make signoff``
     - Via4 90.9%

Release-2 gave the same layout 79.87 mW, 3.14 mV and Via4 75.3%: the difference is the macro
power that sign-off now adds.

What is not signed off
----------------------

- The kit's extra DRC rules: no verdict on either layout (above).
- Setup +0.302 ns and hold +0.089 ns, as release 1.1; the cause of the setup loss and its fix for
  a later release are in `the spare cells record <spare_cells.rst>`_.
- Sign-off overstates the macros by 6.64 mW, one ``macro_mw`` figure a master.
- A hold winning over a clear in the same cycle is not visible at the ports, and rests on the
  equivalence of the ECO netlist with the patched RTL.
- Nine masks change; a narrower layer range for the ECO's nets was not tried. The kit's stricter
  antenna deck was not run; the largest ratio is 173.3 on ``eco_clear_n_leg``.
- The farthest register is now exactly 200.0 um from a cluster with a free NAND.
- Review rows SP3, SP4, SP6, SP7, SP10 and SP11 keep cases that this ECO does not exercise.
- 519 of 24,762 points of the RTL check rest on random cycles; mutants 10, 21, 93, 103 and 107
  survive; metal density is not checked.
