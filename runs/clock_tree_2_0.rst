Clock tree of release 2.0
=========================

Release 2.0 put about 100 clock gates (``clock_gate``, ``sg13g2_slgcp_1``) on the register
banks. The integration layout of the gated RTL (merge commit 2bcedbc) failed our clock check
at the slow corner on extracted wires::

   core_clk   rise    7518   7506      1     11    1.971    2.878    0.907  FAIL skew
   core_clk   u_input.u_store_gate.u_cell                                 85 sinks    2.556 to    2.600 ns
   core_clk   u_mbist.u_engine_gate.u_cell                                87 sinks    2.761 to    2.878 ns
   core_clk   earliest    1.971  macro  u_correlator.u_reference.u_macro/A_CLK

Release 1.2 had 0.391 ns. We traced the tree of that layout stage by stage, then judged each
change on the clock tree stage's database with global-route wires before a full run.

The two flow changes below (clock nets allowed up to TopMetal1, and a skew bound of 0.2 ns)
were made on a branch and are not in release 2.0. The release candidate (cand-1, the same flow
and RTL as the release) had already met the limit with 0.373 ns, and its record run was under
way when they were ready, while their layout had not been through sign-off's routing, antenna,
DRC and LVS checks and left hold 0.009 ns above its goal. They are the first step for a later
layout: in ``flow/global_route_layers.tcl`` the clock nets' layer range becomes Metal4 to
TopMetal1, and ``CLOCK_TREE_ARGS`` in ``tools/tools.mk`` takes ``-max_skew 0.2``.

Cause
-----

Two effects add up.

- The tree builder spends its whole skew bound. With a bound of 0.3 ns it reported a tree skew
  of 302 ps on placement wires, with every SRAM clock pin at the early end (6.98 to 7.06 ns
  against 7.30 ns for the latest register, in the timer's arrival times, which include the
  clock's source latency). That part is on purpose, and the head's layout has it too (264 ps).
- Routing then made a few clock nets far longer than the builder had assumed. Clock nets were
  routed on Metal4 and Metal5 only. The SRAMs block Metal1 to Metal4, and Metal5 runs
  horizontally, so a clock net with pins on both sides of the north bank row had no layer to
  cross it. The router took such nets round the east end of the field or through the gap
  between banks 0 and 1.

The MBIST branch was balanced on placement wires (its registers at 7.25 to 7.27 ns). Its path
has six buffers above the gate and three below it, as its neighbours have, and the gate lies
73 um from the centre of its registers, so neither the levels nor the gate's place explain
it. Its path crosses the north bank row four times: from the band above the row down to the
channel, up again, down to the gate in the channel, and up to the MBIST registers above the row.
Three of those nets were the only detoured clock nets of the layout:

.. list-table::
   :header-rows: 1

   * - net
     - bounding box (um)
     - routed (um)
     - stage delay, placement / extracted (ns)
   * - ``clknet_4_0__f__1673_`` (channel to the band above)
     - 957
     - 1,802
     - 0.210 / 0.312
   * - ``clknet_5_1__f__1673_`` (band above to channel, wire reaching x = 499 um)
     - 482
     - 1,575
     - 0.158 / 0.308
   * - ``clknet_0_u_mbist__0002_`` (gate to the band above, wire reaching x = 1,762 um)
     - 617
     - 1,770
     - 0.192 / 0.340

From placement to extracted wires the clock of most gates moved 0.25 to 0.29 ns later, and
that of the MBIST gate 0.57 ns. The three stages in the table took 0.40 ns more than on
placement wires, and the slower edge into the gate's ``sg13g2_buf_1`` driver another 0.07 ns.
``u_input.u_store_gate`` hangs on the second net, which put its 85 registers at 2.56 to
2.60 ns.

Runs
----

``make gds`` ran at four threads in the branch's build folder. The clock figures are those of
``make check-clocks`` on ``6_final.def``. Sign-off ran with ``--only
slack,clocks,electrical,power`` into ``build/checks/cts-N``. The global-route trials loaded a
clock tree database, global-routed it with the flow's layer adjustments and the clock layers
named, estimated parasitics from the routes, and took the spread of the ``core_clk`` arrivals
over every register and macro clock pin at the slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - grt-1
     - the integration layout's ``4_cts.odb``, clock nets on Metal4 to Metal5
     - spread 0.766 ns, from the reference macro to ``u_mbist.address_q[8]``; the failure of
       the extracted layout is seen at this stage
   * - grt-2
     - as grt-1, clock nets on Metal4 to TopMetal1
     - spread 0.400 ns; the MBIST gate's clock 0.35 ns earlier, the store gate's 0.23 ns
   * - cts-1
     - the head (5d1e708) as it stands
     - skew 0.373 ns slow, 0.176 ns fast, a pass; 15 clock nets cross a macro, against 24 in
       the integration layout, and three others were detoured (routed 569 to 876 um against
       311 to 424 um)
   * - grt-3, grt-4
     - the head's ``4_cts.odb``, clock nets on Metal4 to Metal5, then to TopMetal1
     - spread 0.328 and 0.366 ns; with TopMetal1 the latest arrival is 0.12 ns earlier and
       the earliest 0.16 ns
   * - cts-2
     - clock nets on Metal4 to TopMetal1 (commit 16fcb81)
     - skew 0.370 ns slow, 0.146 ns fast; no clock net detoured but the two port wires; the
       15 clock nets across a macro routed at 1.18 times their bounding box, against 1.31 in
       cts-1 and 1.19 for the other clock nets
   * - tree-1, tree-2
     - the tree built again on the head's ``3_place.odb`` with a skew bound of 0.3 ns, then
       0.2 ns, clock nets on Metal4 to TopMetal1
     - spread 0.355 and 0.231 ns on placement wires, 0.397 and 0.308 ns on global-route
       wires; tree-1's tree is not the flow's (333 ps against 264 ps on placement wires), so
       the two trials are compared with each other only
   * - cts-3
     - cts-2 with a skew bound of 0.2 ns in ``CLOCK_TREE_ARGS``
     - skew 0.342 ns slow (falling edge; 0.332 rising), 0.129 ns fast; insertion 2.413 ns
       slow, 1.006 ns fast; the macros are still the earliest sinks (2.08 to 2.12 ns) and the
       latest are the SRAM port registers of the sample buffer (2.41 ns); sign-off setup
       +1.2399 ns, hold +0.1089 ns, 69.99 mW

In cts-1 and cts-2 the skew comes from the builder's own bound. The earliest sinks are the 11
SRAM clock pins (2.09 to 2.14 ns) and the latest are the output queue's read capture registers
(2.46 ns), all below the clock mux and no gate. A tighter bound takes that spread back, and the
setup slack of 1.2 ns leaves room for the useful skew that it gives up.

The tighter bound costs cells, not slack. The repair after the tree added 1,099 hold buffers in
cts-3 against 849 in cts-1, because the SRAM clock pins are no longer as early against the
registers that feed them. Its setup pass also took a different course, removing no buffers
where cts-1's had removed 1,333 and added 785. The layout has 62,922 cells without fill and tap
cells, against 62,175. The clock tree has 1,410 buffers against 1,448, and the clock's share of
the power fell from 10.93 to 10.26 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1 (head)
     - cts-2 (clock layers)
     - cts-3 (clock layers, bound 0.2 ns)
   * - ``core_clk`` skew, slow / fast, worse edge (ns)
     - 0.373 / 0.176
     - 0.370 / 0.146
     - 0.342 / 0.129
   * - ``core_clk`` insertion, slow / fast, worse edge (ns)
     - 2.463 / 1.047
     - 2.473 / 1.018
     - 2.413 / 1.006
   * - tree skew on placement wires (``4_1_cts.log``)
     - 264.2 ps
     - 264.2 ps
     - 216.9 ps
   * - worst setup slack (ns)
     - +1.2055
     - +1.2063
     - +1.2399
   * - worst hold slack (ns)
     - +0.1110
     - +0.1115
     - +0.1089
   * - power in the workload window, of it the clock (mW)
     - 70.53, 10.93
     - 70.52, 10.93
     - 69.99, 10.26
   * - router violations after the ECO stage
     - 0
     - 0
     - 0

What was not done
-----------------

- The clock layers were not tried on a full run of the integration layout, only on its global
  routes (grt-1, grt-2). Its RTL differs from the head's, and the head alone was rebuilt.
- Sign-off ran four checks. Routing, antenna, DRC and LVS were not run by sign-off on the new
  routes, and only the router's own violation count is given.
- The specification's section Clock tree still gives the bound of 0.3 ns and clock nets on
  Metal4 and Metal5. It is not changed here.
- The builder's options for latency and level balancing, delay cells on the macro clock pins,
  moving the late gates, and a repair of the tree after routing were not tried. After the
  layer change no gate's subtree is late, and the earliest sinks are the macros, whose
  earliness the bound already controls.
