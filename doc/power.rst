Power, IR drop and electromigration
===================================

``bsync`` takes its supply through ten TopMetal1 pins on the north edge, five for VDD and five
for VSS, under the chip's TopMetal2 rails. The grid behind them and its budgets are derived in
the specification (Power grid). These notes give what chip integration receives with the block:
the workload that set the power, the static drop of each rail and the current density in the
grid. Every figure here comes from release-1, the whole sign-off run that judged the release
layout (see its run record), and the tables and the map were written by ``make reports`` from
that run's files.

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
- The macros draw 1.83 mW in release-1, 1.27 mW of it in bank 4, against the 6 mW that the
  specification's estimate assumed for the window. We have not traced the difference.

Each rail carries the whole current. A feed current is the sum of the IR solver's segment
currents that leave that pin, and the five add up to the rail current.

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
about 70 um south of its pin, at 75.0% of our limit. A Metal1 rail segment of VSS (73.9%) and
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
