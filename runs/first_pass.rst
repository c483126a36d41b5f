First full pass
===============

The trial netlist went through the clock tree, routing, the ECO stage and the GDS merge, and
the whole sign-off ran on it in every mode. The RTL is that of commit 6019d1e throughout, and is
frozen at it. The runs in order:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it showed
     - what changed next
   * - route-1
     - 88aeaa4 (before the floorplan fix)
     - 12 router violations on Metal2, all where the north bank row's pins face a cell row
       whose rail lies 0.84 um below the macro edge, next to the grid's via pads
     - pin edges 1.44 um off the row boundary
   * - signoff-1 on route-2
     - babd17e
     - routing clean; fails in structure (lockup latches not listed), crossings (entries
       missing, and a synchronizer's first stage feeding a lockup latch), electrical (four
       scan inputs without a buffer), slack (shift hold at ``scan_in[0]``, -32 ps fast) and
       the wells deck (six NW.b1 markers); the extra DRC rules had not ended after 85 minutes
     - configuration entries, scan stitch fixes, rows cut 2.5 um from the macros
   * - signoff-2 (timing, layout and power groups)
     - ba1354b
     - all pass but shift hold at ``scan_in[0]``, -8 ps fast
     - a delay cell after each scan input buffer
   * - signoff-3 (slack, electrical)
     - 2c4fc9a
     - slack passes; one net routed round the upper bank row at 2.68 ns of slew (limit 2.51)
     - the ECO stage
   * - signoff-4 (slack, electrical, routing)
     - 9421983
     - all pass
     - rows cut 2.5 um clear of the macros
   * - signoff-5, whole run
     - 369ab36
     - 29 checks pass; ``record`` fails only because ``runs/signoff.csv`` did not exist. Our
       EM check fails every cut layer
     - the grid
   * - grid-1 to grid-3, power and IR only
     - test layouts of the grid
     - full-height 14 um side straps left 13 router violations at the channel's macro pins;
       with them in the north 300 um only, EM passes and the router is clean
     - the grid of commit e1c7577
   * - signoff-6, ``make signoff`` in a clean checkout
     - fbfa301, then 48b6359
     - at fbfa301 the build to GDS and SIGNOFF PASS, then a stop before the own checks,
       because the log's folder did not exist; at 48b6359 the sign-off again and every own
       check, on the same layout
     - recorded in ``runs/signoff.csv``

Cause and fix
-------------

**Routing at the macro pins.** The pins of every macro lie on one long edge. Where a cell row
ran with its rail 0.84 um from that edge, the grid's Metal1 to Metal4 via stack on the rail left
the router no way out of some pins. With 1.44 um it routed clean. The wells deck then found that
a row whose VDD side faces a macro leaves 0.825 um of p-well between the macro's n-well and the
row's, where NW.b1 asks 1.8 um between n-wells of different nets. Rows are now cut 2.5 um from
the macros in y, which the kit's nwell table passes.

**Scan.** The RTL does not read the scan inputs, so the flow gave four of them no input buffer,
and timing repair removed the ones the stitch added. The stitch now adds a sg13g2_buf_4 and a
sg13g2_dlygate4sd1_1 after each ``scan_in`` port and marks both untouched. Shift mode times the
inputs from the mean clock arrival, and the first flop of chain 0 is clocked 0.1 ns later than
that, which the delay cell covers. The stitch also keeps a synchronizer's first stage from
feeding a lockup latch, as it already kept one from ending a chain. In the signoff-6 layout
``scan_en`` reaches its 7,617 scan enable pins (7,614 flops and the three clock gates) and the
core clock mux's select gate through a tree of 1,602 buffers of its own, which the design
repair builds from the kit's fanout limit of eight; a walk from the port on the final DEF found
no other load on it.

**Clock tree.** The tree builder, bounded to 0.3 ns of skew, builds every tree from the clock
sources and balances the three clock gates' branches against the rest. The core trunk is its
chain from the mux to the first branch: the flow moves the chain's middle buffer to the channel
centre and puts the trunk nets on a double-width, double-spaced rule. The builder reported 0.27
ns of skew; after routing, hold buffers and extraction our own script read 0.37 to 0.44 ns at the slow
corner, the SRAM clock pins earliest and the channel registers latest.

**ECO.** Global routing estimated one net from the channel to the lane band as short, and the
router took it round the upper bank row. The ECO stage extracts the routed database, repairs
slew and capacitance with a 15% margin, and routes the changed nets again.

**Power grid.** Our EM check, with the LEF's cut limits read in mA per square micron of cut
area, failed every cut layer of the first grid in signoff-5 (Via1 to Via3 up to 737%, Via4
598%, TopVia1 264%). Each feed pin injects a fifth of the rail current at one point, the rails
carry part of it sideways, and they draw it through the Via1 to Via3 stacks beside the pin. A
1 um Metal4 strap gave a rail crossing two cuts. Widening Metal4 alone only halved the worst
figure and took Metal1 over its limit, so the new grid has 4 um Metal4 straps at twice the
pitch (ten cuts a crossing), 6 um Metal4 straps beside each feed strap's neighbours in the
north 300 um, three 11 um Metal5 straps a rail under the top one, 30 um TopMetal1 feed straps,
and 9 um Metal5 straps over the reference store, whose Metal4 pins lie under the north-west
feed strap. Global-route use of Metal2 rose from 32.5% to 46.6%, and the router still ends
with no violation.

Final layout
------------

Figures of signoff-6 (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (first grid)
     - signoff-6
   * - placed cells, cell area, utilization
     - 66,577, 1,033,765 um2, 58.5%
     - 67,347, 1,035,576 um2, 58.6%
   * - wire, vias, router violations
     - 3,194,279 um, 500,637, 0
     - 3,300,207 um, 516,109, 0
   * - worst setup slack
     - +0.537 ns
     - +0.362 ns (``func``, ``capture``, ``mbist``), +1.206 ns ``shift``
   * - worst hold slack
     - +0.051 ns ``func`` fast
     - +0.028 ns ``func`` and ``mbist`` fast, +0.099 ns ``shift`` and ``capture`` fast
   * - power at workload
     - 79.56 mW
     - 79.89 mW, of which clock 14.08 mW
   * - static IR drop
     - 8.28 mV (0.69%)
     - 2.83 mV (0.24%) on VSS, 2.52 mV on VDD
   * - electromigration, worst item
     - Via1 to Via3 at 737%
     - Via4 at 83.6%, Via1 to Via3 at 82.2%, Metal1 at 73.6%
   * - ``core_clk`` skew and insertion
     - 0.440 ns, 2.358 ns
     - 0.371 ns, 2.327 ns (fast: 0.200 ns, 1.059 ns)
   * - DRC, LVS, antennas
     - 0 markers, clean, 0
     - 0 markers, clean, 0 (extra rules not run)
   * - gate simulation, coverage, mutants
     - 24 of 24, 100% and 100%, 28 of 30 and 16 of 20
     - the same

Sign-off excerpt of signoff-6:

::

    PASS  slack        81 of 81 items passed, 545 s
    PASS  electrical   37 of 37 items passed, 527 s
    PASS  ir           2 of 2 items passed, 1009 s
    PASS  gatesim      24 of 24 items passed, 1002 s
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks of ``make signoff`` on the same layout:

::

    clocks, slow  core_clk  7512 sinks  1.956 to 2.327 ns  skew 0.371  pass
    clocks, fast  core_clk  7512 sinks  0.853 to 1.059 ns  skew 0.200  pass
    EM PASS: 731525 segments and vias under the limit
    Via4  via4_5_2810_9000_19_6_480_480 at (205.045, 1340.200)  114 cuts  0.6884 mA   83.6%
    Via1  via1_2_4000_440_1_10_410_410 at (1579.610, 1387.260)  10 cuts  0.0593 mA    82.2%
    SCAN SHIFT PASS: 8 chains, 2856 shift cycles
    RESET X PASS: no control output unknown, 377 core cycles
    21 passed, 0 failed    (floorplan and scan)

The same fresh checkout ran ``.ci/run`` at commit 48b6359 with an empty HOME in 8 minutes 18
seconds: 8 passed, 0 failed.

Own checks seen to fail
-----------------------

``make check-clocks-negative`` (a 0.001 ns skew limit, a DEF with one flop's clock pin cut, a
missing DEF), ``make check-em-negative`` (one current times 100, a row on an unknown layer, a
missing csv), ``make scan-sim-negative`` (a cut chain, a bypassed flop, a macro enable tied
high) and ``make reset-sim-negative`` (a register without reset, an undriven output) each fail
on their faulty inputs as expected. Before the grid change, the EM check failed on the real
layout too (signoff-5).

Not run or not judged
---------------------

- The kit's extra DRC rules on the final layout. In signoff-1 the main and extra rules ran for
  2.6 hours and found only the six NW.b1 markers, which the row cut has removed since.
- Metal density: the flow adds no metal fill.
- A ``--release`` run.
- The strict antenna deck of ``signoff help closing``, for the SRAM pins.
- The header latency of R14 is printed by the bench and held to no bound.
- The skew reading that adds the derate spread (latest late against earliest early arrival):
  0.558 ns at the slow corner in signoff-6, printed by our script and not judged.
