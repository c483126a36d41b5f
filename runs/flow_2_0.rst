Flow of release 2.0
===================

These runs change the layout flow for release 2.0 on the RTL of commit faf7caf, which holds
release 1.2's function. The RTL itself is not changed here. We made four changes, each in its
own commit:

- the ECO stage repairs setup on the extracted wires, up to the 0.78 ns that the specification
  allows an ECO through a spare cluster,
- the ECO stage also repairs hold under the capture constraints,
- the reference macro under the west feeds gets 18 um Metal5 straps at a 40 um pitch, in place
  of 9 um straps at 20 um,
- the ECO stage moves a register that the placer left beyond 195 um of every spare cluster
  toward the nearest one.

Every flow run was ``make gds`` at four threads in the branch's build folder. Timing was judged
with ``signoff run signoff/bsync.toml -j 6 --only timing``, the grid with ``--only power,ir`` and
``make check-em``, and the layout with ``--only placement,macros,grid,routing,antenna,drc,lvs``,
each in a folder of its own under ``build/checks``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - flow-1
     - the flow of faf7caf
     - timing-1: setup +1.0741 ns, hold +0.0884 ns (capture, fast corner)
   * - ir-1
     - ``--only ir`` on flow-1
     - our EM check stopped, because the run had no power check; not used
   * - flow-2
     - ECO setup repair, and a capture pass under a second timing mode
     - the second mode had no timing scene, so that pass repaired shift again with 0.05 ns more
       margin and added 857 hold buffers; dropped without sign-off
   * - flow-3
     - ECO setup repair, and the capture constraints read in place of the shift ones
     - timing-3: setup +1.0741 ns, hold +0.1048 ns; ir-3: 91.26 mW, EM worst Via4 92.5%
   * - flow-4
     - flow-3 and the new grid over the reference macro
     - timing-4: setup +1.2826 ns, hold +0.1099 ns; ir-4: 91.56 mW, EM worst item Via1 76.1%;
       layout-4 passed; spare reach failed, 200.9 um
   * - flow-5
     - flow-4 with an ECO setup margin of 1.5 ns, as a trial
     - 10 cells resized, the ECO's worst setup +0.851 to +0.883 ns; dropped
   * - flow-6
     - flow-4 and the register moves for the spare reach
     - timing-6: setup +1.2826 ns, hold +0.1099 ns; ir-6: 91.56 mW, EM worst item Via1 76.1%;
       spare reach 198.8 um

Setup path
----------

The worst setup path of flow-1 is the feed queue's read mux again, as in release 1.1, now from
``u_buffer.refine_wait_bank_q[8]`` to ``u_buffer.queue_q[2][25]`` (+1.0741 ns, ``func``, slow
corner). ``make path-stages`` read it on timing-1's slow SPEF and on the platform's wire RC:

.. list-table::
   :header-rows: 1

   * - long stage of flow-1
     - wire (um)
     - load, extracted / estimated (fF)
     - delay, extracted / estimated (ns)
   * - ``rebuffer11187`` (``sg13g2_buf_1``)
     - 581
     - 195.0 / 144.6
     - 1.039 / 0.759
   * - ``rebuffer11866`` (``sg13g2_buf_1``)
     - 742
     - 190.0 / 130.7
     - 1.021 / 0.726
   * - ``u_buffer._4221_`` (``sg13g2_nand4_1``)
     - 308
     - 92.1 / 66.1
     - 1.790 / 1.313
   * - path slack
     -
     -
     - +1.0741 / +2.3852

Single-drive cells drive the long legs, and the repair after the clock tree chose them while it
saw 2.39 ns of slack on the platform's wire RC (0.173 fF a micron). It removed 1,743 buffers
and rebuilt 142 cones of logic there (``4_1_cts.log`` of flow-1). So the cause is the same as in
release 1.1. The routes are straight (1.02 times the Manhattan distance), so neither placement
nor detours explain the loss.

We first weighed a calibrated wire RC for the repair stages. ``scripts/wire_rc_fit.py`` (``make wire-rc``) fitted
the routed signal nets of flow-1 against the ECO stage's nominal SPEF::

    nets of 200 um or more: 2483, 982791 um in all
    capacitance 0.1551 fF/um (per net: median 0.1563, 10% 0.1219, 90% 0.1969)
    resistance 0.490 ohm/um

The mean long net extracts below the platform's figure, and the legs of this path lie at the
top of the spread (0.208 to 0.225 fF a micron, nominal, in the SRAM channel). A single
calibrated value would make the estimate more optimistic for most nets and still miss these,
so we did not use one. Instead the ECO stage repairs setup on the extracted wires, with the
same per-corner capacitance scaling as its hold repair, and aims at 0.78 ns, the allowance of
an ECO through a spare cluster.

On this RTL no endpoint lies below that margin in the ECO stage's own timing (worst +0.93 ns in
flow-3, +0.85 ns in flow-4), so the repair changed nothing, and the path keeps its drivers. In
flow-6 the worst pair is ``refine_wait_bank_q[7]`` to ``queue_q[1][25]``, with the same cells:
``sg13g2_buf_1`` on 591 um (199.6 fF, 1.045 ns), ``sg13g2_buf_1`` on 738 um (193.3 fF, 1.021 ns)
and ``sg13g2_nand4_1`` on 309 um (85.5 fF, 1.705 ns). It has +1.2826 ns extracted and +2.3872
ns on the platform's RC. Flow-1's pair has +1.3360 ns in flow-6. The gain from flow-1 comes from
the new placement, not from the repair.

Flow-5 tried a margin of 1.5 ns to see the repair work on these legs. It found 379 endpoints
under the margin, resized 10 cells (8 up, 2 down) and moved its own worst slack from +0.851 to
+0.883 ns. It then stopped, because its further steps cost more area than they gained. The
trial was dropped and the margin stays at 0.78 ns.

Hold in capture
---------------

The worst hold of flow-1 was ``ring_in_data[6]`` to ``u_ring.hold_data_q[6]`` in capture at the
fast corner, +0.0884 ns. In capture the ring registers run on ``test_clk``, and the ring inputs
count from the mean ``test_clk`` arrival over the ring and TAP trees. That reference lies
0.073 ns before the ring registers' clock, and neither the functional nor the shift constraints
time it, so the flow never repaired it.

The layout tool keeps one set of constraints a session. A second mode got no parasitics and no
reference register for the port budgets (flow-2), so the ECO stage now deletes the shift clocks
and reads the capture constraints in their place. In flow-3 the capture pass found 7 endpoints
under 0.1 ns and added 10 hold buffers, and the path came to +0.1103 ns (timing-3). In flow-6 the
worst hold is ``u_tap.u_done.stage1_q`` to ``u_tap.u_done.stage2_q``, +0.1099 ns, the same in
every mode.

Electromigration at the feeds
-----------------------------

Our EM check on ir-3 (flow-3, which has flow-1's grid) gave::

    Via4       via   0.4 mA/um2       13017       0    92.5%
    VDD  Via4      via4_5_2810_9000_19_6_480_480 at (205.045, 1340.200)  114 cuts  0.7615 mA, 0.00668 mA a cut of 0.00722 mA    92.5%
    VDD  Via4      via4_5_2810_9000_19_6_480_480 at (215.345, 1340.200)  114 cuts  0.7217 mA, 0.00633 mA a cut of 0.00722 mA    87.7%
    VSS  Via4      via4_5_2810_9000_19_6_480_480 at (246.355, 1350.200)  114 cuts  0.6961 mA, 0.00611 mA a cut of 0.00722 mA    84.6%

These are the crossings of the reference macro's Metal4 supply stripes (2.81 um wide) with the
9 um Metal5 straps of its grid, under the west feed straps of VDD (x = 199 to 229 um) and VSS
(x = 236 to 266 um). The current files show where the current enters: sign-off's IR solver
ties each full-height stripe at its middle row (y = 1344.59 um), and the binding arrays are the
ones next to that row, 0.1 um inside the VDD strap and 1.1 um below the VSS strap. The stripe
width sets one side of each array, so only a wider strap adds cuts.

``flow/pdn.tcl`` now gives the north macro's grid 18 um straps with 2 um gaps at a 40 um pitch,
placed by query so that one strap of each rail lies 1 um from the macro's middle row, VSS below
and VDD above. The Metal5 cover of the macro is the same (90%). Each crossing next to the
middle row now has 222 cuts in place of 114. Ir-4 and ir-6 gave::

    Via1       via   0.4 mA/um2       17745       0    76.1%
    Via4       via   0.4 mA/um2       12801       0    54.2%
    VSS  Via4      via4_5_2810_18000_37_6_480_480 at (246.355, 1334.590)  222 cuts  0.8682 mA, 0.00391 mA a cut of 0.00722 mA    54.2%
    VSS  Via1      via1_2_4000_440_1_10_410_410 at (1133.690, 1387.260)  10 cuts  0.0549 mA, 0.00549 mA a cut of 0.00722 mA    76.1%

The array at the middle row carries more current than before (0.868 against 0.696 mA on VSS),
because the next array of its rail is now 40 um away, but over 222 cuts. The worst item is now
a Via1 stack at the middle VSS feed, at 76.1%, which the grid change did not touch. Sign-off's
grid and shorts checks, DRC and LVS passed on flow-4 (layout-4). The macro power of
``[power] macro_mw`` is unchanged.

Spare reach
-----------

The grid change moves every stage after the floorplan, so flow-4 was placed anew, and
``make spare-reach`` then failed::

    farthest register u_correlator.fifo_q\[0\]\[19\]$_DFFE_PP_, 200.9 um from cluster x0y2 (limit 200.0 um)

The clusters stand on tiles of 202.6 by 199.3 um, so a register in the corner of a tile can lie
up to 201 um from every cluster, and the earlier layouts passed by less than a micron (199.3 um
in flow-3, 200.0 um in release-3). Before its last legalization the ECO stage now moves every
register beyond 195 um of the nearest cluster's first NAND straight toward it to 195 um. In
flow-6 it moved 10 registers, the placement before the ECO stage was byte for byte flow-4's, and
the farthest register is ``u_refinement.u_timing_detector.cosine_product[8]``, 198.8 um from
cluster x7y4.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (flow-1, flow-3)
     - after (flow-6)
   * - setup slack, all modes, slow corner
     - +1.0741 ns (timing-1)
     - +1.2826 ns (timing-6)
   * - hold slack, all modes, fast corner
     - +0.0884 ns, capture (timing-1)
     - +0.1099 ns (timing-6)
   * - power in the workload window
     - 91.26 mW (ir-3)
     - 91.56 mW (ir-6)
   * - static drop, VDD and VSS
     - 3.24 and 3.57 mV (ir-3)
     - 3.18 and 3.60 mV (ir-6)
   * - EM, worst item
     - Via4 92.5% (ir-3)
     - Via1 76.1%, Via4 54.2% (ir-6)
   * - ``core_clk`` skew and insertion, slow corner
     - not measured on flow-1
     - 0.393 ns, 1.900 to 2.293 ns (``make check-clocks``)
   * - ``core_clk`` skew and insertion, fast corner
     - not measured on flow-1
     - 0.152 ns, 0.827 to 0.979 ns
   * - scan chains
     - 8 of 951 and 952 flops
     - the same (``make check-floorplan``, 24 passed)
   * - spare clusters and reach
     - 77, 199.3 um (flow-3)
     - 77, 198.8 um

All eight checks of ``--only timing`` passed on timing-3, timing-4 and timing-6. On the final
layout (layout-6) placement, macros, grid, antenna, routing, DRC and LVS passed::

    PASS  routing      6 of 6 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1282 s
    PASS  lvs          11 of 11 items passed, 1651 s

``make check-em-negative`` on ir-6 failed on each faulty input, as expected.

Not run
-------

- The kit's extra DRC rules and metal density, which these runs leave out as the routine runs
  do.
- The whole sign-off, and with it the bench, the record, the rebuilt views and the equivalence
  of the final netlist. ``make equiv`` proved the placed netlist of flow-6 equal to the RTL.
- Timing at the typical corner was left to sign-off's own checks; we read only the slow and
  fast reports.
- The ECO setup repair has not been seen to mend a real miss below 0.78 ns, because this RTL
  has none, and flow-5 showed that it stops early on area at large slack.
- doc/spec.rst still gives the reference store's Metal5 straps as 9 um on a 20 um pitch.
