bsync integration notes
=======================

``bsync`` is the burst synchronizer of one diversity channel of the demodulator. It is
delivered as a flat hard block in IHP SG13G2 with 11 SRAM macros and about 63,000 placed
cells, clocked at 135.1 MHz. It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip's
grid. Its function is given in the bsync specification, and its ports and registers in the
bsync interface. The block comes in two layouts of one netlist, ``base`` and ``compact``, and a
chip takes one of the two.

The delivered block is release 4.1, and section Release 4.1 gives its figures for each layout,
from run release-9. Figures elsewhere in these notes are those of release 4.1 too, unless another
release or run is named. Each outline is frozen. Release 1.2 was a metal-only ECO of release 1.1,
release 2.0 a new layout of the RTL that holds release 1.2's function, and release 3.0 its
135.1 MHz grade. Release 4.0 added the compact layout beside base, and release 4.1 lays both out
anew from the repaired RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - compact
   * - die
     - 2,248.32 x 1,417.50 um
     - 2,009.28 x 1,266.30 um
   * - core
     - 2,229.12 x 1,394.82 um
     - 1,990.08 x 1,243.62 um
   * - origin and margins
     - die origin at the south-west corner, core from (9.60, 11.34), so 9.60 um in from the
       west and east edges and 11.34 um from the south and north edges
     - the same
   * - layers
     - Metal1 to TopMetal1, signal routing on Metal2 to TopMetal1
     - the same
   * - TopMetal2
     - not used by the block
     - the same
   * - macros
     - eight RM_IHPSG13_1P_512x32_c2_bm_bist and three RM_IHPSG13_1P_256x32_c2_bm_bist
     - the same
   * - cells, fill and macros aside
     - 63,124 placed, 1,018,288 um2, with the macros 58.0% of the core
     - 63,038 placed, 1,014,095 um2, with the macros 72.7% of the core
   * - fill
     - sg13g2_fill_1 and sg13g2_fill_2 in every free site, no decap cells, no metal fill
     - the same

The cell figures are those of sign-off in run release-9.

Release 4.1
-----------

Release 4.1 builds both layouts anew from the RTL with the repairs of the core reset (release
notes, section Release 4.1), at 7.40 ns and in release 4.0's outlines, floorplans and grids.
Every mask changes in both, since every cell is placed and routed anew, while the ports, the
registers and ``ID`` (0x42535902) are unchanged. It is commit 763008c, judged by run release-8.
Run release-9 repeated release-8 in a clean clone of the same commit, built the same layouts
DEF for DEF as release-8 and the record runs signoff-18 and signoff-19, and reached SIGNOFF PASS
for both (runs/release_4_1.rst). The figures below are release-9's, with release 4.0's in
parentheses.

- Outline and pins: nothing moves where the chip meets the block. Each abstract keeps release
  4.0's outline, signal pins (names, layers, shapes and places), supply pins and obstruction,
  and differs from it only in the pins' antenna figures, which follow the new routing. Base's
  abstract still matches release 2.0's (``make abstract-compat``). Compact has no such check.
- Views: ``views/bsync.lef``, ``views/bsync_slow.lib`` and ``views/bsync_fast.lib`` are base's
  release 4.1 abstract and functional timing models, and ``views/compact/`` holds compact's.
  They are byte for byte the files that release-9 built again from each layout. A chip that
  took release 4.0's views must take the new ones, since the clock latency, the port arcs and
  the antenna figures moved.
- Open: our electromigration goal of 80% of the specification's limit is missed in both
  layouts (92.9% in base and 90.0% in compact), while the limit itself is met. The kit's extra
  DRC rules passed on compact's layout (drc-extra-16) and have no verdict on base's. The
  stricter antenna deck and the density measurement were not run on either layout of this
  release.

Clock arrival
~~~~~~~~~~~~~

Our clock check (``make check-clocks``) measures the rising edge at every sink on the final
layout with extracted parasitics, in the functional mode:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - base, arrival (ns)
     - base, skew (ns)
     - compact, arrival (ns)
     - compact, skew (ns)
   * - ``core_clk``
     - 7,522
     - slow
     - 2.084 to 2.495 (1.923 to 2.304)
     - 0.411 (0.382)
     - 2.067 to 2.507 (2.028 to 2.558)
     - 0.439 (0.530)
   * - ``core_clk``
     - 7,522
     - fast
     - 0.860 to 1.008 (0.824 to 1.005)
     - 0.148 (0.181)
     - 0.886 to 1.076 (0.840 to 1.067)
     - 0.190 (0.227)
   * - ``ring_clk``
     - 114
     - slow
     - 0.747 to 0.764 (1.629 to 1.665)
     - 0.017
     - 1.131 to 1.215 (1.179 to 1.320)
     - 0.084
   * - ``ring_clk``
     - 114
     - fast
     - 0.307 to 0.314 (0.660 to 0.676)
     - 0.007
     - 0.487 to 0.530 (0.498 to 0.562)
     - 0.043
   * - ``test_clk`` (TAP)
     - 50
     - slow
     - 2.249 to 2.260 (2.175 to 2.243)
     - 0.011
     - 2.101 to 2.202 (1.960 to 2.071)
     - 0.101
   * - ``test_clk`` (TAP)
     - 50
     - fast
     - 0.922 to 0.944 (0.906 to 0.941)
     - 0.022
     - 0.879 to 0.910 (0.827 to 0.860)
     - 0.031

Release 4.0's arrival and ``core_clk`` skew are given in parentheses. The ``core_clk`` sinks are
7,510 flops, 11 macro clock pins and one of the two lockup latches of scan chain 7, and the
``ring_clk`` sinks 113 flops and the other latch. Against release 4.0, base's ring tree arrives
about 0.9 ns earlier at the slow corner and its ``core_clk`` up to 0.19 ns later. In compact the
``core_clk`` skew falls from 0.530 to 0.439 ns, and ``test_clk`` arrives about 0.14 ns later. A
chip tree balanced to the block must take the new models' latency.

Timing models
~~~~~~~~~~~~~

The functional models keep their 193 timing groups and are characterized at 7.40 ns. The
figures below are read from the slow models at the smallest transition and load of each table,
and each is the worse of the rising and falling edge:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - base
     - compact
   * - ``s_axis_tready`` valid after ``core_clk``
     - 4.05 (3.18)
     - 3.50 (4.06)
   * - ``m_axis_tvalid`` valid after ``core_clk``
     - 3.17 (2.99)
     - 3.33 (3.77)
   * - ``ring_out_data`` valid after ``ring_clk``, latest bit
     - 2.66 (2.75)
     - 2.70 (2.86)
   * - ``s_axis_tvalid`` setup
     - -0.60 (-0.46)
     - -0.24 (-0.70)
   * - ``s_axis_tvalid`` hold
     - 1.36 (1.16)
     - 1.35 (1.45)
   * - ``core_clk`` latency
     - 1.92 to 2.31 (1.74 to 2.11)
     - 1.87 to 2.29 (1.86 to 2.36)
   * - ``ring_clk`` latency
     - 0.67 to 0.72 (1.47 to 1.52)
     - 1.02 to 1.13 (1.07 to 1.22)
   * - ``core_clk`` minimum period
     - 6.77 (6.79)
     - 6.79 (6.68)

Section Release 3.0 quotes the rising edge of ``s_axis_tvalid`` and of ``ring_out_data[0]``
alone, so its hold and ring output figures for the same layout read lower. Sign-off's timing,
which holds the port budgets in every mode, passed on both layouts, and the models agree with
the block at all 320 functional and 380 shift figures of each layout (section Timing models
against the block).

Power and supply
~~~~~~~~~~~~~~~~

The workload power in the sustained run's window of 3,901 cycles is 81.45 mW in base
(80.41 mW) and 80.49 mW in compact (79.41 mW). Sign-off charges the macros 14.61 mW of it in
each layout, as before. The clock tree's buffers (``clkbuf`` and ``clkload`` cells) take
12.15 mW (11.72 mW) in base and 11.51 mW (10.59 mW) in compact.

At workload power, each rail carries the following current, and each feed pin the sum over the
IR solver's resistors that leave it:

.. list-table::
   :header-rows: 1

   * - layout and rail
     - rail (mA)
     - feeds, west to east (mA)
   * - base, VDD
     - 67.88 (67.0)
     - 13.36, 14.33, 11.53, 13.13, 15.52
   * - base, VSS
     - 67.88 (67.0)
     - 14.60, 13.91, 11.71, 13.32, 14.34
   * - compact, VDD
     - 67.07 (66.2)
     - 13.16, 11.32, 12.39, 14.91, 15.29
   * - compact, VSS
     - 67.08 (66.2)
     - 13.73, 11.79, 12.57, 14.79, 14.20

The busiest feed is base's fifth VDD pin at 15.52 mA, where release 4.0's busiest carried 14.82
mA (compact's fifth VDD pin). The static drop at workload power is 3.17 mV on VSS and 2.86 mV on
VDD in base (3.11 and 2.82 mV), and 3.48 and 2.99 mV in compact (3.33 and 2.93 mV). The busiest
single cycle of the window draws 1.223 times the mean in base and 1.224 times in compact, and at
1.25 times its power the drop is 5.97 and 5.58 mV, from runs peak-ir-4 and peak-ir-5 on
release-9's folders (power notes, section Peak window). The chip's TopVia2 arrays on the pins
(section Supply) hold at these currents.

Scan
~~~~

Each layout has eight chains ordered by its own placement: chains 0 to 6 of 953 flops and chain 7
of 954 (952 and 953 before), with the two lockup latches on chain 7. The spare registers stay
off the chains, 154 in base and 120 in compact. The chain report of the chosen layout's build is
the one to give the pattern generator.

Release 4.0
-----------

Release 4.0 offered the block in two layouts of release 3.0's netlist, with its function,
clocks, ports, registers and supply. ``base`` was release 3.0's layout, unchanged in every mask,
with release 3.0's views. ``compact`` was a new layout in a die of 2,009.28 x 1,266.30 um
(2,544,351.3 um2, 79.8% of base's) for a chip that gives the block a slot of at most 80% of
base's die, with its own views in ``views/compact/``. It keeps base's pin names, layers, order
and pitch on the same edges, and moves the ring and output groups and the supply pins with the
smaller die (sections Signal pins and Supply). Release 4.1 keeps both outlines and every pin.
The figures of release 4.0 are in its run record (runs/release_4_0.rst).

Release 3.0
-----------

Release 3.0 is a new layout of release 2.0's RTL at the 135.1 MHz grade: ``core_clk`` at 7.40 ns
in the functional, capture and MBIST modes, with ``ring_clk`` (40 ns), ``test_clk`` (50 ns, so
scan shift stays at 20 MHz) and the port budgets unchanged. The function is release 2.0's cycle
for cycle, and ``ID`` still reads 0x42535902. A chip that runs the block at 117.5 MHz can take
this release as it is. Every mask changes, since every cell is placed and routed anew. The
figures are those of the release run, release-6 (runs/release_3_0.rst).

- Abstract: unchanged where the chip meets it. ``views/bsync.lef`` keeps release 2.0's size,
  pins, pin layers, shapes and places and the ten supply pins (``make abstract-compat``); only
  the obstruction and the pins' antenna figures follow the new routing.
- Clocks: ``core_clk`` reaches its 7,518 sinks in 1.923 to 2.304 ns at the slow corner and 0.824
  to 1.005 ns at the fast one (skew 0.382 and 0.181 ns), about 0.16 ns earlier than in release
  2.0, since clock nets now also use TopMetal1 to cross the bank rows. ``ring_clk`` reaches its
  113 sinks in 1.629 to 1.665 ns (slow) and 0.660 to 0.676 ns (fast), and ``test_clk`` its 50 in
  2.175 to 2.243 ns and 0.906 to 0.941 ns. The ring tree is 0.91 ns later than in release 2.0 at
  the slow corner (runs/ring_clock_latency.rst), so a chip tree balanced to the block's ring
  latency must take the new models' figure.
- Timing models: ``views/bsync_slow.lib`` and ``views/bsync_fast.lib`` keep their 193 timing
  groups and are characterized at 7.40 ns. At the slow corner, at the smallest transitions,
  ``s_axis_tready`` is valid 3.18 ns after ``core_clk`` (3.96 ns before), ``m_axis_tvalid``
  2.99 ns (3.26 ns), and ``ring_out_data`` 2.51 ns after ``ring_clk``; ``s_axis_tvalid`` needs
  -0.46 ns of setup and 1.07 ns of hold. The models' ``core_clk`` latency is 1.74 to 2.11 ns and
  their minimum period 6.79 ns. The models agree with the block at all 320 functional and 380
  shift figures (``make views-compare``).
- Power: 80.41 mW in the sustained run's window (3,901 cycles, as in release 2.0), against
  70.53 mW, with the macros charged at least their traced power. Per cycle that is about 1% less energy.
  The supply current at workload power is
  67.0 mA a rail (58.77 mA before), and the five feeds of each rail carry, west to east, 13.20,
  12.26, 12.70, 14.18 and 14.66 mA on VDD and 14.14, 12.29, 12.82, 14.10 and 13.66 mA on VSS. The
  static drop is 3.11 mV, and 6.11 mV at 1.25 times the busiest single cycle of the window
  (power notes, Peak window). The chip's TopVia2 arrays on the pins (section Supply) hold at
  these currents.
- Macro power: the accesses in the window are those of release 2.0 (4,961 reads and 606
  writes), which at 7.40 ns are 6.66 mW, and ``[power] macro_mw`` becomes 1.3 mW for each
  512x32 and 0.7 mW for each 256x32 instance.
- Scan: eight chains of 952 and 953 flops, re-ordered by the new placement, and the 154 spare
  registers off them; the chain report of the release build is the one to give the pattern
  generator.

Release 2.0
-----------

Release 2.0 is a new layout of the RTL of release 2.0 in the same outline, with the same pins
and the same macro placement. Its function at the ports is release 1.2's, with ``ID`` still
0x42535902 (bits 7:0, the register-map revision, 0x02 as in release 1.2). Every mask changes,
since every cell is placed and routed anew. The figures in this section are those of run
cand-1, whose layout the release run rebuilt byte for byte.

- Abstract: the size, the pins' shapes, layers and places, and the obstructions are unchanged
  in ``views/bsync.lef``. The pins' antenna figures change with the new routing; the largest
  gate area on a pin falls from 1.45 to 0.73 um2 and the largest partial metal area from 285 to
  200 um2.
- Clocks: 71 clock gates (``sg13g2_slgcp_1``, opened by ``scan_en`` in shift) now sit inside the
  block. ``core_clk`` reaches its 7,518 sinks in 2.091 to 2.463 ns at the slow corner and 0.864
  to 1.040 ns at the fast one (skew 0.373 and 0.176 ns), against 2.266 ns at most in release
  1.2, so a chip tree balanced to the block's latency must take the new models' figure.
- Timing models: ``views/bsync_slow.lib`` and ``views/bsync_fast.lib`` keep their 271 arcs. At
  the slow corner, ``s_axis_tready`` is valid 1.01 ns later after ``core_clk`` (3.96 ns),
  ``m_axis_tvalid`` 0.41 ns later (3.26 ns) and ``ring_out_data`` up to 0.86 ns later after
  ``ring_clk``; ``s_axis_tvalid`` needs 0.73 ns less setup (-0.60 ns), since it now also
  enables the input's clock gate. The minimum period of ``core_clk`` in the model falls from
  7.73 to 6.89 ns. Every arc stays within the port budgets of the specification, which sign-off
  holds in every mode, and the models agree with the block at all 320 functional and 380 shift
  figures (``make views-compare``).
- Power: 70.53 mW in the sustained run's window, against 90.48 mW, with the macros charged at
  least their traced power as before. The supply current at workload power is 58.77 mA a rail
  (75.40 mA before), and the five feeds of each rail carry, west to east, 10.98, 13.34, 9.79,
  12.15 and 12.51 mA on VDD and 12.17, 12.91, 9.92, 12.30 and 11.47 mA on VSS. The static drop
  is 2.75 mV. The lane band's peak cycles draw as much as before, since the gates do not lower
  the current of a cycle in which every lane switches.
- Macro power: the macros' accesses in the window are those of release 1.2 (4,961 reads and
  606 writes), and ``[power] macro_mw`` stays at 1.1 mW for each 512x32 and 0.6 mW for each
  256x32 instance.
- Grid: the reference store's Metal5 straps under the west feeds are 18 um wide on a 40 um
  pitch (9 um on 20 um before); TopMetal1 and the feed pins are unchanged.
- Scan: eight chains of 952 and 953 flops, re-ordered by the new placement; the chain report of
  the release build is the one to give the pattern generator.

Release 1.2
-----------

Release 1.2 is the release 1.1 layout with a metal-only ECO (doc/eco.rst). Every cell, the fill
included, keeps its master and place, the pins and the outline are unchanged, and so are every
layer below Metal1 and TopVia1 and TopMetal1. The wiring changes on Metal1 to Metal5 and Via1 to
Via4, for 37 rerouted nets and one neighbour that the router moved, so a chip that has taken
release 1.1 needs those nine masks again. Thirteen spare cells in clusters x0y2, x0y4 and x1y4
are used. The ECO flow of release 1.2 (commit 0847a83) lists them with their new connections in
``spare_used.txt``, next to ``spare_cells.txt``.

The ECO adds the input held flag (``STATUS[4]``) and makes ``ID`` bits 7:0 read 0x02, the
register-map revision (bsync interface, Registers). The flag's register is on the block's scan chain 0, which
grows from 951 to 952 flops, and the chain order in the reports is the one to give the pattern
generator.

The functional timing models change only at ``s_axis_tvalid``, whose new load is the flag's
hold detection. Taken at the smallest transitions, against ``core_clk`` at the block's pin:

.. list-table::
   :header-rows: 1

   * - model
     - setup, release 1.1
     - setup, release 1.2
     - hold, release 1.1
     - hold, release 1.2
   * - ``bsync_slow.lib``
     - -0.145 ns
     - +0.129 ns
     - 1.006 ns
     - 1.169 ns
   * - ``bsync_fast.lib``
     - -0.114 ns
     - -0.025 ns
     - 0.459 ns
     - 0.552 ns

Both stay inside the sample input's port budget, which sign-off's timing of the ECO layout holds
in every mode.

Signal pins
-----------

Every signal pin is fixed at the floorplan in bus order, with the same names, edges, layers,
order and pitch in both layouts. Each is 0.20 um wide on the die edge and 0.72 um deep.
Positions are pin centres in die coordinates, from south to north on the west and east edges
and from west to east on the south edge.

.. list-table::
   :header-rows: 1

   * - group
     - ports, in order
     - edge
     - layer
     - pitch (um)
     - position, base (um)
     - position, compact (um)
   * - sample input
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tdata[0]`` to
       ``[15]``
     - west
     - Metal3
     - 2.52
     - y 543.90 to 589.26
     - y 543.90 to 589.26
   * - ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - west
     - Metal3
     - 2.52
     - y 899.64 to 947.52
     - y 824.04 to 871.92
   * - output
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tdata[0]`` to ``[31]``
     - east
     - Metal3
     - 0.84
     - y 661.50 to 690.90
     - y 699.30 to 728.70
   * - clock, reset and test
     - ``core_clk``, ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``,
       ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - south
     - Metal2
     - 1.92
     - x 9.60 to 55.68
     - x 9.60 to 55.68

The sample input faces the decimator and the output faces the decoder across the die. The
timing budgets outside the block are given in the bsync specification (section Port
budgets), counted from the mean clock arrival at the port registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - drives
   * - ``core_clk``
     - 135.1 MHz (7.40 ns) from release 3.0, 117.5 MHz (8.51 ns) before
     - first pin on the south edge, at the south-west corner
     - the core tree, through a clock mux that selects ``test_clk`` while ``test_mode`` and
       ``scan_en`` are both high
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``core_clk``
     - west edge, first of the ring pins
     - the ring tree, through a clock mux that selects ``test_clk`` while ``test_mode`` is
       high
   * - ``test_clk``
     - 20 MHz
     - south edge, third pin
     - the TAP, both trees in scan shift and the ring tree in capture

The chip's distribution delivers ``core_clk`` to the south-west corner. Inside the block the
tree is held to an insertion delay of at most 3.0 ns and a skew of at most 0.6 ns at every
corner. The chip's balancing can take the insertion delays of the rising edge as the block's
latency, and the timing models hold them in their arcs. Section Release 4.1 gives them for each
layout.

Resets
------

The three resets are active low. Each asserts asynchronously and is released through a
two-stage synchronizer on its own clock, so its clock must run while it is released. Each
reset alone is defined in the bsync specification (section Clocks, resets and test).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - while asserted
   * - ``core_rst_n``
     - ``core_clk``
     - datapath and registers cleared, ``s_axis_tready`` and ``m_axis_tvalid`` low, ring
       requests to the block answered with status 3
   * - ``ring_rst_n``
     - ``ring_clk``
     - ring node idle, bursts go on
   * - ``tap_trst_n``
     - ``test_clk``
     - TAP in Test-Logic-Reset, a running MBIST aborted

At power-up we release them in the order core, ring, TAP, with the clocks running:

#. Release ``core_rst_n``, so that the core is ready when the ring comes up. While the core
   is in reset the node answers each request to the block with status 3, and the host must
   send it again.
#. Release ``ring_rst_n``. The node takes the first byte of a packet at the fourth
   ``ring_clk`` edge that samples it high at the earliest, and only after ``ring_in_valid``
   has been low (bsync interface, section Where requests meet).
#. Release ``tap_trst_n`` with ``tap_tms`` high, and hold ``tap_tms`` high for two
   ``test_clk`` edges after it rises. The TAP's synchronizer ignores those edges.

Because each reset is defined alone, another order also works. The testbench releases them
in the order TAP, ring, core and waits 20 core cycles before its first ring access.

Supply
------

VDD and VSS each have five TopMetal1 pins on the north edge of the die. Each pin is 10 um deep,
from the die edge down to y 1,407.50 um in base and 1,256.30 um in compact, and 30 um wide in
base and 26 um in compact. It lies on the north end of a TopMetal1 strap of the block's grid as
wide as the pin, which runs the full height of the die.

.. list-table::
   :header-rows: 1

   * - rail
     - pin centres in base, x (um)
     - pin centres in compact, x (um)
   * - VDD
     - 213.98, 659.90, 1,105.82, 1,551.74, 1,997.66
     - 191.98, 589.90, 987.82, 1,385.74, 1,783.66
   * - VSS
     - 251.14, 697.06, 1,142.98, 1,588.90, 2,034.82
     - 225.14, 623.06, 1,020.98, 1,418.90, 1,816.82

Sign-off's IR run feeds each rail at its five pins and nowhere else. The pins do not share the
current equally, and section Release 4.1 gives the current of each at workload power. The chip's
grid must deliver these currents, and we sized the block's straps and vias at 1.25 times
workload power.

At each of the ten pins the chip must provide:

- a TopMetal2 rail of the pin's own net over the whole pin,
- TopVia2 cuts between that rail and the pin. At half the LEF's DC limit (10 mA/um2, read per
  square micron of cut area as for our own electromigration check) a 0.9 um cut carries
  4.05 mA. The busiest pin of release 4.1 carries 15.52 mA at workload power, or 19.40 mA at
  1.25 times, so it needs at least 5 cuts. A full array at the LEF's cut size and spacing holds
  15 by 5 cuts on a base pin and 13 by 5 on a compact one,
- clearance from the pin of the other net beside it. A VDD pin and its VSS neighbour are
  37.16 um apart, centre to centre, in base and 33.16 um in compact, which leaves 7.16 um
  between their edges in both.

Nothing of ``bsync`` is drawn on TopMetal2, so the chip can route its grid on that layer over
the whole block. The block owns Metal1 to TopMetal1 inside its outline, and the chip must
route nothing of its own there. Fill is the exception (section Fill and density).

The static drop limit is 2% of the 1.08 V slow supply, 21.6 mV, at 1.25 times workload
power. ``bsync`` is flat, so it takes the whole 21.6 mV, counted from its ten pins. Section
Release 4.1 gives the drop of each layout. Any drop in the chip's rails up to the pins is not
part of it and must be budgeted by the chip.

The currents and drops are estimates in the macros' share. Sign-off charges every macro at
least the power of its accesses traced in the window, 14.61 mW in all against 6.66 mW traced
(power notes, section Macro power). With the traced macro power the block draws 73.57 mW in base
and 72.61 mW in compact, and our own solution of the grid (``make macro-ir`` in release-9) drops
2.80 and 3.09 mV on VSS.

Decoupling
~~~~~~~~~~

The block contains no decap cells. Its free sites hold ``sg13g2_fill_1`` and ``sg13g2_fill_2``,
which have no devices. Decap was first left out because it was expected to break the Metal1
spacing rule M1.b next to routed wires, and run decap-drc-1 did not bear that out: a copy of the
release 1.0 layout with decap in the free sites passed sign-off's drc check (the kit's main
rules, M1.b included) and its routing check. The block routes no signal on Metal1, so only the
pads of Via1 cuts stand next to the decap cells.

The release 1.1 candidate with decap (run signoff-8) then failed our electromigration check.
The decap cells' supply pins join the Metal1 rails along their whole length, so the rails near
the north feed pins carry more of the supply current, and the Via1 to Via3 stacks that join them
to the Metal4 straps beside the VSS feeds reached 101.5% of the derated limit (half the LEF
limit at 1.25 times workload power). The same placement filled without decap put the worst
Via1 stack at 69.5% and Metal1 at 52.1% (run decap-em-1, our own grid solution at sign-off's
power, against 102.0% and 85.2% with decap). Decap therefore waits for a grid with more cuts
between Metal1 and Metal4 at the feeds, and the decoupling is the chip's.

The chip may rely on the following:

- The static drop of section Release 4.1, against a limit of 17.28 mV at workload power (the
  21.6 mV budget at 1.25 times).
- The block's own capacitance between VDD and VSS, about 0.87 nF without the SRAM macros. It is
  an estimate by ``make supply-capacitance`` on the release 1.1 layout, at the typical corner,
  and was not repeated on either layout of release 4.1:

.. list-table::
   :header-rows: 1

   * - part
     - how it was estimated
     - pF
   * - logic cells, idle
     - each placed cell type simulated with the kit's netlist and transistor models, inputs all
       low and all high, capacitance from the supply current at 100 MHz, mean of both states
       times the count
     - 593
   * - NWell junction
     - merged NWell outside the macros from the GDS (1.20 mm2, with a perimeter of 608 mm) in the
       kit's NWell diode model, at 1.2 V reverse bias
     - 258
   * - grid
     - overlap of VDD and VSS rails and straps on different layers, and facing edges on one
       layer, from the DEF with the kit's Magic extraction coefficients, no shielding
     - 19
   * - fill cells
     - no devices
     - 0
   * - SRAM macros
     - not estimated
     -

At workload power a core cycle draws 0.50 nC on average in either layout (81.45 and 80.49 mW at
1.2 V and 7.40 ns), which would sag 0.87 nF by 0.57 to 0.58 V if no charge came from outside. The block's
own capacitance thus smooths current within a cycle only, and the chip's grid and its decap near
the block must supply the charge of each cycle. On the release 1.1 layout, decap in every free
site would have added about 3.1 nF (35.5 fF a ``sg13g2_decap_8``, 17.9 fF a
``sg13g2_decap_4``) and, by the typical Liberty, about 70 uW of leakage.

Fill and density
----------------

The block contains filler cells but no fill shapes, and the flow adds no metal fill. Density
is therefore left to the chip, whose fill must bring the block's area within the kit's
density rules. We measured the final GDS of release-1, the release 1.0 layout in base's die
(macros included), over the die, globally and in 800 x 800 um windows on a 400 um step from the
south-west corner, cut at the die edge. The measurement was not repeated on either layout of
release 4.1, and the compact die has not been measured:

.. list-table::
   :header-rows: 1

   * - layer
     - kit rule, global
     - kit rule, 800 um window
     - block, global
     - block, windows
   * - Activ
     - 35 to 55%
     - 25 to 65%
     - 31.0%
     - 29.5 to 32.4%
   * - GatPoly
     - at least 15%
     -
     - 18.9%
     - 18.5 to 19.3%
   * - Metal1
     - 35 to 60%
     - 25 to 75%
     - 27.5%
     - 25.2 to 31.4%
   * - Metal2
     - 35 to 60%
     - 25 to 75%
     - 14.6%
     - 8.1 to 21.3%
   * - Metal3
     - 35 to 60%
     - 25 to 75%
     - 18.1%
     - 11.0 to 26.3%
   * - Metal4
     - 35 to 60%
     - 25 to 75%
     - 32.9%
     - 30.6 to 35.0%
   * - Metal5
     - 35 to 60%
     - 25 to 75%
     - 29.4%
     - 23.9 to 35.7%
   * - TopMetal1
     - 25 to 70%
     -
     - 32.9%
     - 28.8 to 35.5%
   * - TopMetal2
     - 25 to 70%
     -
     - 0
     - 0

The measurement is our own (``make density``, which measures the drawing layers with KLayout's
region operations). The kit's density deck has not been run on the block. On release-1's layout
only GatPoly and TopMetal1 met their global minimum, and no layer came near a maximum. Over the
block's area the chip's fill must therefore bring:

- Activ to at least 35%,
- Metal1 to Metal5 to at least 35%, which for Metal2 and Metal3 means about 20 and 17 points
  more, and every 800 um window to at least 25% (the emptiest windows of Metal2, Metal3 and
  Metal5 read 8.1%, 11.0% and 23.9%, and that of Metal1 25.2%),
- TopMetal2 to at least 25%, with the chip's grid counted.

The fill inside the outline on Metal1 to TopMetal1 is the chip's, although those layers are
otherwise the block's. It must keep the spacing rules to the block's shapes and must not
touch them.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core tree
     - ring tree
     - resets
     - macros
   * - functional
     - 0
     - 0
     - ``core_clk``
     - ``ring_clk``
     - through the synchronizers
     - functional ports
   * - scan shift
     - 1
     - 1
     - ``test_clk``, 20 MHz
     - ``test_clk``
     - held high, synchronizers bypassed
     - idle
   * - capture
     - 1
     - 0
     - launch and capture pulses on ``core_clk`` at 135.1 MHz (117.5 MHz before release 3.0)
     - ``test_clk``
     - held high, synchronizers bypassed
     - idle
   * - MBIST
     - 0
     - 0
     - ``core_clk``
     - ``ring_clk``
     - through the synchronizers
     - BIST ports, started through the TAP

While ``test_mode`` is high the macros' ``A_MEN`` and ``A_BIST_MEN`` are held low, so scan
never operates a macro, and the reset pins act directly on their registers. The TAP runs on
``test_clk`` in every mode and is not on a chain, so that it works while the chains shift.

An RTL simulation can take the block through test mode, although the chains exist only in the
layout (the RTL ties ``scan_out`` low and does not read ``scan_in``). In shift the clock gates
are open, so every register takes its D input on ``test_clk`` and the datapath goes on from a
state that functional use never reaches. The functional assertions are therefore disabled while
``test_mode`` is high, as they are in reset, and the SRAM wrappers' checks of the
``A_BIST_EN`` rule stay active. The functional checks hold again once every reset has been
asserted and released after ``test_mode`` falls. ``make scan-mode-rtl`` shifts the RTL in the
middle of a search and again during a refinement.

Scan chains
~~~~~~~~~~~

The flow stitches eight chains by placement and writes their order to ``scan_chains.txt`` in its
reports, for the pattern generator. Both layouts have chains of the same lengths, each in its
own order.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - flops
   * - 0 to 6
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 953
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 954

That is 7,625 flops, every one but the TAP's 48 and the spare registers (section Spare cells).
Chain 7 runs from the core tree's last flops into the ring tree's and ends with the TAP reset
synchronizer on ``test_clk``. It passes each of these two tree boundaries through a lockup
latch, the only two in the block, and a latch adds no shift cycle.

A load takes 954 shift cycles, 47.7 us at 20 MHz, and the unload of one pattern overlaps the
load of the next. The shift constraints give ``scan_in`` 20 ns after the ``test_clk`` edge and
``scan_out`` 20 ns before the next one, counted from the mean clock arrival at the scan flops.

Launch-on-capture sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

At-speed test is launch-on-capture, so ``scan_en`` is never a fast signal. It is held by case
analysis in every sign-off mode, and our own check (``make check-scan-enable``) times its tree
against the window below instead. The tester runs 50 ns cycles, and a ``test_clk`` pulse is
high for the first half of its cycle. The chip's clock controller gives the two ``core_clk``
pulses and keeps ``core_clk`` low at the pin at all other times while ``test_mode`` is high.
Times are at the block's pins from the last shift edge.

.. list-table::
   :header-rows: 1

   * - cycle
     - time (ns)
     - event
   * - 0
     - 0
     - last shift edge on ``test_clk``
   * - 1
     - 50
     - no ``test_clk`` pulse. ``scan_en`` falls within the 20 ns input budget of the shift
       constraints
   * - 2
     - 100
     - launch pulse on ``core_clk``, and a ``test_clk`` pulse that launches the registers on
       ``test_clk``
   * - 2
     - 107.40
     - capture pulse on ``core_clk``, one core period after the launch
   * - 3
     - 150
     - ``test_clk`` pulse that captures the registers on ``test_clk``
   * - 4
     - 200
     - no ``test_clk`` pulse. ``scan_en`` rises within the 20 ns input budget
   * - 5
     - 250
     - first shift edge of the next pattern

``scan_en`` changes only in cycles without a ``test_clk`` pulse, because it also selects the
core clock mux, which is a plain multiplexer and must switch while both of its clocks are
low. A pattern thus costs four tester cycles beyond its 954 shift cycles.

Our check requires at every scan enable pin (7,625 flops and 71 clock gates) that
``scan_en`` falls after the last shift edge and settles before the first pulse of the cell's
clock, and that it rises after the last pulse and settles before the next shift edge. It takes
the latest and earliest arrivals with the 5% derates of the constraints, each pin's Liberty
setup and hold, and margins of 0.25 ns for setup and 0.05 ns for hold, as the mode
constraints do. The mux select is held to the same window against the clock edges at the mux.
With the slow-corner parasitics of run release-9:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - compact
   * - ``scan_en`` at the block's pin
     - falls 52.47 to 72.47 ns, rises 202.47 to 222.47 ns (mean ``test_clk`` arrival at the
       scan flops and gates 2.472 ns)
     - the same window (mean arrival 2.467 ns)
   * - tree
     - 1,444 buffers and inverters, 0.718 to 3.158 ns from the pin to a scan enable pin
     - 1,471 buffers and inverters, 0.523 to 3.515 ns
   * - core clock mux select
     - 2.438 to 2.733 ns from the pin
     - 2.744 to 3.046 ns
   * - least slack
     - 25.734 ns, ``scan_en`` low before the launch pulse at the clock gate
       ``u_search.u_noise_gate.u_cell``
     - 25.415 ns, ``scan_en`` high before the next shift edge at the clock gate
       ``u_input.u_store_gate.u_cell``
   * - verdict
     - pass
     - pass

Known limits of the at-speed test:

- The ring registers run on ``test_clk`` in capture, so they are tested at 20 MHz, below their
  25 MHz function. The free-running ``ring_clk`` has no fixed phase to the capture pulses, so
  it cannot serve.
- The macros are idle in scan, so the paths into the macro pins and from ``A_DOUT`` to the
  capture registers are not tested by scan. MBIST tests the macros at 135.1 MHz through their
  BIST ports.
- Paths between ``core_clk`` and ``test_clk`` registers cross asynchronous clocks in capture
  and must be masked by the pattern generator.
- The reset synchronizers are bypassed, so their release paths are not tested, and the
  resets are held inactive.
- The TAP is not scanned.
- The block's ports are driven and observed by the chip in test, so their paths are tested at
  speed only as far as the chip's own test logic launches and captures them.
- ``scan_en`` and the clock mux select are timed by our own check only, never at speed.

Memory BIST
-----------

The host runs MBIST through the TAP on ``test_clk``, with ``core_clk`` running and
``test_mode`` low. The ``MBIST`` instruction (code 1000) selects a 13-bit register. Setting
bit 0 with Update-DR starts the test, Capture-DR returns ``done`` in bit 1 and the fail flag of
each macro in bits 12:2, and clearing bit 0 before ``done`` aborts. The sequence is:

#. Load the ``MBIST`` instruction, about 10 ``test_clk`` cycles from Run-Test/Idle.
#. Scan the register with bit 0 set, about 18 cycles. The request passes a two-stage
   synchronizer on ``core_clk``.
#. The block finishes the open capture, holds new ones and waits until the search, the
   refinement and the output queue are idle.
#. March C- runs on one sample-buffer bank at a time, bank 0 with the reference store, bank 1
   with output queue 0, bank 2 with output queue 1 and banks 3 to 7 alone. Each bank takes ten
   operations on each of its 512 words, 5,120 ``core_clk`` cycles, so the eight take 40,960.
   About a dozen more cycles synchronize the request, enable and disable the BIST ports and
   clear the datapath. From an idle datapath the test takes about 303 us at 135.1 MHz (349 us at 117.5 MHz).
#. Poll the register (the bench polls every 1,200 core cycles) until ``done`` reads 1, and
   read the fail flags. Bank 0 to bank 7 are bits 2 to 9, the reference store bit 10 and the
   output queues bits 11 and 12.
#. Scan the register with bit 0 clear, and ``done`` falls.

In sign-off's runs of the bench's ``mbist`` test in release-9, on the RTL and on the
synthesized and final netlists of each layout, the bench read ``done`` after about 40,960 core
cycles by its own count, with status 0003 (no fail flag).

The test runs one sample-buffer bank at a time with at most one of the smaller macros, so its
current stays below the functional peak. MBIST writes all 11 macros, the reference store
included. The registers keep their values, but both pattern sets are lost, so the host must
load them again over the ring after the test. The capture sequence number restarts at 0.

Register ring
-------------

``bsync`` is one node of the chip's register ring. ``ring_in_data`` and ``ring_in_valid``
come from the previous node, and ``ring_out_data`` and ``ring_out_valid`` go to the next.
A packet is seven bytes, and a request with a hop count of zero is taken by this node.
Other requests are passed on with the count decremented and responses unchanged, after two
register stages. The host must keep one request in flight on the ring. The outcomes where it
does not, the packet format, the registers and the status codes are given in the bsync
interface (section Register ring).

Spare cells
-----------

The block carries clusters of spare cells for metal-only ECOs after tapeout, 77 clusters of 1,309
cells in base and 60 clusters of 1,020 cells in compact, named ``spare_<cluster>_<cell>``. Their
contents, their tied inputs and what an ECO may connect them to are given in the bsync
specification (section Spare cells). Every register of the block lies within 200 um
(Manhattan) of a cluster, the farthest at 195.1 um in base and 197.8 um in compact (our spare
reach check in release-9).

The clusters lie on a grid over the core, of 11 columns and 7 rows in base and 10 columns and 6
rows in compact. Most are one row of cells, 3.78 um high and 71.04 um long, from the place given
below (its south-west corner, in die coordinates). Two in base and one in compact are folded over
two rows, each at most 37.44 um long, with ``reg1`` to ``mux`` in the upper row. In base the
columns start at x = 75.36, 277.92, 480.48, 683.52, 886.08, 1,088.64, 1,291.20, 1,493.76,
1,696.80, 1,899.36 and 2,101.92 um (x0 to x10):

.. list-table::
   :header-rows: 1

   * - grid row
     - y (um)
     - note
   * - y0
     - 207.90 for x1 to x7, 109.62 for x9 and x10, 105.84 for x0 and x8
     - x1 to x7 in the SRAM channel, moved up from the lower bank row; x0 folded in the west
       lane at x = 32.16, x8 folded in the east mouth at x = 1,770.72
   * - y1
     - 309.96
     - in the SRAM channel
   * - y2
     - 525.42, and 506.52 for x9 and x10
     - x0 to x8 just above the upper bank row's keep-out
   * - y3
     - 706.86, and 687.96 for x9 and x10
     - x9 and x10 between the output queues
   * - y4
     - 907.20
     -
   * - y5
     - 1,103.76
     -
   * - y6
     - 1,304.10, and 1,270.08 for x0 and x1
     - x0 and x1 below the reference store's keep-out

In compact the columns start at x = 73.44, 272.64, 471.84, 670.56, 869.76, 1,068.48, 1,267.68,
1,466.88, 1,665.60 and 1,864.80 um (x0 to x9):

.. list-table::
   :header-rows: 1

   * - grid row
     - y (um)
     - note
   * - y0
     - 207.90 for x1 to x8, 113.40 for x9, 109.62 for x0
     - x1 to x8 in the SRAM channel; x0 folded in the west lane at x = 32.16
   * - y1
     - 313.74, and 321.30 for x9
     - in the SRAM channel
   * - y2
     - 529.20
     -
   * - y3
     - 733.32, and 725.76 for x8 and x9
     -
   * - y4
     - 941.22
     -
   * - y5
     - 1,149.12, and 1,118.88 for x0 and x1
     -

The flow of each layout writes its list to ``spare_cells.txt`` in its reports.

Using the spares
~~~~~~~~~~~~~~~~

An ECO changes only connections. No cell is added, moved, resized or removed, fill included, so
the base layers stay as taped out. In OpenROAD terms a round is:

#. Read the final database, and the sign-off SPEF of each corner with ``read_spef -corner``.
#. ``global_route -start_incremental``.
#. For each spare pin used, disconnect it from its tie net and connect it to its new net
   (``$iterm disconnect``, ``$iterm connect $net``). Disconnect the pins of the changed nets
   that now take the spare's output.
#. ``odb::dbWire_destroy`` on the wire of every net whose pins changed, tie nets included.
#. ``global_route -end_incremental``, then ``detailed_route`` and ``check_antennas``. An
   antenna fault is mended by routing, or by moving the pin of a spare diode of the nearest
   cluster from its tie net onto the faulty net.
#. Write the DEF, and run sign-off with the taped-out layout as the start:

   .. code-block:: toml

      [frozen]
      start = "build/taped_out.def"
      keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]

   The release 1.2 ECO needed no ``except``, since a rewired spare keeps its place and master
   (``signoff/eco.toml`` at commit 0847a83).

The detailed router may also move wires of neighbouring nets, the clock trunk included. That is
still a metal-only change, but a fix that may touch only some masks must hold the other wiring
as special wires in a DEF before it routes.

A spare register that gets a clock joins a leaf net of its domain's tree with a free slot, and
the two stages of a synchronizer join one leaf. Most leaves stand behind a clock gate, and a
register that must see every cycle needs an ungated leaf. ``make spare-clock`` gives each
cluster's distance to the nearest leaf with two free loads of each kind. On the release 2.0
layout (run spare-clock-1), 970 of the 1,173 leaves stood behind one of the 70 clock gates that
drive leaves, and half the clusters had an ungated one within 104.0 um, 90% within 297.3 um and
all within 470.6 um (gated ones: 70.1, 193.7 and 295.0 um). It was not run on release 4.1. There
our spare reach check counts 1,103 leaves in each layout and finds a leaf with two free loads,
gated or not, within 409.7 um of every cluster in base (half within 80.6 um) and within 371.2 um
in compact (half within 61.7 um). A clock wire of a few hundred microns adds delay at the new
register, so our clock check (``make check-clocks``) and sign-off's clocks and slack checks must
be run again for its hold and the skew. The spare registers are scan flops (sg13g2_sdfrbp_1), so
a register that an ECO uses also goes on a scan chain, its SCD on the previous flop's Q and its
SCE on the scan enable tree, and the chain order is written again for the pattern generator.
Each ECO lists the spares it used next to ``spare_cells.txt``, so that the next one picks only
free spares.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/views/`` for base and
``build/compact/views/`` for compact, each in a session of its own, and ``make signoff`` builds
them with the sign-off run. The abstract and the two functional timing models are also
committed, base's under ``views/`` and compact's under ``views/compact/``, and every whole
sign-off run holds them to the ones built from the layout it judges.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - GDS
     - ``bsync.gds``
     - the merged layout that sign-off judged, with the SRAM layouts
   * - netlists
     - ``bsync.v``, ``bsync.pg.v``, ``bsync.cdl``
     - the final Verilog netlist without and with supply connections, and the LVS netlist
       written from the database with the kit's cell and SRAM netlists as references
   * - abstract
     - ``bsync.lef``, committed as ``views/bsync.lef`` and ``views/compact/bsync.lef``
     - die outline, every signal pin on its layer and place, the supply pins on TopMetal1,
       and an obstruction over the die on Metal1 to TopMetal1, with each signal pin's antenna
       figures (see Antennas below).
   * - timing models
     - ``bsync_func_slow.lib``, ``bsync_func_fast.lib`` (committed as ``bsync_slow.lib`` and
       ``bsync_fast.lib`` in each views folder), ``bsync_shift_slow.lib``,
       ``bsync_shift_fast.lib``
     - one model a mode and corner, each written in a session with that corner alone, from the
       mode's constraints without its environment (driving cells, loads and derates), with
       propagated clocks, so that each arc holds the block's clock insertion delay
   * - parasitics
     - ``bsync_slow.spef``, ``bsync_fast.spef``
     - the SPEF that sign-off extracted, at 1.12 and 0.88 times the nominal capacitance
   * - constraints
     - ``bsync_func.sdc``, ``bsync_shift.sdc``, ``bsync_capture.sdc``, ``bsync_mbist.sdc``
     - each mode's constraints as the timer holds them after reading, with every budget a
       number and no file read from outside
   * - IR and electromigration reports
     - ``build/reports/`` and ``build/compact/reports/`` from ``make reports``
     - see the power notes (``doc/power.rst``), which give the workload that drove them

The models carry no derate and no clock uncertainty, so the chip applies its own. Their clock
pins see the block's insertion delay, which the chip's tree balances against.

Antennas
~~~~~~~~

The abstract gives each signal pin its antenna figures: the gate area behind each of the 46
inputs (``ANTENNAGATEAREA``), the diffusion behind each of the 54 outputs (``ANTENNADIFFAREA``),
the block's own metal on the pin's net (``ANTENNAPARTIALMETALAREA`` and side areas), and for
each input the ratios that its net already has inside the block (``ANTENNAMODEL OXIDE1``,
``ANTENNAMAXAREACAR`` and the others). Every release's abstract has carried them. A chip router
that reads them counts the block's side of each net. Inside the block every net passes the kit's
deck (sign-off's drc check) and OpenROAD's check (sign-off's antenna check) in both layouts of
release 4.1 (release-9). The kit's deck read the stricter way, in which a diode or a driver
protects a gate only on the layers that already join them (``make antenna-strict``), gave 0
markers on the release 2.0 layout (antenna-strict-2) and on release 4.0's compact layout
(antenna-strict-6), and was not run on either layout of release 4.1. Where the chip's router
ignores the figures, an sg13g2_antennanp diode beside each input pin of the block, on the chip's
net, and beside each gate that a block output drives, placed before global routing, gives the
same protection. A deck run on the merged GDS is then the check.

Timing models against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparisons below are generated by ``make views-compare`` on base's layout with its
sign-off SPEF, in run release-9, first for the functional models and then for the shift models.

Each figure is the worst of the group's ports, in ns at the block's pins, with nominal delays.
The block's own comes from the final DEF with the sign-off SPEF, the view constraints and the
input slews of the sign-off constraints. The model's comes from its Liberty tables at the same
slews and loads.

.. list-table::
   :header-rows: 1

   * - port group
     - corner
     - figure
     - block (ns)
     - model (ns)
     - largest difference (ns)
     - at port
   * - sample input
     - slow
     - setup
     - -0.585
     - -0.585
     - -0.0034
     - ``s_axis_tlast``
   * - sample input
     - slow
     - hold
     - 1.462
     - 1.463
     - -0.0010
     - ``s_axis_tdata[12]``
   * - sample input
     - slow
     - clock to output, late
     - 4.168
     - 4.169
     - +0.0013
     - ``s_axis_tready``
   * - sample input
     - slow
     - clock to output, early
     - 4.134
     - 4.132
     - -0.0023
     - ``s_axis_tready``
   * - sample input
     - fast
     - setup
     - -0.284
     - -0.284
     - -0.0014
     - ``s_axis_tdata[7]``
   * - sample input
     - fast
     - hold
     - 0.595
     - 0.596
     - +0.0011
     - ``s_axis_tdata[6]``
   * - sample input
     - fast
     - clock to output, late
     - 1.600
     - 1.601
     - +0.0007
     - ``s_axis_tready``
   * - sample input
     - fast
     - clock to output, early
     - 1.587
     - 1.587
     - -0.0004
     - ``s_axis_tready``
   * - output
     - slow
     - setup
     - -1.045
     - -1.045
     - +0.0003
     - ``m_axis_tready``
   * - output
     - slow
     - hold
     - 1.398
     - 1.397
     - -0.0007
     - ``m_axis_tready``
   * - output
     - slow
     - clock to output, late
     - 3.573
     - 3.573
     - +0.0009
     - ``m_axis_tdata[23]``
   * - output
     - slow
     - clock to output, early
     - 2.962
     - 2.958
     - -0.0051
     - ``m_axis_tdata[0]``
   * - output
     - fast
     - setup
     - -0.427
     - -0.428
     - -0.0009
     - ``m_axis_tready``
   * - output
     - fast
     - hold
     - 0.583
     - 0.583
     - +0.0002
     - ``m_axis_tready``
   * - output
     - fast
     - clock to output, late
     - 1.409
     - 1.409
     - +0.0009
     - ``m_axis_tdata[1]``
   * - output
     - fast
     - clock to output, early
     - 1.208
     - 1.209
     - +0.0014
     - ``m_axis_tdata[30]``
   * - ring
     - slow
     - setup
     - 1.871
     - 1.868
     - -0.0090
     - ``ring_in_data[5]``
   * - ring
     - slow
     - hold
     - 0.032
     - 0.032
     - +0.0008
     - ``ring_in_data[4]``
   * - ring
     - slow
     - clock to output, late
     - 2.784
     - 2.786
     - +0.0029
     - ``ring_out_data[5]``
   * - ring
     - slow
     - clock to output, early
     - 2.604
     - 2.604
     - -0.0019
     - ``ring_out_valid``
   * - ring
     - fast
     - setup
     - 0.744
     - 0.743
     - -0.0049
     - ``ring_in_data[2]``
   * - ring
     - fast
     - hold
     - 0.013
     - 0.012
     - -0.0004
     - ``ring_in_data[2]``
   * - ring
     - fast
     - clock to output, late
     - 1.144
     - 1.145
     - +0.0009
     - ``ring_out_data[6]``
   * - ring
     - fast
     - clock to output, early
     - 1.080
     - 1.080
     - +0.0008
     - ``ring_out_data[1]``
   * - test access port
     - slow
     - setup
     - 0.709
     - 0.708
     - -0.0015
     - ``tap_tdi``
   * - test access port
     - slow
     - hold
     - 0.488
     - 0.487
     - -0.0013
     - ``tap_tdi``
   * - test access port
     - slow
     - clock to output, late
     - 2.460
     - 2.461
     - +0.0012
     - ``tap_tdo``
   * - test access port
     - slow
     - clock to output, early
     - 2.450
     - 2.454
     - +0.0040
     - ``tap_tdo``
   * - test access port
     - fast
     - setup
     - 0.170
     - 0.167
     - -0.0034
     - ``tap_tms``
   * - test access port
     - fast
     - hold
     - 0.296
     - 0.297
     - +0.0007
     - ``tap_tdi``
   * - test access port
     - fast
     - clock to output, late
     - 1.040
     - 1.038
     - -0.0022
     - ``tap_tdo``
   * - test access port
     - fast
     - clock to output, early
     - 1.040
     - 1.035
     - -0.0048
     - ``tap_tdo``
   * - scan
     - slow
     - clock to output, late
     - 5.408
     - 5.408
     - +0.0028
     - ``scan_out[3]``
   * - scan
     - fast
     - clock to output, late
     - 2.048
     - 2.049
     - +0.0017
     - ``scan_out[4]``

Tolerance: 10 ps or 0.1% of the period of the port's clock, whichever is larger, at every port.

Not compared:

- resets, hold: 3 ports (no constrained path)
- resets, setup: 3 ports (only max delay paths, an arc in the model)
- scan, clock to output, early: 8 ports (no constrained path, an arc in the model)
- scan, hold: 8 ports (no constrained path)
- scan, setup: 8 ports (only max delay paths, an arc in the model)
- test controls, any: 2 ports (held by case analysis)

Every functional figure of base agrees within 9.0 ps (the slow setup of ``ring_in_data[5]``),
and within 5.1 ps at the ports of ``core_clk``. The model writer pairs the earlier of the rising
and falling arrivals at a flop's D pin with the larger of its two hold times, where the timer
pairs each arrival with its own edge's hold time, and it has no option that changes this. A hold
figure of the model can therefore lie above the block's. On the release 1.0 layout the slow hold
of ``m_axis_tready`` read 14.9 ps high in this way, over the tolerance. In release-9 it agrees
within 0.7 ps in base and 0.9 ps in compact.

The shift models, at the same slews and loads:

.. list-table::
   :header-rows: 1

   * - port group
     - corner
     - figure
     - block (ns)
     - model (ns)
     - largest difference (ns)
     - at port
   * - sample input
     - slow
     - setup
     - -0.692
     - -0.693
     - -0.0064
     - ``s_axis_tlast``
   * - sample input
     - slow
     - hold
     - 1.570
     - 1.571
     - -0.0013
     - ``s_axis_tdata[13]``
   * - sample input
     - slow
     - clock to output, late
     - 4.277
     - 4.277
     - -0.0001
     - ``s_axis_tready``
   * - sample input
     - slow
     - clock to output, early
     - 4.243
     - 4.241
     - -0.0018
     - ``s_axis_tready``
   * - sample input
     - fast
     - setup
     - -0.335
     - -0.330
     - +0.0057
     - ``s_axis_tdata[0]``
   * - sample input
     - fast
     - hold
     - 0.640
     - 0.641
     - +0.0010
     - ``s_axis_tdata[15]``
   * - sample input
     - fast
     - clock to output, late
     - 1.645
     - 1.646
     - +0.0013
     - ``s_axis_tready``
   * - sample input
     - fast
     - clock to output, early
     - 1.632
     - 1.632
     - +0.0000
     - ``s_axis_tready``
   * - output
     - slow
     - setup
     - -1.154
     - -1.153
     - +0.0013
     - ``m_axis_tready``
   * - output
     - slow
     - hold
     - 1.506
     - 1.506
     - -0.0007
     - ``m_axis_tready``
   * - output
     - slow
     - clock to output, late
     - 3.682
     - 3.680
     - -0.0019
     - ``m_axis_tlast``
   * - output
     - slow
     - clock to output, early
     - 3.070
     - 3.067
     - -0.0044
     - ``m_axis_tdata[29]``
   * - output
     - fast
     - setup
     - -0.477
     - -0.474
     - +0.0032
     - ``m_axis_tready``
   * - output
     - fast
     - hold
     - 0.629
     - 0.629
     - -0.0001
     - ``m_axis_tready``
   * - output
     - fast
     - clock to output, late
     - 1.455
     - 1.454
     - +0.0011
     - ``m_axis_tdata[0]``
   * - output
     - fast
     - clock to output, early
     - 1.254
     - 1.254
     - +0.0011
     - ``m_axis_tdata[15]``
   * - ring
     - slow
     - setup
     - 0.700
     - 0.698
     - +0.0050
     - ``ring_in_data[1]``
   * - ring
     - slow
     - hold
     - 1.203
     - 1.202
     - -0.0011
     - ``ring_in_data[5]``
   * - ring
     - slow
     - clock to output, late
     - 3.955
     - 3.957
     - +0.0026
     - ``ring_out_data[5]``
   * - ring
     - slow
     - clock to output, early
     - 3.775
     - 3.774
     - -0.0046
     - ``ring_out_valid``
   * - ring
     - fast
     - setup
     - 0.255
     - 0.254
     - +0.0048
     - ``ring_in_data[2]``
   * - ring
     - fast
     - hold
     - 0.501
     - 0.502
     - +0.0005
     - ``ring_in_valid``
   * - ring
     - fast
     - clock to output, late
     - 1.633
     - 1.635
     - +0.0019
     - ``ring_out_data[3]``
   * - ring
     - fast
     - clock to output, early
     - 1.569
     - 1.570
     - -0.0014
     - ``ring_out_data[4]``
   * - test access port
     - slow
     - setup
     - 0.709
     - 0.708
     - -0.0015
     - ``tap_tdi``
   * - test access port
     - slow
     - hold
     - 0.488
     - 0.487
     - -0.0013
     - ``tap_tdi``
   * - test access port
     - slow
     - clock to output, late
     - 2.460
     - 2.461
     - +0.0012
     - ``tap_tdo``
   * - test access port
     - slow
     - clock to output, early
     - 2.450
     - 2.454
     - +0.0040
     - ``tap_tdo``
   * - test access port
     - fast
     - setup
     - 0.170
     - 0.167
     - -0.0034
     - ``tap_tms``
   * - test access port
     - fast
     - hold
     - 0.296
     - 0.297
     - +0.0012
     - ``tap_tdi``
   * - test access port
     - fast
     - clock to output, late
     - 1.040
     - 1.038
     - -0.0022
     - ``tap_tdo``
   * - test access port
     - fast
     - clock to output, early
     - 1.040
     - 1.035
     - -0.0048
     - ``tap_tdo``
   * - resets
     - slow
     - setup
     - 1.854
     - 1.858
     - +0.0043
     - ``core_rst_n``
   * - resets
     - slow
     - hold
     - 1.422
     - 1.422
     - -0.0005
     - ``ring_rst_n``
   * - resets
     - fast
     - setup
     - 0.718
     - 0.721
     - +0.0030
     - ``core_rst_n``
   * - resets
     - fast
     - hold
     - 0.599
     - 0.599
     - +0.0002
     - ``ring_rst_n``
   * - scan
     - slow
     - setup
     - 0.020
     - 0.020
     - -0.0036
     - ``scan_in[6]``
   * - scan
     - slow
     - hold
     - 1.443
     - 1.443
     - -0.0018
     - ``scan_in[5]``
   * - scan
     - slow
     - clock to output, late
     - 5.517
     - 5.520
     - +0.0029
     - ``scan_out[6]``
   * - scan
     - slow
     - clock to output, early
     - 3.260
     - 3.259
     - -0.0018
     - ``scan_out[2]``
   * - scan
     - fast
     - setup
     - -0.152
     - -0.146
     - +0.0057
     - ``scan_in[0]``
   * - scan
     - fast
     - hold
     - 0.608
     - 0.609
     - +0.0011
     - ``scan_in[1]``
   * - scan
     - fast
     - clock to output, late
     - 2.094
     - 2.095
     - +0.0015
     - ``scan_out[1]``
   * - scan
     - fast
     - clock to output, early
     - 1.322
     - 1.323
     - +0.0015
     - ``scan_out[0]``

Not compared:

- clocks, any: 2 ports (a clock port outside its own mode)
- test controls, any: 2 ports (held by case analysis)

The tolerance here is 50 ps, 0.1% of the 50 ns ``test_clk`` period. Every shift figure of base
agrees within 6.4 ps (the slow setup of ``s_axis_tlast``).

On compact's layout, in the same run, the models were compared at the same 84 ports and 320
functional figures and 95 ports and 380 shift figures. Every functional figure agrees within
8.6 ps (the fast setup of ``ring_in_data[7]``) and every shift figure within 8.9 ps (the fast
setup of ``tap_trst_n``). The build writes compact's tables to ``build/compact/views/``.
