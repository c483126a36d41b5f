Speed grade of release 3.0
==========================

Release 3.0 closes the block at 7.40 ns (135.1 MHz) on the RTL of release 2.0. The first commit
of the job set ``core_clk`` to 7.40 ns in the limits, ``design.json`` and every mode's
constraints, so every run below, the bench included, is clocked at the new period. The plan is
the specification's Speed grade section.

Every flow run was ``make gds`` at four threads in a build folder of its own. Timing was judged
with ``signoff run signoff/bsync.toml -j 4 --only timing``, power with ``--only power``, each
into a folder of its own, and the clocks with ``make check-clocks`` on ``6_final.def``. Path
classes are those of ``make slack-classes``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - speed-read-0
     - sign-off's timing group on the release 2.0 layout (rebuilt at cdb939d) with release 2.0's
       constraints at 8.51 ns
     - setup +1.2055 ns, hold +0.1110 ns, as release-4 read them; the before column of the
       release record
   * - speed-read-1
     - the same layout with the 7.40 ns constraints (549a37d)
     - setup +0.0955 ns at one correlator lane product, hold +0.1110 ns; every other class above
       +0.10 ns
   * - grade-1
     - synthesis and the flow at 7.40 ns, nothing else changed (549a37d)
     - setup +0.2138 ns (SRAM reads), hold +0.1075 ns (the TAP's done synchronizer, ``capture``,
       fast corner), 77.94 mW; skew 0.515 ns and insertion 2.875 ns at the slow corner
   * - grade-2
     - grade-1 with the flow's hold margin at 0.13 ns
     - setup +0.2327 ns, hold +0.1276 ns, 77.70 mW; skew 0.375 ns, insertion 2.734 ns
   * - grade-3
     - grade-2 with clock nets on Metal4 to TopMetal1 and a tree skew bound of 0.2 ns, the
       branch fix of the release 2.0 clock tree record
     - setup +0.1187 ns (SRAM reads), hold +0.1403 ns, 77.99 mW; skew 0.294 ns, insertion
       2.742 ns; dropped for the reads
   * - grade-4
     - grade-2 with clock nets on Metal4 to TopMetal1, skew bound 0.3 ns as before
     - setup +0.2350 ns, hold +0.1413 ns, 78.51 mW; skew 0.382 ns, insertion 2.304 ns; the
       flow of release 3.0 (commits 2740be9 and 59e0ccd)
   * - cand-1
     - ``make gds`` at 59e0ccd
     - the DEF and netlist of grade-4 byte for byte; the GDS differs only in its time stamps
   * - drc-extra-9 (first start), antenna-strict-3 (first start)
     - started in cand-1's build folder beside two other make calls
     - the antenna run stopped when another make call moved its stamp file; started again alone.
       A first drc-extra start on grade-2's GDS was stopped when grade-4 was chosen

Path classes
------------

Worst setup slack of each class (ns) over every mode and corner; every run but speed-read-0 at
7.40 ns.

.. list-table::
   :header-rows: 1

   * - class
     - speed-read-1
     - grade-1
     - grade-2
     - grade-3
     - grade-4
   * - SRAM reads
     - +0.237
     - +0.214
     - +0.233
     - +0.119
     - +0.235
   * - macro address and data pins
     - +1.260
     - +1.368
     - +1.220
     - +1.292
     - +0.585
   * - clock gate enables
     - +1.608
     - +1.411
     - +1.634
     - +1.553
     - +1.525
   * - ports
     - +1.190
     - +0.840
     - +0.901
     - +1.154
     - +1.288
   * - buffer bank mux legs
     - +0.680
     - +1.537
     - +1.796
     - +1.991
     - +1.948
   * - trellis add-compare-select loop
     - +0.104
     - +0.570
     - +0.590
     - +0.567
     - +0.628
   * - correlator lane products
     - +0.096
     - +0.318
     - +0.360
     - +0.783
     - +0.787
   * - rest
     - +0.333
     - +0.403
     - +0.423
     - +0.717
     - +0.509

Causes
------

Synthesis at 8.51 ns had sized the lanes and the trellis for 1.1 ns more, so on the release 2.0
layout the 7.40 ns constraints left the lane product of lane 4 at +0.096 ns and the trellis loop
at +0.104 ns. Synthesis and repair at the new period took both above +0.3 ns, and the 8-bit by
4-bit products did not need the broadcast register copies that the plan kept in reserve.

The SRAM read then bound. The macro's access is 6.43 ns, 6.76 ns with the late derate, so the
read's margin is the clock difference between the macro and its capture register and the
credit of their common path. The grade-4 path (bank 3, ``capture``, slow)::

   u_buffer.g_bank[3].u_sram.u_macro/A_CLK           1.9642  (launch, late)
   u_buffer.g_bank[3].u_sram.u_macro/A_DOUT[15]      8.7217
   u_buffer.g_bank[3].u_sram.rdata[15]$_DFF_P_/CLK   9.3903  (capture, early)
   clock uncertainty                                -0.2500
   clock reconvergence pessimism                    +0.1406
   library setup time                               -0.3239
   slack (MET)                                       0.2350

With the tree's skew bound at 0.2 ns (grade-3) the builder no longer left the macros at the
early end of the tree, and the read fell to +0.119 ns, so the bound was dropped and only the
clock layers were taken. With TopMetal1 open to them, clock nets cross the bank rows directly;
insertion fell by 0.43 ns at the slow corner and the macros came earlier by about the same, which
also explains the lower macro pin setup of grade-4 (+0.585 ns, still far above the goal).

Hold at grade-1 was +0.1075 ns against a flow margin of 0.10 ns, so the flow was aiming at the
goal itself. At 0.13 ns the worst hold at sign-off is +0.128 to +0.141 ns, for 637 delay cells
in grade-4 against 539 in grade-1.

Not run on these trials: sign-off's other groups and our other checks, which the record and
release runs made on the grade-4 layout (runs/release_3_0.rst).
