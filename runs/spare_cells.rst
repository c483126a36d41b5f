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
