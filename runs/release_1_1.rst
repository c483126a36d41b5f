Release 1.1
===========

Release 1.1 is commit ddba708. Its RTL and outline are those of release 1.0. The layout
adds 77 spare clusters (`spare cells <spare_cells.rst>`_), keeps the fill without decap, and the
constraints read each mode's environment from a file of their own. The bench adds the first
read's wait (`first read wait <first_read_wait.rst>`_), and ``make signoff`` also solves the
grid with the traced macro power (`macro power <macro_power.rst>`_).

Runs
----

Sign-off writes the record (``--record``) and applies the release bars (``--release``) in
separate runs. Each run below was ``make signoff`` in a clean clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - flags
     - verdict
   * - signoff-8
     - aa243fb, with decap in the free sites
     - ``--record``
     - SIGNOFF PASS, 31 checks; our EM check failed (below), so the record was not kept and
       the release run on it was stopped
   * - signoff-9
     - 556e36e, decap left out
     - ``--record``, which wrote ``runs/signoff.csv`` (committed in bda233a)
     - SIGNOFF PASS, 31 checks; every own check passed but ``make reports``, which stopped on a script fault and passed when run again with the fix of ddba708 (below)
   * - release-2
     - ddba708
     - ``--release``, which compares the figures with that record
     - SIGNOFF PASS, 32 checks, the record's 19 figures within 2%; every own check passed
   * - drc-extra-2
     - 43a178c, a candidate with the first spare cluster and decap
     - ``make drc-extra``
     - drc passed, 3 of 3 items, in 2,586 s; no marker of the main or the extra rules
   * - drc-extra-3
     - the layout of signoff-9
     - ``make drc-extra``
     - not finished: started on the layout of signoff-9 at 22:57 UTC, on four cores beside the release run; two groups of extra rules had run 80 minutes and not finished when this record was written, so it gave no verdict

Both clones rebuilt the layout from the RTL. Their final DEFs, final netlists and synthesized
netlists are byte for byte the same, and the synthesized netlist is also release-1's. The
release run that bda233a started was stopped during its sign-off run (see below).

Release-2's verdict lines:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  bench        17 of 17 items passed, 85 s
    PASS  crossings    13 of 13 items passed, 192 s
    PASS  antenna      1 of 1 items passed, 208 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  placement    3 of 3 items passed, 247 s
    PASS  coverage     8 of 8 items passed, 251 s
    PASS  macros       11 of 11 items passed, 432 s
    PASS  parasitics   3 of 3 items passed, 559 s
    PASS  electrical   37 of 37 items passed, 562 s
    PASS  slack        81 of 81 items passed, 569 s
    PASS  corners      18 of 18 items passed, 572 s
    PASS  routing      6 of 6 items passed, 786 s
    PASS  power        5 of 5 items passed, 1018 s
    PASS  constrained  33 of 33 items passed, 1033 s
    PASS  clocks       35 of 35 items passed, 1033 s
    PASS  exceptions   3 of 3 items passed, 1033 s
    PASS  sdc          44 of 44 items passed, 1034 s
    PASS  rtl          7 of 7 items passed, 1078 s
    PASS  gatesim      24 of 24 items passed, 1093 s
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  lvs          11 of 11 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 1510 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 44 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync: 32 passed; not applicable: frozen, levels

Our own checks on the same layout, in release-2:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks (``make check-clocks``)
     - pass: ``core_clk`` skew 0.391 ns and insertion 1.875 to 2.266 ns slow, 0.172 ns and
       0.810 to 0.982 ns fast; the 154 spare registers are not sinks
   * - electromigration (``make check-em``)
     - pass: 739,693 segments and vias, worst Via4 at 75.3%, Via1 68.9%, Metal1 52.1%
   * - grid with the traced macro power (``make macro-ir``)
     - pass: 83.90 mW, 3.21 mV on VSS and 3.16 mV on VDD, worst EM item Via4 at 85.1%
   * - scan enable timing (``make check-scan-enable``)
     - pass: worst slack 25.181 ns
   * - scan shift (``make scan-sim``)
     - pass: 8 chains of 951 to 952 flops, 2,856 shift cycles on the final netlist
   * - four-state reset (``make reset-sim``)
     - pass on the final netlist and the RTL, 377 core cycles, every spare register known
   * - floorplan and scan (``make check-floorplan``)
     - 24 of 24
   * - spare reach (``make spare-reach``)
     - pass: every register within 198.5 um of a cluster, the trial at that distance 6.770 ns of
       slack, 7,654 of 7,658 register D pins with more than 0.777 ns of slack
   * - views (``make views``)
     - built: GDS, netlists, CDL, LEF, four Liberty models, two SPEF, four SDC
   * - model comparison (``make views-compare``)
     - pass: functional 84 ports and 320 figures, shift 95 ports and 380 figures
   * - power reports (``make reports``)
     - written: VDD drop 2.90 mV, VSS rise 3.14 mV, no EM item over its limit, 79.87 mW

Decap
-----

Run decap-drc-1 had shown that decap in the free sites breaks no DRC rule, so the flow placed
``sg13g2_decap_8`` and ``sg13g2_decap_4`` in release 1.1's first candidate. Sign-off passed on it
(signoff-8), but our EM check failed at three via stacks beside the VSS feed at x = 1,589 um:

::

    EM FAIL: 3 of 1105459 segments and vias over the limit
    Via1       via   0.4 mA/um2       17745       1   101.5%
    VSS  Via1      via1_2_4000_440_1_10_410_410 at (1579.610, 1394.820)  10 cuts  0.0733 mA, 0.00733 mA a cut of 0.00722 mA   101.5%

The same stack carried 12 uA in release-1 and 59 uA in signoff-8, although the cells around it
draw less than 0.1 mW. The decap cells' supply pins join the Metal1 rails along their whole
length, and the rails then share the current of the upper grid near the feeds. Run decap-em-1
(``make decap-em`` on the layout of signoff-9) filled that layout twice and solved each grid in
our own session at sign-off's instance power, fed at the drawn pins:

.. list-table::
   :header-rows: 1

   * - fill
     - Metal1
     - Via1 to Via3
     - Via4
   * - with decap
     - 85.2%
     - 102.0%
     - 74.2%
   * - without decap
     - 52.1%
     - 69.5%
     - 75.6%

So release 1.1 has no decap, and ``flow/config.mk`` says why. Decap waits for a grid with more
cuts between Metal1 and Metal4 at the feeds.

Before and after
----------------

Sign-off's figures, and our own checks' where named. Release-2 and signoff-9 judged the same
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-2
   * - placed cells
     - 66,692
     - 68,206, of which 1,309 spare cells
   * - cell area, utilization
     - 1,032,214 um2, 58.5%
     - 1,054,192 um2, 59.2%
   * - wire length, vias
     - 3.006 m, 509,568
     - 3.078 m, 516,498
   * - worst setup slack
     - +0.452 ns
     - +0.302 ns, ``u_buffer.refine_wait_bank_q[7]`` to ``u_buffer.queue_q[0][3]``, slow
   * - worst hold slack
     - +0.125 ns
     - +0.089 ns, ``ring_in_valid`` to ``u_ring.line_busy_q``, capture, fast
   * - ``core_clk`` skew and insertion (own check), slow
     - 0.351 ns, 1.923 to 2.274 ns
     - 0.391 ns, 1.875 to 2.266 ns
   * - ``core_clk`` skew and insertion (own check), fast
     - 0.156 ns, 0.835 to 0.991 ns
     - 0.172 ns, 0.810 to 0.982 ns
   * - static drop at workload power
     - 3.08 mV VSS, 2.78 mV VDD
     - 3.14 mV VSS, 2.90 mV VDD
   * - the same with the traced macro power (own grid solution)
     - 3.15 mV VSS, 3.03 mV VDD
     - 3.21 mV VSS, 3.16 mV VDD
   * - EM, worst item of our rule
     - Via4 75.0%, Metal1 73.9%, Via1 to Via3 62.0%
     - Via4 75.3%, Via1 68.9%, Metal1 52.1%
   * - the same with the traced macro power
     - Via4 84.8%
     - Via4 85.1%, Via1 71.9%, Metal1 52.9%
   * - power in the workload window
     - 78.96 mW, leakage 14.7 uW
     - 79.87 mW, leakage 14.9 uW
   * - scan enable worst slack (own check)
     - 25.269 ns
     - 25.181 ns
   * - RTL equivalence, points on random cycles
     - 532 of 24,759
     - 513 of 24,759

The setup path lies in the SRAM channel, where 16 spare clusters now stand, and no spare is on
it. The first spare layout (spares-1) had +1.321 ns, so we take the loss as a change of
placement rather than a cost of the spares. Both margins were not traced further.

Not run or open
---------------

- Sign-off's power prices the SRAM macros at 1.83 mW against the traced 5.79 mW, so its power,
  IR and EM figures are estimates (power notes, Macro power). Its power check has no bound that
  this misses, so the item cannot be a pending row. ``make macro-ir`` stands in.
- Review rows SP3, SP4, SP6, SP7, SP10, SP11, SP13, SP14 and SP15 give their fix, and the trial
  ECO or run that would show it was not made.
- Four register D pins (``u_buffer.queue_q[*][3]``) keep less slack than the 0.78 ns that an ECO
  through a spare cluster may cost.
- The first release attempt on commit bda233a was stopped during its sign-off run, because
  ``make reports`` failed in signoff-9 on an option that ``scripts/check_em.py`` had gained; the
  fix is in ddba708, and the record run's reports were written again with it.
- Metal density is not checked; the block has no decap.
