Power, IR drop and electromigration
===================================

``bsync`` takes its supply through ten TopMetal1 pins on the north edge, five for VDD and five
for VSS, under the chip's TopMetal2 rails. The grid behind them and its budgets are derived in
the specification (Power grid). These notes give what chip integration receives with the block:
the workload that set the power, the static drop of each rail and the current density in the
grid. From release 1.2 sign-off charges each SRAM macro at least the power that our trace of the
bench gives it (section Macro power in sign-off), so its power, IR drop and the currents that our
electromigration rule reads rest on the traced macro power. The generated tables and the map
below are those of release 4.1's base layout, from run release-9 at 7.40 ns, and the compact
layout's follow in their own section. Release-9 repeated release 4.1's release run, release-8,
in a clean clone and built the same two layouts byte for byte as release-8 and the record runs
signoff-18 and signoff-19. Release 2.0 (run release-4, 8.51 ns) gave 70.53 mW, a drop of 2.75 mV
on VSS and the Via1 to Via3 stacks at 64.4% of our EM limit, and release 1.2 (run release-3)
90.48 mW, 3.54 mV and Via4 at 90.9%.

Releases 1.0 and 1.1 were judged with sign-off's own macro power, which was less than a third of
the traced one, so their figures were estimates: release-1 gave 78.96 mW, a drop of 3.08 mV on
VSS and Via4 at 75.0% of our EM limit, and release-2 79.87 mW, 3.14 mV and 75.3%. With the traced
macro power our own grid solution gave release-2 a drop of 3.21 mV and Via4 at 85.1%.

Workload
--------

The power is that of the testbench's sustained run (``+test=sustained``), which sends
back-to-back full captures at the peak input rate, so that the search of one capture overlaps
the refinement of the one before. The bench prints the overlap window as
``FIGURE overlap_start_ns`` and ``FIGURE overlap_end_ns``. The window opens at the third header
word and closes at the end of that packet. ``[power]`` in ``signoff/bsync.toml`` names the two
figures as ``from_ns`` and ``to_ns``, and sign-off counts the activity of the final netlist over
that window only. It computes the power in the ``func`` mode at the typical corner, with
extracted parasitics. Glitches are not counted, because the activity run has no cell delays.

.. include:: power/workload.rst

We made no gate-level run of our own for the groups. Sign-off writes the power of every
instance of its run (``power/instances.tsv``), and the table sums it by the first part of each
instance name. It therefore holds exactly the run's activity, parasitics and corner, and adds up
to sign-off's ``power_mw``. It is a breakdown of that figure and not a second estimate.

- Cells that the flow adds at the top level are grouped by their name, not by the unit that
  they serve. The clock tree's buffers are one row, and the rebuffer, fanout and slew buffers of
  design repair make up most of the other top-level rows.
- Clock gates and clock muxes stay in their units.
- Sign-off's own analysis gives the macros 2.11 mW, 1.46 mW of it in bank 4, which is too low
  (section Macro power). The power that ``[power] macro_mw`` adds is a row of its own.

Each rail carries the whole current. A feed current is the sum of the IR solver's segment
currents that leave that pin, and the five add up to the rail current.

Macro power
-----------

We counted the accesses of every macro in the window with a monitor that is bound into the
bench (``tb/macro_access_count.sv``), in a run of the sustained test on the RTL in the
simulator. The run prints the same window as the sign-off run. Each rising edge of ``A_CLK`` is
counted by the state of ``A_MEN``, ``A_WEN`` and ``A_REN``, and ``scripts/macro_power.py`` prices it
with the ``internal_power`` group of ``A_CLK`` whose ``when`` condition holds in that state, in
the macro's typical Liberty (``typ_1p20V_25C``). Rise and fall energy together make one cycle,
and ``cell_leakage_power`` is added. The states that occur are these:

.. list-table::
   :header-rows: 1

   * - macro
     - read, ``A_MEN & !A_WEN & A_REN``
     - write, ``A_MEN & A_WEN & !A_REN``
     - leakage
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 36.01 pJ
     - 42.32 pJ
     - 198 nW
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 26.01 pJ
     - 33.45 pJ
     - 99 nW

In the window no edge has both enables, or an enable without ``A_MEN``, and no macro is in BIST
use. The other pins of the macros (address, data and byte mask) are left to sign-off's figure.

.. include:: power/macro_power.rst

The activity of release-1 is right. The duty of each macro's ``A_MEN`` in sign-off's activity,
times the 3,901 cycles, gives our count (bank 4 is enabled in 54.70% of the cycles, which is
2,134 accesses), and ``A_CLK`` toggles in every cycle at every macro. The Liberty's conditions
are right as well. The figure is lost where sign-off's power analysis weighs the conditional
energies of ``A_CLK``: it takes the probability of each ``when`` condition as the product of the
duties of its pins, as though ``A_MEN``, ``A_WEN`` and ``A_REN`` were independent. A read
raises ``A_MEN`` and ``A_REN`` in the same cycle, so a bank that reads in 13% of the cycles is
priced as though it read in 0.13 x 0.13 = 1.7% of them. The shortfall grows as the duty falls:
bank 4 is priced at about half of its power, banks 1 to 3 at a seventh. The product rule
applied to the duties of release-1 gives 1.77 mW of sign-off's 1.83 mW, and the rest is the
other pins. ``make macro-power`` fails when the rule no longer gives sign-off's figure of each
macro within 20 uW.

The specification's estimate of 6 mW is right. Its 1.0 bank reads, 0.125 bank writes and 0.25
reference reads a cycle are the counts above (0.99, 0.125 and 0.25), and the traced 5.79 mW
also holds 0.21 mW of the output queue, which the estimate leaves out. The workload, the window
and the toggled pins are right too, so nothing of ours sets sign-off's figure. The RTL is
frozen, and the kit's Liberty and sign-off's power analysis are not ours to change. Release-1's
``power_mw`` of 78.96 mW is therefore 4.02 mW (5.1%) low, and 82.98 mW is our best figure for
the workload.

With the traced power
~~~~~~~~~~~~~~~~~~~~~

``make macro-ir`` solves the grid of the sign-off layout again in our own OpenROAD run, with
every instance at its power in that run except the macros. A macro takes sign-off's figure with
the product rule's ``A_CLK`` share replaced by the traced accesses. Our run feeds each rail at
its five block pins as drawn (30 x 10 um), while sign-off feeds a square around each point of
``[power] sources``. Our solution at sign-off's own power therefore comes first. On release-9's
base layout it comes within 0.02 mV of sign-off's drop on VSS and gives 0.17 mV more on VDD, and
the check fails when it lies more than 0.05 mV under sign-off's drop or 10% over it.

.. include:: power/macro_ir.rst

From release 1.2 the baseline takes the power that sign-off charges each macro, its own figure
and the added one, so it still reproduces sign-off's drop, and the traced solution lies under
sign-off's. The two tables above are those of release-9, the base layout of release 4.1. Its
macro accesses in the window are still release-1's, 4,961 reads and 606 writes, which at 7.40 ns
are 6.66 mW instead of the 5.79 mW of 8.51 ns. ``[power] macro_mw`` was therefore traced again
for release 3.0: 1.3 mW for each 512x32 and 0.7 mW for each 256x32 instance, set by bank 4
(2.70 mW traced) and the reference store (0.88 mW). On release-9 our electromigration rule puts
the traced solution's worst item, the Metal1 rail segment of VSS under the second VSS feed that
also leads at sign-off's power, at 87.0% of our limit, the Via1 to Via3 stacks at 83.4% and the
Via4 arrays at 48.0%. These pass the limit that ``make macro-ir`` holds, but they lie over the
release's goal of 80%, as sign-off's own currents do (section Electromigration).

On release-1 our electromigration rule passed on the traced solution. Its worst item was the
Via4 array under the west VDD strap, at 84.8% of our limit against 75.2% at sign-off's
power (75.0% in sign-off's own solution). The Metal1 rail of VSS followed at 74.5% (73.9%) and
the stacks from Metal1 to Metal4 at 62.6% (62.0%). The array lies over the reference store,
whose traced power is 0.56 mW above sign-off's, and under the west VDD pin, which is also the
nearest pin to bank 4 in the south-west corner.

Macro power in sign-off
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off can add a fixed power to every instance of a macro, on top of the figure that its own
analysis gives that instance (``[power] macro_mw`` in ``signoff/bsync.toml``). The setting is made
per master, so one figure must cover the instance that falls shortest. For each master we took the
largest difference between the traced power and sign-off's own figure over its instances, in run
release-2 (``make macro-power``), and rounded it up to a tenth of a milliwatt:

- RM_IHPSG13_1P_512x32_c2_bm_bist: bank 4 (``u_buffer.g_bank[4]``) sets it. It is traced at
  2.3499 mW and priced at 1.2660 mW, 1.0839 mW short, so each of the eight banks gets 1.1 mW.
- RM_IHPSG13_1P_256x32_c2_bm_bist: the reference store (``u_correlator.u_reference``) sets it.
  It is traced at 0.7639 mW and priced at 0.2087 mW, 0.5552 mW short, so each of the three macros
  gets 0.6 mW.

With these figures every instance carries at least its traced power. Bank 4 keeps the least
margin, 0.0161 mW, and the reference store 0.0448 mW. The other instances are overstated, most of
all banks 6 and 7, which the workload leaves idle and which now carry 1.1 mW each. All figures are
in mW, from release-2:

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - traced
     - sign-off's own
     - own plus the added figure
     - overstatement
   * - ``u_buffer.g_bank[0]``
     - 512x32
     - 0.4146
     - 0.0461
     - 1.1461
     - 0.7315
   * - ``u_buffer.g_bank[1]``
     - 512x32
     - 0.5556
     - 0.0800
     - 1.1800
     - 0.6244
   * - ``u_buffer.g_bank[2]``
     - 512x32
     - 0.5556
     - 0.0800
     - 1.1800
     - 0.6244
   * - ``u_buffer.g_bank[3]``
     - 512x32
     - 0.5556
     - 0.0800
     - 1.1800
     - 0.6244
   * - ``u_buffer.g_bank[4]``
     - 512x32
     - 2.3499
     - 1.2660
     - 2.3660
     - 0.0161
   * - ``u_buffer.g_bank[5]``
     - 512x32
     - 0.3877
     - 0.0477
     - 1.1477
     - 0.7600
   * - ``u_buffer.g_bank[6]``
     - 512x32
     - 0.0002
     - 0.0002
     - 1.1002
     - 1.1000
   * - ``u_buffer.g_bank[7]``
     - 512x32
     - 0.0002
     - 0.0002
     - 1.1002
     - 1.1000
   * - ``u_correlator.u_reference``
     - 256x32
     - 0.7639
     - 0.2087
     - 0.8087
     - 0.0448
   * - ``u_output.g_queue[0]``
     - 256x32
     - 0.2114
     - 0.0211
     - 0.6211
     - 0.4097
   * - ``u_output.g_queue[1]``
     - 256x32
     - 0.0001
     - 0.0047
     - 0.6047
     - 0.6046
   * - total
     -
     - 5.7947
     - 1.8348
     - 12.4348
     - 6.6401

Sign-off then prices the 11 macros at 12.43 mW, which overstates the traced 5.79 mW by 6.64 mW.
The added power belongs to the macro instances, so the excess is drawn where the macros stand,
most of it at the idle banks and at banks 0 to 3. The figures rest on the activity and the layout
of release-2, and ``make macro-power`` gives both columns again for another run.

With this setting sign-off gave the release 1.2 ECO layout 90.48 mW in the workload window
(run release-3), of which 12.43 mW are the macros, a static drop of 3.54 mV on VSS and 3.25 mV on
VDD, and our EM rule put the worst item, a Via4 array, at 90.9% of its limit. Release 2.0 has
the same macro accesses in the window (4,961 reads and 606 writes, 5.79 mW traced), so the
setting stands, and sign-off gives it 70.53 mW, of which 12.43 mW are the macros (run
release-4). At release 3.0's 7.40 ns the same accesses are 6.66 mW, and bank 4 (2.70 mW traced)
would have been charged 2.56 mW, so the setting became 1.3 and 0.7 mW (make macro-power on run
grade-4), and it stands in release 4.1. Sign-off charges the macros 14.61 mW, 7.95 mW over the
traced power, and gives the base layout 81.45 mW and the compact layout 80.49 mW (run
release-9). Bank 4 keeps the least margin, 2.76 mW charged against 2.70 mW traced.
``make macro-power`` fails if any instance is charged less than its traced power.

Power recovery
--------------

Release 2.0 has to bring the workload power from release 1.2's 90.48 mW (run release-3) to at
most 81.4 mW, with the function of release 1.2 unchanged under the locked bench. This section is
the plan, written from release-3's power table (``power/instances.tsv`` of its eco variant) before
any RTL change; the outcome is recorded below it once the routed layout has been judged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's 90.48 mW are 79.88 mW of cells and macros in its own table plus the 10.60 mW that
``[power] macro_mw`` adds to the 11 macros. By cell class:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
   * - registers (scan flops and lockup latches)
     - 7,818
     - 44.00
   * - combinational cells, repair buffers included
     - 58,813
     - 18.62
   * - clock tree buffers
     - 1,401
     - 15.41
   * - macros (sign-off's own figure; 10.60 mW more are added)
     - 11
     - 1.83
   * - clock gates
     - 3
     - 0.02

A register whose output does not move in the window still draws 4.0 to 4.3 uW at its clock pin,
and one that moves often 6 to 9 uW. Counting as quiet every register whose output switching
power in the table is under 0.02 uW, the units are these:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - quiet
     - register mW
     - quiet mW
     - combinational cells
     - combinational mW
   * - ``u_correlator``
     - 2,301
     - 542
     - 15.08
     - 2.61
     - 15,679
     - 6.81
   * - ``u_refinement``
     - 2,053
     - 96
     - 14.25
     - 0.50
     - 16,681
     - 6.18
   * - ``u_search``
     - 1,476
     - 1,408
     - 6.46
     - 6.16
     - 10,031
     - 0.63
   * - ``u_buffer``
     - 858
     - 384
     - 4.53
     - 1.94
     - 2,500
     - 0.38
   * - ``u_output``
     - 287
     - 154
     - 1.29
     - 0.73
     - 959
     - 0.03
   * - ``u_control``
     - 188
     - 188
     - 0.96
     - 0.96
     - 511
     - 0.00
   * - ``u_input``, ``u_registers``, ``u_ring``, ``u_mbist``, ``u_tap``
     - 491
     - 406
     - 1.39
     - 0.97
     - 1,601
     - 0.05
   * - cells outside the units (repair and port buffers)
     - 154
     - 154
     - 0.01
     - 0.01
     - 10,850
     - 4.57

Of the 44.0 mW in registers, about 33 mW is the clock pin's own power (7,818 registers at about
4.2 uW), drawn whether or not the register loads. Only the correlator's lanes, the refinement as
a whole and the MBIST engine sit behind clock gates today, and the refinement's gate is open for
the whole burst. The clock tree's 1,401 buffers (insertion 2.27 ns at the slow corner) switch
every cycle down to every register that is not behind one of these gates.

Planned changes
~~~~~~~~~~~~~~~

Each change gates a bank of registers that loads on an enable through the ``clock_gate`` wrapper,
with the unit's test enable (``scan_en``) so that shift reaches every register. The enable comes
from registers, computed a cycle early where it would otherwise be a long path, so that the
gate's latch sees it early in the cycle at the slow corner. A gated register loads in exactly the
cycles in which it loaded before. The savings below are estimates from the table above and the
enables' duty in the sustained run; each is judged first on the RTL (duty of its enable in the
window) and then by sign-off's power on the routed layout.

``make gate-duty`` measures that duty for every ``clock_gate`` instance over the window of
sign-off's power check. ``doc/power/gate_duty.txt`` keeps its figures, and its first line names
the commit whose RTL was run.

.. list-table::
   :header-rows: 1

   * - change
     - expected saving
     - risk
   * - ``u_search``: gate the banks that load only while a pass runs (1,408 of 1,476 registers
       quiet in the window)
     - 4 to 5.5 mW with the tree below the gates
     - enable timing into the magnitude and middle banks; a pass's first cycle must still load
   * - ``u_refinement``: gate the pipeline's banks (interpolator window, timing detector, trellis
       metrics, candidates and survivors) on the sample advance, about one cycle in four at two
       samples a symbol and 8.0 cycles a symbol
     - 3 to 5 mW
     - the add-compare-select loop and the search-to-refinement latency must not move by a
       cycle; the drain's flush loads every survivor bit
   * - ``u_correlator``: gate the quiet banks (shadow, reference FIFO, preload words) and any lane
       bank that loads on a narrower enable than the lane clock
     - 1.5 to 3 mW
     - second-level gates below the lane gate add insertion on a large branch
   * - ``u_buffer``, ``u_output``, ``u_control``, ``u_registers``: gate the quiet banks (input
       words, read data, queue entries)
     - 1.5 to 2.5 mW
     - the bank read data feeds the refinement read path, the slowest path of release 1.2
   * - clock tree: fewer registers on free branches
     - 2 to 4 mW, included in the rows above only in part
     - the tree builder balances gated against free branches coarsely, so skew (limit 0.6 ns)
       and hold on the gated branches must be read on the routed layout

Together these should reach 81.4 mW with some margin. Two further leads are held back: the
trellis' register exchange (512 survivor registers, 3.19 mW) could become a traceback memory and
its 16-bit path metrics normalized and narrower, with the same decisions; and the 4.57 mW of
repair and port buffers outside the units follow from the layout rather than the RTL. Each is a
larger change of the add-compare-select loop or of the flow, and is taken up only if the gating
falls short.

What the plan risks beyond power: scan (every gate is opened by ``scan_en`` in shift, the
chains stay within 5% by placement, and a chain that passes between a gated and a free branch of
the same root needs no lockup latch only if the skew between them is small), the equivalence of
the new RTL with release 1.2 (the locked bench is the check; the netlist is proved against the
new RTL), and the peak current when every lane switches, which the gates do not lower: the grid
was sized for the ungated block, and the static IR drop and our EM rule read the workload's mean
current.

Outcome
~~~~~~~

Sign-off gives the release 2.0 layout 70.53 mW in the same window (709,457 to 742,655 ns of
the sustained run), against 90.48 mW for release 1.2 (run release-3): 22.1% less, with the same
10.60 mW added to the macros. The figures below are those of run cand-1, whose layout the
release run rebuilt byte for byte (runs/release_2_0.rst). The cells are those of synthesis.

.. list-table::
   :header-rows: 1

   * - unit
     - mW, 1.2
     - mW, 2.0
     - cells, 1.2
     - cells, 2.0
   * - ``u_correlator``
     - 22.10
     - 19.84
     - 19,160
     - 17,808
   * - ``u_refinement``
     - 20.42
     - 18.00
     - 20,180
     - 18,573
   * - clock tree
     - 15.41
     - 10.66
     - 1,401 buffers
     - 1,497 buffers
   * - ``u_search``
     - 7.09
     - 1.72
     - 12,207
     - 9,581
   * - ``u_buffer`` (8 macros at sign-off's own figure)
     - 6.51
     - 3.82
     - 3,197
     - 2,734
   * - cells outside the units (repair and port buffers)
     - 4.58
     - 3.37
     - 272
     - 220
   * - ``u_output``
     - 1.34
     - 0.88
     - 1,188
     - 1,028
   * - ``u_control``
     - 0.96
     - 0.96
     - 729
     - 727
   * - ``u_input``, ``u_registers``, ``u_ring``, ``u_mbist``, ``u_tap``
     - 1.43
     - 0.64
     - 2,206
     - 1,949
   * - macros, added by ``[power] macro_mw``
     - 10.60
     - 10.60
     -
     -
   * - total
     - 90.48
     - 70.53
     - 59,150
     - 52,631

By class, the registers fell from 44.00 to 30.50 mW (7,818 and 7,824 cells), the combinational
cells from 18.62 to 16.67 mW, and the clock tree from 15.41 to 10.66 mW. The 71 clock gates
draw 0.26 mW. The clock tree has 1,497 buffers against 1,401; at the slow corner its insertion
reaches 2.463 ns (2.266 ns in release 1.2) with 0.373 ns of skew, and 1.040 ns with 0.176 ns
at the fast corner (``make check-clocks``).

The plan's rows came out as follows:

- The search fell by 5.37 mW, more than planned, because each pass's banks load in 0.77% of
  the window's cycles (doc/power/gate_duty.txt).
- The refinement fell by 2.42 mW, under the planned 3 to 5 mW. Its sample advance is high in
  99.8% of the window, because the refinement drains its backlog at one sample a cycle, so
  only the banks that load once a symbol (49% to 50%) could be gated (review row P1).
- The correlator fell by 2.26 mW: the shadow registers (0.2%), the prefetch entries (6.3% each)
  and the word registers. Its lanes, products and accumulators load in every cycle.
- The buffer, output, input and register file fell by 3.94 mW together, the bank read captures
  and address and data registers above all.
- The clock tree fell by 4.75 mW, since most of its buffers now sit below gates that are
  mostly closed.

The trellis' register exchange and 16-bit metrics were left as they are. A traceback with the
same decisions needs the same 512 decision bits and a trace of 31 steps from each step's best
state, for at most about 1 to 1.5 mW, and the metrics' spread reaches 18,038 in
``test=short_stale``, so all 16 bits are needed.

Margin
------

The requirement sets both the IR budget and the electromigration limit at 1.25 times workload
power, and the two checks apply that factor in different places:

- Sign-off's IR check solves the grid at workload power, a factor of 1.0, and holds the drop to
  the budget divided by 1.25, as the specification derives it (IR drop). Drop is linear in
  current, so the two tests are the same.
- Our electromigration check (``scripts/check_em.py``) multiplies every segment and via current
  of that solution by 1.25 before it holds the current to half of the LEF's DC limit.

IR drop
-------

The figures of this section and the next are those of the base layout in run release-9, at
sign-off's 81.45 mW with the macro power that it adds. Compact's are in section Compact layout.

.. include:: power/ir.rst

The map shows the worst instance in each 10 um square, for VDD above and VSS below, with the
macros outlined and the feed pins in black.

.. image:: power/ir_map.png
   :width: 100%
   :alt: static drop of VDD and rise of VSS over the die, run release-9

The drop grows from the feed pins southward. The cells under the pins see the least, and the
worst cells lie in the south, in the east mouth of the bank channel, where the refinement's
interpolator stands: on VDD near (1,880, 288) um and on VSS near (1,934, 337) um. The drop below
1.2 V is taken from the solver's own supply voltage in its log, and every VDD terminal of the
voltage file lies just below it.

Peak window
~~~~~~~~~~~

Sign-off's IR check and ``make macro-ir`` take the mean power of the workload window. The
correlator's lanes switch together while a search runs, and a short window can draw more than
that mean (review row P20). ``make peak-ir`` solves the grid again at the power of the busiest
short windows of the same run:

- The workload bench runs on the final netlist of a sign-off run (``PEAK_IR_RUN``) in the
  simulator, in four states with the kit's cell models and without specify blocks, at the period
  of ``design.json``. A second run dumps the block's nets over sign-off's window
  (``tb/peak_ir_dump.sv``) and must print the same window.
- The switched capacitance of a cycle adds, for every net that toggles, its wire capacitance in
  the typical SPEF and the input pin capacitance of its loads in the typical Liberty. For each
  length of 1, 8, 64 and 256 cycles the window with the most switched capacitance is taken.
- Each of these windows and the whole window are priced in our own OpenROAD run on the layout
  and typical parasitics of the run, every pin at its net's toggles and duty in the window. The
  whole window must come within 2% of sign-off's instance table.
- Each macro is charged its own figure with the power that ``[power] macro_mw`` adds, or its
  traced power in the window where that is higher.
- ``scripts/macro_ir.tcl`` solves VDD and VSS, fed at the ten north pins, at each window's power
  and at 1.25 times it. Every window must stay within 17.28 mV at 1.00 and 21.6 mV at 1.25 times.

We hold every length to the limit, the single cycle included, because the block has little
decoupling of its own. Its capacitance between the rails (about 0.87 nF, integration notes,
Decoupling) would sag by 0.58 V if it alone gave one cycle's 0.50 nC at 81.45 mW and 7.40 ns, so
the grid inside the block carries the current of each cycle, and the chip's grid and decap do
the averaging over many cycles. Eight cycles are one symbol, which holds the whole pattern of
sample writes and reference reads. The longer windows show how fast the peak falls to the mean.

The figures are those of the base layout, from ``make peak-ir`` on run release-9 (peak-ir-4).
Our run of the whole window gives 69.33 mW of cells against the 68.95 mW of sign-off's instance
table (0.6% more).

.. include:: power/peak_ir.rst

- The lanes' cells are placed from x 170.2 to 1,196.6 um and y 572.7 to 1,347.6 um (2nd to
  98th percentile of 14,922 cells). Being busy all through the window, they are already in the
  mean, and their power rises only from 19.19 mW to 20.40 mW in the peak cycle.
- The peak windows are set by the rest of the block. In the peak cycle the cells draw 87.58 mW
  against 69.33 mW in the mean, and the macros 23.11 mW against 14.61 mW, since several banks
  are accessed in that cycle.
- The peak cycle draws 1.223 times the mean, one symbol 1.076 times, 64 cycles 1.037 times and
  256 cycles 1.025 times, so the 1.25 factor covers every window.
- The worst drop is 5.97 mV on VSS at 1.25 times the peak cycle's 100.08 mW, 27.6% of the
  budget. The worst cells lie in the south, at the west end of the bank channel near
  (296, 215) um, far from the north pins and outside the lane band. Most of the extra power of
  the peak windows is drawn outside the band too (36.51 mW in the band in the peak cycle against
  28.88 mW in the mean), so the drop grows faster than the power: the peak cycle gives 4.78 mV
  on VSS at 1.00 times its power against the mean's 3.17 mV.
- The compact layout gives the same picture: 1.224 times the mean in the peak cycle and 5.58 mV
  on VSS at 1.25 times its 99.00 mW (peak-ir-5).

Not covered: the drop within a cycle, which the clock edges and the chip's decap set, glitches
(the bench runs without delays), and the chip's own grid. The windows are chosen by switched
capacitance, which leaves out the cells' internal power, so another window of the same length
can draw a little more. The report is ``build/peak-ir/report.txt``, ``make peak-ir-doc`` copies
its table here, and ``make peak-ir-negative`` shows the check fail on a limit under the measured
drop, a power table with an instance that the layout lacks and a window that runs past the dump.

Electromigration
----------------

.. include:: power/em.rst

Every segment and via passes our limit, but the worst item lies over the release's goal of 80%,
so ``check-em`` fails on both layouts of release 4.1 and ``tb/pending`` lists it with its
figures. In base the most loaded items lie under the second VSS feed (x = 697.06 um): a Metal1
rail segment of VSS at (666.1, 1,364.6) um at 92.9% of our limit, and the Via1 to Via3 stack
beside it at (693.8, 1,364.6) um at 89.0% (89.1% in its Via2 cuts). The Via4 arrays over the
reference store, release 1.2's worst item at 90.9%, are at 52.1%. The wires on Metal2 and above
stay below a fifth of their limit.

The cells within 40 um of the worst piece draw under 0.1 mA in all, so the piece carries feed
current that spreads sideways along the Metal1 rail beside the Metal5 straps, not its own load.
Base's grid is that of release 3.0, whose worst item was a Metal1 rail under the fifth VSS feed at
77.8% (runs/em_feed_trace.rst). The new placement of release 4.1 shifted the load under the feeds
and raised the worst item by 15 points (runs/release_4_1.rst, Electromigration goal missed). No
grid change was tried in this release, because each trial needs a new layout and a whole sign-off
run. The next grid change should give the rails under each feed a path of lower resistance than
Metal1, for example more Via1 to Via4 stacks along the feed strap.

Compact layout
--------------

The compact layout of release 4.1 draws the same workload from 80% of the die. Its reports are
those of run release-8, and its peak windows those of release-9 (peak-ir-5), which built the same
layout.

.. include:: power/compact/workload.rst

.. include:: power/compact/ir.rst

.. include:: power/compact/peak_ir.rst

.. include:: power/compact/em.rst

The grid differs from base's in its pitch, its 26 um feed straps and six 11 um Metal5 straps a
rail by the north edge (specification, Compact outline). With base's three, the feed current
spread through the top Metal1 rails and took their Via1 to Via3 stacks over the limit. With six,
every item passes, but the worst lie over the release's goal of 80%: the Via1 to Via3 stack of
VDD at (1,786.0, 1,224.7) um under the fifth VDD feed at 90.0% of our limit, and a Metal1 rail
segment of VSS at (1,446.4, 1,243.6) um at 85.7%.

Reports
-------

``make reports`` reads the sign-off run in ``build/checks/signoff`` and reruns nothing. It
writes three reports into ``build/reports/``:

.. list-table::
   :header-rows: 1

   * - report
     - script
     - contents
   * - ``ir.txt``
     - ``scripts/ir_report.py``
     - nominal of each rail, mean and worst drop, the ten worst instances that draw power, the
       drop against the budget, sign-off's own items for reference, and the map
   * - ``em.txt``
     - ``scripts/em_report.py``
     - every layer's limit, count and worst item, and its five worst items, judged by the code
       of ``scripts/check_em.py``
   * - ``workload.txt``
     - ``scripts/workload_note.py``
     - bench run, window, sign-off's power figures, power by group, by macro and by rail, and
       where the 1.25 factor is applied

A report stops with an error when a file or a section that it needs is missing or cannot be
read. ``make reports-negative`` shows that on a voltage file without its voltage column, a run
without its VSS voltage file and a run without its power table. The verdicts stay with
sign-off and with ``make check-em``.

After a new sign-off run, ``make reports-doc SIGNOFF_RUN=NAME`` writes the reports again and
copies the tables and the map into ``doc/power/``. The run named in the text above must then be
brought up to date by hand.

The macro power has reports of its own in ``build/macro-power/``, from the same run folder:

.. list-table::
   :header-rows: 1

   * - report
     - target
     - contents
   * - ``report.txt``
     - ``make macro-power``
     - counts of each state, energies, traced and sign-off power of each macro, and the product
       rule's figure
   * - ``ir.txt``
     - ``make macro-ir``
     - worst drop of each rail in sign-off's run and in our two solutions, against the limit
   * - ``em.txt``, ``em-signoff.txt``
     - ``make macro-ir``
     - our electromigration rule on the traced solution and on the one at sign-off's power

``make macro-power-doc`` copies the two tables into ``doc/power/``. ``make macro-power-negative``
and ``make macro-ir-negative`` show each check fail on faulty inputs.
