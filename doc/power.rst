Power, IR drop and electromigration
===================================

``bsync`` takes its supply through ten TopMetal1 pins on the north edge, five for VDD and five
for VSS, under the chip's TopMetal2 rails. The grid behind them and its budgets are derived in
the specification (Power grid). These notes give what chip integration receives with the block:
the workload that set the power, the static drop of each rail and the current density in the
grid. Every figure below comes from release-1, the whole sign-off run that judged the release
1.0 layout (see its run record), and the tables and the map were written by ``make reports`` from
that run's files. Sign-off prices the SRAM macros at less than a third of their power in the
workload, so the IR and electromigration figures of that run are estimates. Section Macro power
gives the traced figure and what the grid gives with it.

Release 1.1 (run release-2) changes these figures little. Sign-off gives 79.87 mW in the same
window (the macros again 1.83 mW), a drop of 3.14 mV on VSS and 2.90 mV on VDD, and our EM rule
puts the worst item at 75.3% of the limit (Via4). With the traced macro power our own grid
solution drops 3.21 mV on VSS and 3.16 mV on VDD, with Via4 at 85.1%. The tables and the map
below stay those of release-1.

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
- The macros draw 1.83 mW in release-1, 1.27 mW of it in bank 4. That is sign-off's figure, and
  it is too low (section Macro power).

Each rail carries the whole current. A feed current is the sum of the IR solver's segment
currents that leave that pin, and the five add up to the rail current.

Macro power
-----------

We counted the accesses of every macro in the window with a monitor that is bound into the
bench (``tb/macro_access_count.sv``), in a run of the sustained test on the RTL in the
simulator. The run prints the same window as release-1. Each rising edge of ``A_CLK`` is counted
by the state of ``A_MEN``, ``A_WEN`` and ``A_REN``, and ``scripts/macro_power.py`` prices it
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

``make macro-ir`` solves the grid of the release layout again in our own OpenROAD run, with
every instance at its power in release-1 except the macros. A macro takes sign-off's figure with
the product rule's ``A_CLK`` share replaced by the traced accesses. Our run feeds each rail at
its five block pins as drawn (30 x 10 um), while sign-off feeds a square around each point of
``[power] sources``. Our solution at sign-off's own power therefore comes first: it gives
sign-off's drop on VSS and 0.17 mV more on VDD, and the check fails when it lies more than
0.05 mV under sign-off's drop or 10% over it.

.. include:: power/macro_ir.rst

Our electromigration rule passes on the traced solution. Its worst item is the same Via4 array
under the west VDD strap as in release-1, at 84.8% of our limit against 75.2% at sign-off's
power (75.0% in sign-off's own solution). The Metal1 rail of VSS follows at 74.5% (73.9%) and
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

**To be filled in from the sign-off run with this setting (run NAME):** power in the workload
window ... mW, static drop ... mV on VSS and ... mV on VDD, worst item of our EM rule ... at
...% of the limit.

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

The figures of this section and the next are release-1's, at sign-off's 78.96 mW. They are
estimates, because that power leaves out 4.02 mW of the macros. Section Macro power gives the
drop with it, 3.15 mV on VSS and 3.03 mV on VDD.

.. include:: power/ir.rst

The map shows the worst instance in each 10 um square, for VDD above and VSS below, with the
macros outlined and the feed pins in black.

.. image:: power/ir_map.png
   :width: 100%
   :alt: static drop of VDD and rise of VSS over the die, run release-1

The drop grows from the feed pins southward. The cells under the pins see the least, and the
worst cells lie east of bank 7 near the south edge, where the refinement's interpolator and its
clock buffers draw current far from every pin. The drop below 1.2 V is taken from the solver's
own supply voltage in its log, and every VDD terminal of the voltage file lies just below it.

Electromigration
----------------

.. include:: power/em.rst

Every segment and via passes. The most loaded item is a Via4 array under the west VDD strap,
about 70 um south of its pin, at 75.0% of our limit (84.8% with the traced macro power). A Metal1 rail segment of VSS (73.9%) and
the via stacks from the Metal1 rails to Metal4 (62.0%) follow, about 135 um south of the fourth
pin pair. The wires on Metal2 and above stay below a fifth of their limit.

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
