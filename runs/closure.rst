Closure of the layout
=====================

The first full pass (signoff-6) passed sign-off with +0.028 ns of hold at the fast corner, and
its flow still had timing-driven placement off. These runs found the cause of each and fixed
it. They start from the frozen netlist, and each was judged with
``signoff run signoff/bsync.toml --only slack,electrical`` in a folder of its own. The whole
release run is recorded in `release 1.0 <release_1_0.rst>`_.

Hold margin
-----------

The flow repairs hold with a margin of 0.1 ns after the tree and at global route. The worst
path of signoff-6 runs from ``u_buffer.addr_q[41]`` to ``A_ADDR[5]`` of bank 4, whose hold time
at the fast corner is 0.311 ns. We timed it on the flow's databases with sign-off's
constraints:

.. list-table::
   :header-rows: 1

   * - stage
     - launch clock (ns)
     - SRAM clock (ns)
     - hold slack (ns)
   * - global route, estimated wires
     - 1.106
     - 1.021
     - +0.102
   * - final layout, sign-off SPEF
     - 0.908
     - 0.859
     - +0.028

The data path is the same in both, a buffer of the slew repair included. The difference is the
clock: global routing estimates the tree's wires slower than extraction finds them, more so on
the long branch to the launching flop, which is clocked 0.2 ns earlier once routed. Our ECO
stage on the routed database now repairs hold again on the extracted wires, with the same
margin. Its first version extracted at nominal capacitance for both corners. Sign-off scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast one (in the SPEF's capacitance
unit), so the ECO stage now reads one scaled copy a corner, and its own figures match
sign-off's: +0.44 ns setup before repair, against +0.452 in sign-off.

The flow's constraints time the ring and scan outputs only against their functional clocks. In
shift every tree runs on ``test_clk`` and those ports count from its mean arrival, which the
core tree sets about 0.2 ns later than the ring and TAP trees, so shift-mode hold at
``scan_out[7]`` and ``ring_out_data`` came out at +0.017 ns once the rest was repaired
(closure-3). We first gave the flow's constraints a hold budget against ``test_clk`` at those
ports (closure-4 and closure-5). Through the crossing bounds between the ring and test clocks
that also made a setup check of -10 ns at the ring outputs, which repair then chased, and we
dropped it. The ECO stage instead repairs hold once more with the shift constraints read in
place of the flow's (closure-6), which added 25 hold buffers.

Timing-driven placement
-----------------------

``flow/config.mk`` had timing-driven global placement off, because scan had only been run that
way. With it on (closure-2) the layout was better at global route, and two faults appeared:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - signoff-6, off
     - closure-2, on
   * - worst setup slack (ns)
     - +0.42
     - +0.80
   * - wire length (um)
     - 4,594,874
     - 4,274,511
   * - congestion, overflowing tracks in the report
     - 1,559
     - 615
   * - design area (um2)
     - 1,828,919
     - 1,805,021

- Timing-driven placement removes every buffer before it starts, the scan outputs' port
  buffers included. The stitch then connected ``scan_out[0]`` and ``scan_out[7]`` straight to a
  flop, and sign-off failed ``port_buffers`` on both. Each chain now ends on a sg13g2_buf_4 of
  its own, placed at the pin and kept from repair.
- Chain 7 passes from the ring tree to the TAP reset synchronizer through a lockup latch. In the
  ``func`` and ``mbist`` modes ``ring_clk`` and ``test_clk`` are asynchronous, but the two modes
  had no exception between them, so that path, which only shifting uses, was timed as a
  synchronous hold check and failed by 0.76 ns at the slow corner. In signoff-6 it had passed by
  the chance of placement. Both modes now bound it as the other crossings are bounded, with a
  maximum delay of one core period and no hold check. The flow's constraints already did.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ns)
     - hold (ns)
     - result
   * - signoff-6
     - first pass
     - +0.362
     - +0.028
     - SIGNOFF PASS
   * - closure-1
     - signoff-6's routed database, hold repaired in the ECO stage on nominal extraction
     - +0.361
     - +0.093
     - pass
   * - closure-2
     - timing-driven placement on, new layout
     - +0.974
     - -0.760
     - fail: hold ring to TAP in ``func`` and ``mbist``, port buffers at two scan outputs
   * - closure-3
     - scan output buffers, ring to ``test_clk`` bounded in ``func`` and ``mbist``
     - +0.448
     - +0.017
     - pass, hold below 0.05 at ``scan_out[7]`` in shift
   * - closure-4, closure-5
     - test-clock hold budget on the outputs in the flow's constraints
     - not judged
     - not judged
     - dropped: the flow read -12.8 and -10.0 ns at the ring outputs
   * - closure-6
     - ECO stage also repairs hold in shift
     - +0.448
     - +0.125
     - pass
   * - closure-7
     - ECO stage reads the extraction scaled by corner
     - +0.452
     - +0.125
     - pass, every mode at +0.125 or more

Judging the runs at global route and on the ECO stage's own extraction was enough to choose
between them. Only closure-1 started from the routed database of signoff-6. The others rebuilt
the layout from the frozen netlist, in eight to twelve minutes at four threads.
