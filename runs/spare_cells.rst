Spare cells
===========

The spare clusters of the specification (section Spare cells) were added to the release 1.0
flow without a change to the RTL or the outline. ``flow/spare_cells.tcl`` places 77 clusters
of 14 cells right after the power grid, so every later stage of the layout was run again.
Synthesis and the floorplan fragment were those of release-1, copied into the build folder.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - spares-1
     - ``make gds``, then ``make signoff SIGNOFF_CORES=4``, with the flow and the checks of
       commit 4b718c7, in the build folder of the branch
     - SIGNOFF FAIL, 30 passed, rebuilt and record failed; every own check passed
   * - spares-logic-1
     - ``signoff run signoff/bsync.toml --only lock,design,structure,equiv,rtl`` on the same
       layout
     - SIGNOFF PARTIAL, all five passed, with no entry added to the configuration
   * - spares-slack-2
     - ``--only slack,electrical`` on a trial with hold also repaired under the capture
       constraints in the ECO stage
     - both passed, every slack figure equal to spares-1; the trial was dropped

Figures
-------

Sign-off's figures of spares-1 against release-1. The clock rows are our clock check's, at
the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - spares-1
   * - placed cells
     - 66,692
     - 68,152, of which 1,078 spares
   * - cell area, utilization
     - 1,032,214 um2, 58.5%
     - 1,052,207 um2, 59.1%
   * - worst setup slack
     - +0.452 ns
     - +1.321 ns
   * - worst hold slack
     - +0.125 ns
     - +0.046 ns (capture, fast corner)
   * - ``core_clk`` insertion and skew
     - 1.923 to 2.274 ns, 0.351 ns
     - 2.166 to 2.514 ns, 0.348 ns
   * - ``ring_clk`` insertion and skew
     - 0.768 to 0.784 ns, 0.016 ns
     - 0.947 to 0.991 ns, 0.044 ns
   * - sign-off's clock skew and port skew
     - 0.345 ns, 0.181 ns
     - 0.572 ns, 0.464 ns (shift, ``test_clk`` at the ring tree)
   * - static drop
     - 3.083 mV (0.257%)
     - 3.113 mV (0.259%)
   * - electromigration (own check)
     - 731,234 segments and vias under the limit
     - 738,420 under the limit
   * - power, of which leakage and clock
     - 78.96 mW, 14.66 uW, 14.66 mW
     - 79.82 mW, 14.89 uW, 15.27 mW
   * - scan chains
     - 8 of 951 and 952 flops
     - the same
   * - router and deck violations
     - 0, 0
     - 0, 0

The tree keeps its structure, its 7,675 sinks and its core skew. Its insertion delay grew by
about 0.24 ns on the new placement, which the fixed clusters shaped.

Hold
----

The worst hold path of spares-1 is ``tap_tdi`` to ``u_tap.dr_shift_q[31]`` at the fast
corner: 0.086 ns in the functional and MBIST modes and 0.046 ns in capture, against 0.125 ns in
release-1. The input budget counts from the mean ``test_clk`` arrival at the port registers, and
in capture those include the ring tree's, whose arrivals moved with the new placement, so the
TAP register now sits 0.094 ns after the mean (0.025 ns in release-1). The flow repairs hold
under the functional and shift constraints only.

A trial repaired hold under the capture constraints in the ECO stage as well. The flow's worst
capture hold was 0.11 ns before that repair, which inserted one buffer, and sign-off then gave
the same 0.046 ns on the same path (spares-slack-2), so the flow's and sign-off's input budgets
differ there. The trial was dropped. The hold slack stays positive everywhere, but it is below release-1's, and
that is open.

Failed and open
---------------

- ``rebuilt``: the committed abstract and timing models are those of release-1 and differ from
  the ones built from the new layout (antenna figures of the abstract, table points of the
  models). They must be renewed with the release that takes the spares.
- ``record``: ``setup_slack_ns`` is 1.3207 against the recorded 0.45214. The record must be
  written again with the release.
- Hold is 0.079 ns below release-1, as above.

``make views-compare`` passed on spares-1, the slow-corner hold of ``m_axis_tready`` included
(+2.2 ps), so its row in ``tb/pending`` was not needed on this layout. The spare reach check
gave the figures that the specification quotes.

Second round
------------

The second round changed the cluster after the review of the plan (see the design review,
section Spare cells): scan-twin registers, two antenna diodes and four tie cells of seven loads
each, 17 cells in all, with a cluster folded over two rows where a row is too narrow. The flow,
the checks and the trials are those of branch spares2, on main after the decap fill.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict
   * - spares2-1
     - ``make gds FLOW_CORES=4``, then ``make check-floorplan check-floorplan-negative equiv``,
       ``make spare-reach spare-reach-negative`` on the SPEF of spares2-timing-1, the scan,
       reset and scan enable checks with their negative targets, and ``make check-clocks``, on
       the final layout
     - every check passed, every negative target failed as expected
   * - spares2-logic-1
     - ``signoff run signoff/bsync.toml -j 2 --only lock,design,structure,equiv,rtl``
     - SIGNOFF PARTIAL, all five passed, with no entry added to the configuration
   * - spares2-timing-1
     - ``signoff run signoff/bsync.toml -j 2 --only slack,electrical,constrained``
     - SIGNOFF PARTIAL, all three passed

A first layout of the round placed the 71 um cluster of the south-west tile in the SRAM channel,
because it no longer fits the 60 um west lane, and left ``u_tap.tdo_q`` 298.9 um from a cluster.
The clusters were then allowed to fold, and that layout was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - spares2-1
   * - placed cells (fill and decap aside)
     - 66,692
     - 68,206, of which 1,309 spares
   * - worst setup slack
     - +0.452 ns
     - +0.302 ns (``u_buffer.queue_q[0][3]``, func, slow corner)
   * - worst hold slack
     - +0.125 ns
     - +0.098 ns (``ring_in_data[6]`` to ``u_ring.hold_data_q[6]``, capture, fast corner)
   * - scan chains
     - 8 of 951 and 952 flops
     - the same, 154 spare registers off the chains
   * - ``core_clk`` insertion and skew, slow corner (own check)
     - 1.923 to 2.274 ns, 0.351 ns
     - 1.875 to 2.266 ns, 0.391 ns, 7,675 sinks besides the 154 spare registers
   * - router violations
     - 0
     - 0

Sign-off's figures lines were::

    PASS  slack        81 of 81 items passed, 587 s
    figures: period_ns=8.51 setup_slack_ns=0.30209 hold_slack_ns=0.098425 timed_endpoints=66007

Both margins are positive and both are below release-1's. The worst setup path runs from
``u_buffer.refine_wait_bank_q[7]`` to the bank queue, which no spare lies on, and the layout of
the first round had +1.321 ns, so we take the loss for placement noise rather than for the
clusters. Neither figure was traced further, and both stay open until the release run.

Not run in this round: the whole sign-off, and with it drc, lvs, antenna, power, IR,
electromigration and the record.

Setup path of release 1.1
-------------------------

Release-2's worst setup path, ``u_buffer.refine_wait_bank_q[7]`` to ``u_buffer.queue_q[0][3]``
(+0.302 ns, ``func``, slow corner), was read stage by stage on three layouts: release-1, spares-1
and release-2. Each layout was timed on the slow SPEF of its own sign-off run with
``constraints/func.sdc``. The session gives sign-off's worst slack of release-1 and of release-2
to 0.1 ps. The path is the
feed queue's read mux, ``rdata[refine_wait_bank_q[3]]``. The select leaves its register near
x = 1,150 um, runs about 800 um west along the channel to the capture registers of bank 0, and
the selected bit comes about 1,430 um back east to the queue beside the east mouth.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - spares-1
     - release-2
   * - slack of this path
     - +0.589 ns
     - +2.723 ns
     - +0.302 ns
   * - worst setup slack of the run
     - +0.452 ns (``refine_wait_bank_q[6]`` to ``queue_q[1][3]``)
     - +1.321 ns (bank 6 capture)
     - +0.302 ns
   * - queue D pins (128): worst and mean slack
     - 0.452 ns, 2.68 ns
     - 1.594 ns, 2.65 ns
     - 0.302 ns, 1.29 ns
   * - Manhattan distance, summed over the stages
     - 2,318 um
     - 2,369 um
     - 2,290 um
   * - routed wire from driver to load, summed
     - 2,380 um (1.03)
     - 2,499 um (1.06)
     - 2,343 um (1.02)
   * - stages longer than 250 um, and their drivers
     - 4: and2_2, a22oi_1, inv_1, nand3_1
     - 4: and2_1, inv_2, buf_1, buf_1
     - 5: nor2_1, nand2_1, a22oi_1, inv_1, buf_1
   * - delay of those drivers
     - 4.500 ns
     - 2.771 ns
     - 5.564 ns
   * - select, launch clock to ``u_buffer._3572_``
     - 2.300 ns
     - 2.165 ns
     - 4.056 ns
   * - bit 3, ``u_buffer._3572_`` to the D pin
     - 4.958 ns
     - 2.925 ns
     - 3.515 ns
   * - capture less launch clock latency
     - -0.189 ns
     - -0.280 ns
     - -0.150 ns
   * - clock pessimism removed
     - 0.118 ns
     - 0.171 ns
     - 0.088 ns
   * - this path on the platform's wire RC
     - +1.915 ns
     - not run
     - +1.845 ns

The clusters are not the cause. Every stage runs almost straight, and the routed wire from driver
to load is within 2% of the Manhattan distance on release-2. The 16 clusters of the channel stand
in its lowest row (y = 207.90 um) and in its highest (y = 309.96 um), and the cells of the path
lie between, from y = 255 to 301 um in all three layouts. No stage's box meets a cluster, and the
nearest cluster is 9 to 65 um from a cell of the path. The clusters take 4,296 um2, 2.1% of the
channel. The cells were not pushed apart either, since the summed distance is 2,290 um against
release-1's 2,318 um. The clock does not explain it. The capture clock arrives 0.150 ns before
the launch clock, 0.039 ns less than in release-1, and the pessimism removed is 0.030 ns smaller,
because the two clock paths part one level nearer the root. Together that is 0.009 ns in
release-2's favour.

The loss lies in the cells that drive the long legs. At placement the select passed a NOR, an AND
and an inverter, all three beside its register (``3_place.def`` of release-2). The timing repair
after the clock tree replaced the AND and the inverter by one ``sg13g2_nand2_1``
(``remap18900``) and placed it midway, at x = 732 um. So the ``sg13g2_nor2_1`` ``u_buffer._2721_``
drives 425 um of wire (1.323 ns, 1.61 ns transition), and the NAND another 419 um (1.558 ns).
The select then takes 4.056 ns from the launch clock, against 2.300 ns in release-1. Every queue
D pin of release-2 has its worst path from this register, and their mean slack fell by 1.39 ns. Bit 3's own leg is 1.443 ns faster than release-1's, but it still has three
single-strength cells that each drive 430 to 570 um. That leg has made bit 3 the worst bit in
both releases. Spares-1 drove its long legs with an ``sg13g2_and2_1``, an ``sg13g2_inv_2`` and two
``sg13g2_buf_1``, which gave the same path +2.723 ns.

The repair left these drivers because it judges setup before routing, on the platform's wire RC
of 0.173 fF a micron. With that estimate the same final netlist of release-2 has +1.845 ns on this
path, against +0.302 ns on sign-off's SPEF. The NOR's 425 um net carries 79 fF in the estimate
and 127 fF extracted at the slow corner, and the five long nets together 426 fF against 564 fF.
A repair that sees that much slack is free to trade buffers for area. After the clock tree it removed
1,335 buffers and restructured 151 logic cones in release-2 (146 in release-1 and 39 in
spares-1). The ECO stage does time the extracted wires, and found a worst setup slack of
+0.26 ns, but it repairs only slew, capacitance and hold. The slack of this path family therefore changes from run to run
with the repair's choices, which gave the queue D pins a worst slack of 0.452 ns, 1.594 ns and
0.302 ns in the three runs. The second round was right that the spares do not cost this slack,
but the variation comes from the repair rather than from placement.

A fix belongs to the base layer of a later release. The ECO stage would repair setup as well
on the extracted wires, scaled to the slow corner as for hold, with a setup margin of 0.78 ns,
the cost of an ECO through a spare cluster (specification, Spare cells). On sign-off's
figures of release-2 that margin reaches four register D pins, all ``u_buffer.queue_q[*][3]``, so the change is small.
It moves cells and wires, so it needs a whole sign-off run. Release 1.1 itself is unchanged.

The stages are read by ``scripts/path_stages.tcl`` and ``scripts/path_stages.py``:

::

    make path-stages STAGES_BUILD=<build folder of the run> STAGES_NAME=release-2

It writes ``build/path_stages/<name>/stages.txt``. ``STAGES_FROM`` and ``STAGES_TO`` choose
another register pair, and ``STAGES_SPEF=placement`` times the path on the platform's wire RC.
``make path-stages-negative`` shows it stopping on a register that the layout lacks, on a
layout before routing and on a load pin moved off its wire.

Not read: the path in the ``capture`` and ``mbist`` modes, where sign-off gives the same
+0.302 ns, and spares-1 on the platform's wire RC. The slack of the other queue D pins is taken
from the per-endpoint table of each run's sign-off timing, not from path reports of our own.
