Macro power traced
==================

Release-1 puts the 11 SRAM macros at 1.83 mW in the workload window, 1.27 mW of it in bank 4,
while the specification estimates about 6 mW from each macro's Liberty. We traced the
difference on release-1's own files (power table, activity and layout, copied from its run
folder) and changed nothing in the design.

Runs
----

- macro-power-1: ``make macro-power SIGNOFF_RUN=release-1``. The sustained test ran twice on
  the RTL in the simulator, first to print the window, then with ``tb/macro_access_count.sv``
  bound into the bench to count the edges of ``A_CLK`` in it. Both runs passed, and the window
  (709457.425 to 742654.935 ns, 3,901 cycles) is release-1's.
- macro-ir-1: ``make macro-ir SIGNOFF_RUN=release-1``. Our own OpenROAD run solved each rail of
  the release layout twice, at release-1's instance power and with the macros at their traced
  power. It took about a minute a solution at two threads.

From ``build/macro-power/report.txt``:

::

    macro                         reads writes  other  read pJ write pJ    traced  sign-off   product corrected
    u_buffer.g_bank[4]             1950    184      0    36.01    42.32    2.3499    1.2660    1.2492    2.3665
    u_buffer.g_bank[1]              512      0      0    36.01    42.32    0.5556    0.0800    0.0772    0.5582
    total                          4961    606      0                      5.7947    1.8333    1.7725    5.8537
    power_mw with the traced macros 82.98 (+4.02)

Cause
-----

The counts agree with release-1's activity: the duty of each macro's ``A_MEN`` times 3,901
cycles is our count of accesses. ``A_CLK`` toggles in every cycle, and the Liberty gives the
energy of each access under a ``when`` condition on ``A_MEN``, ``A_WEN`` and ``A_REN``, 36.01 pJ
for a read of a 512x32 macro. Sign-off's power analysis weighs each condition at the product of
its pins' duties, as though the three were independent. They are not, because every read or
write raises ``A_MEN`` in the same cycle, so each macro is priced at about its duty times its
power. The product column, computed that way from release-1's duties, is 1.77 mW of sign-off's
1.83 mW, and the rest is the macros' other pins.

The specification's estimate (1.0 bank reads, 0.125 bank writes and 0.25 reference reads a
cycle) matches the counts. The workload, the window and the toggled pins are right. None of
sign-off's figure can be corrected on our side, so the power notes now mark release-1's IR and
electromigration figures as estimates and give them with the traced power.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (sign-off)
     - our solution at release-1's power
     - with the traced macros
     - limit
   * - macro power
     - 1.83 mW
     - 1.83 mW
     - 5.79 mW
     -
   * - workload power
     - 78.96 mW
     - 78.96 mW
     - 82.98 mW
     -
   * - drop of VDD
     - 2.78 mV
     - 2.95 mV
     - 3.03 mV
     - 17.28 mV
   * - rise of VSS
     - 3.08 mV
     - 3.07 mV
     - 3.15 mV
     - 17.28 mV
   * - worst EM item (Via4, west VDD strap)
     - 75.0%
     - 75.2%
     - 84.8%
     - 100% of half the LEF's limit at 1.25 times

Our solution feeds each rail at its drawn pins and sign-off around the points of
``[power] sources``, which explains the 0.17 mV on VDD. The EM column of release-1 is our rule
on sign-off's own currents.

Open
----

- Sign-off's ``power_mw`` and its IR drop stay at release-1's figures, which leave out 4.02 mW.
  The macro power setting of the configuration would add one figure to every instance of a
  macro, but the traced power ranges from nothing (banks 6 and 7) to 2.35 mW (bank 4), so it
  was not used.
- The macros' address, data and byte-mask pins are left at sign-off's figure, which prices
  their ``when`` conditions by the same product rule. They account for well under 0.1 mW.
- The count ran on the RTL, not on the final netlist. Sign-off's rtl check holds the final
  netlist to the RTL, and the counts equal release-1's duties on the final netlist.
- Glitches are counted in neither figure.
