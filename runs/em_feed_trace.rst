Electromigration under the fifth feed
=====================================

Our electromigration check (``make check-em``, each current times 1.25, goal 80% of half the
technology LEF's limit) read release 3.0 (run release-6) at 77.8% on a Metal1 rail of VSS under
the fifth north feed, where release 2.0 (run release-4) had its worst item on a Via1 to Via3
stack at 64.4%. We traced the move on the sign-off folders of release-6, of release 2.0 rebuilt
and of grade-1. No flow or RTL file was changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - em-trace-1
     - a clone of f0e1bd1 with a build folder of its own: ``make gds FLOW_CORES=4``, then
       ``signoff run signoff/bsync.toml -j 3 --only power,ir`` into ``build/checks/signoff``
       and ``make check-em``
     - 70.525 mW, static drop 2.75 mV on VSS, EM PASS with 720,081 items and the worst at
       64.4%, as release-4 read them, so this rebuild stands for release-4 below
   * - em-trace-2
     - grade-1's layout (the flow at 7.40 ns, clock nets still on Metal4 and Metal5) in a clone
       of 39a6a07, so with release 3.0's sign-off configuration, ``--only power,ir`` at four
       threads, then ``make check-em``
     - 79.84 mW, static drop 3.12 mV on VSS, nothing over the limit, but EM FAIL against the
       goal: a Via1 to Via3 stack of VDD at 86.2%
   * - release-6
     - the release run's sign-off folder and EM report, read only
     - EM PASS, 724,142 items, worst 77.8%

The power near each feed was summed from each run's instance power table and DEF, and the
stack and rail figures near the feeds were read from its ``ir/*.current.csv``, with scratch
scripts that are not kept.

The item
--------

From release-6's report:

.. code-block:: text

   VSS  Metal1    (2016.410, 1334.340) to (2016.670, 1334.340)  width 0.440 um  0.1712 mA of 0.2200 mA    77.8%
   VSS  Metal1    (2009.020, 1228.500) to (2010.135, 1228.500)  width 0.440 um  0.1704 mA of 0.2200 mA    77.4%
   VSS  Via1      via1_2_4000_440_1_10_410_410 at (2025.530, 1334.340)  10 cuts  0.0540 mA, 0.00540 mA a cut of 0.00722 mA    74.7%

The item is a piece of the VSS rail at y = 1,334.34 um, 83 um below the north edge, 0.26 um long
(with a 0.05 um piece beside it at the same current). It ends at the Via1 array of the 6 um
Metal4 side strap at x = 2,019.53 um. That side strap flanks the Metal4 strap at 2,025.53 um,
which lies under the fifth VSS feed strap (TopMetal1, 2,019.82 to 2,049.82 um), and the stack on
that strap is the release's worst Via1 to Via3 item. The rail carries 0.137 mA at workload
power. The cells on this rail between the Metal4 straps at 1,988.37 and 2,025.53 um draw
28.7 uA in all, and the largest cell within 150 um, a buffer of the refinement clock tree
(``clkbuf_4_14__f_u_refinement__0057_``), draws 26 uA.

The solver's list does not close at such pieces. Of the 36 VSS rail pieces at 40% or more in
release-6, 30 carry more than twice the sum of the other listed resistors at one of their ends
(west of the item the rail carries 0.3 uA). The solved voltages at the cells' pins along a rail
are flat across each cell and step at the short pieces between cells, for example 47 uV across
the 0.34 ohm piece at 2,009 to 2,010 um on y = 1,228.50 um, which is the 0.136 mA listed there.
This suggests that the current running along the rail between two stacks passes through the
cells' pin connections, which the list leaves out, and through the gaps between cells, where our
check sees it. The drawn rail has metal along its whole length, so the figure is likely above
the current in the metal itself. Release-4's Metal1 pieces at 40% or more have the same form (30
of 31 on both rails), so the comparison below stands on one basis. We did not read further into
the solver.

Cause
-----

The grid did not change. ``flow/pdn.tcl`` and ``flow/supply_pins.tcl`` are the same at f0e1bd1
and 39a6a07, and both floorplan logs place the ten feed pins at the same x.

The clock raised power by 14% (70.53 to 80.41 mW) and the fifth VSS feed's current by 19%
(11.47 to 13.66 mA, integration notes). Alone, that would take release-4's 64.4% to about 73%
where it was.

The placement at 7.40 ns moved the load. Under the fifth feed release 2.0 had mostly the
trellis survivor registers, which switch little. From grade-1 on, the trellis' add-compare-select
registers (candidates, odd and even metrics) and their clock leaves lie there, and the register
load under the second feeds, in whose column release 2.0's worst items lay, moved away. The stack on the
strap at 2,025.53 um went from 20% to 74.7% and the Metal1 rail near the feed from 23.2% to
77.8%.

The clock tree then decided which spot is worst. Grade-1 has release 3.0's placement with the
clock nets on Metal4 and Metal5. Its worst item, 86.2%, is a VDD stack at (669.19, 680.40) um,
740 um from the north edge, beside a ``core_clk`` leaf buffer (``clkbuf_leaf_15__1673_``,
``sg13g2_buf_16``, 55.6 uW) among the correlator's broadcast registers. With the clock nets on
Metal4 to TopMetal1 the tree was built again and that leaf buffer is gone. Near the fifth feed the
leaves of the refinement clock tree are ``sg13g2_buf_8`` at about 16.5 uW where grade-1 had
``sg13g2_buf_4`` at 11.8 uW. In an 80 by 40 um window round the item the power rose from 239 to
267 uW, and the rail figure from 50.4% to 77.8%. The worst item is thus where dense registers
and a large clock buffer meet a stack. The grid leaves little margin for it, and which spot wins
is a matter of placement: 64.4%, 86.2% and 77.8% in the three runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release-4 (em-trace-1)
     - grade-1 (em-trace-2)
     - release-6
   * - ``core_clk`` period, clock net layers
     - 8.51 ns, Metal4 to Metal5
     - 7.40 ns, Metal4 to Metal5
     - 7.40 ns, Metal4 to TopMetal1
   * - power in the window, sign-off
     - 70.53 mW
     - 79.84 mW
     - 80.41 mW
   * - cell power within 100 um of the fifth VSS feed and 300 um of the north edge
     - 0.713 mW
     - 2.375 mW
     - 2.419 mW
   * - of it the trellis, the clock tree
     - 0.547, 0.092 mW
     - 1.959, 0.230 mW
     - 1.930, 0.312 mW
   * - largest stack on the Metal4 strap at x = 2,025.53 um, north 300 um
     - 20%
     - 55%
     - 74.7%
   * - Metal1 within 60 um of the fifth VSS feed, north 318 um
     - 23.2%
     - 50.4%
     - 77.8%
   * - Metal1 within 60 um of the second VSS feed, north 318 um
     - 54.0%
     - 43.1%
     - 36.4%
   * - worst Via1 to Via3 stack
     - 64.4%, VSS (687.77, 948.78)
     - 86.2%, VDD (669.19, 680.40)
     - 74.7%, VSS (2,025.53, 1,334.34)
   * - worst Metal1, Via4
     - 57.7%, 43.6%
     - 50.4%, 50.0%
     - 77.8%, 50.6%
   * - verdict, goal 80%
     - EM PASS
     - EM FAIL (goal)
     - EM PASS

The hold margin of grade-2 leaves the load near the feed as in grade-1 (2.363 mW), and
grade-4's layout is release-6's.

Compact layout
--------------

The compact layout carries the same 67.0 mA a rail in a die about 0.9 times as wide and as high,
so the current density is about 1.23 times the base's. ``flow/pdn.tcl`` derives the pitch from
the core width, so a Metal4 strap of each net comes every 33.4 um instead of 37.16 um and each
stack takes current from 0.9 times the rail. For the same pattern of load a stack then carries
about 1.11 times the base's current, and release-6's 74.7% becomes about 83% and grade-1's 86.2%
about 96%. The Metal1 pieces go the same way, 77.8% to about 86%. Each feed keeps its current,
so TopMetal1 (7.9%), TopVia1 (11.6%) and the Via4 arrays (50.6%) keep their figures. We
propose:

- Make the core's Metal4 straps 6 um wide instead of 4 um, over the whole core, since the worst
  stack can lie far from any feed. Their Via1 to Via3 arrays then have 14 cuts instead of 10,
  and the two estimates fall to about 59% and 69%. The grid then takes 36% of Metal4 instead of
  22%, which global routing must absorb. Straps of 5 um (12 cuts) give about 69% and 80%,
  which is not enough.
- Give the next Metal4 strap out from each feed its 6 um side straps too, within the same
  300 um of the north edge. Release-6's Metal1 pieces at 72% to 78% lie west of the feed,
  between the plain straps at 1,951.21 and 1,988.37 um and the side strap at 2,019.53 um, where
  the rail reaches a stack only every 31 to 37 um.
- Keep the Metal1 rails at 0.44 um, since they are the cells' own rails. Their figures fall only
  with shorter stretches between stacks or less load beside them.
- Keep the 30 um feed straps. Their layers are far below the limit, and they do not set the
  Metal1 or the Via1 to Via3 figures.
- Run ``make check-em`` on the first compact trial that has sign-off's power and ir groups, since
  the worst item follows the placement and the clock tree.

Not checked
-----------

- Grade-2, grade-3 and grade-4 were not solved. em-trace-2 priced the macros at release 3.0's
  ``macro_mw`` (1.3 and 0.7 mW), not at grade-1's own (1.1 and 0.6 mW). The macros join the
  grid on Metal4 and Metal5, so their current does not pass the Metal1 rails or the Via1 to Via3
  stacks.
- The compact figures are scaled from the base, not solved.
- How the solver connects cell pins was inferred from its lists and voltages, not read.
