Release 4.0
===========

Release 4.0 adds the compact layout of release 3.0's netlist beside the base layout, which stays
release 3.0's. The compact trials are in `compact layout of release 4.0 <compact_4_0.rst>`_ and
the derivation in the specification's Compact outline section.

Runs
----

- signoff-14 (clean clone of 4a551e1, ``make signoff SIGNOFF_ORDER=compact
  SIGNOFF_FLAGS=--record``, sign-off at 10 threads) built compact-6's layout: SIGNOFF FAIL on the
  electrical check alone (output queue 1's ``A_DOUT[22]`` and ``[23]`` at 82.07 and 78.61 fF
  against 64 fF). Its own checks then ran: every one passed but ``spare-reach``, which found a
  register 211.8 um from every cluster. The repair stage now repairs the loads again after
  routing and pulls registers in three steps (compact-7, compact-8).
- signoff-15 and signoff-16 were stopped within minutes: the first for the spare reach, the
  second because the commit's compact views were compact-7's and the abstract of compact-8
  differs in one pin's antenna figures, which sign-off's rebuilt check holds byte for byte.
- signoff-17 (clean clone of 8aded49, the same command at 12 threads, 21:44 to 22:35) built
  compact-8's layout (its DEF byte for byte), reached SIGNOFF PASS bsync-compact (30 checks,
  the record not applicable) and wrote compact's 17 figures to ``runs/signoff.csv``
  (commit 6ff695c). Every own check passed on the same layout. Base's record, from signoff-13,
  stays, since base's layout is release 3.0's.
- release-7 (clean clone of 6ff695c, ``make signoff SIGNOFF_FLAGS=--release``, from 22:01)
  built both layouts from the RTL in an empty build folder and judged them side by side at seven
  threads each, in 53 minutes. Both reached SIGNOFF PASS with the release bars and nothing
  pending (bsync-compact and bsync-base, 31 checks each, the record's 19 figures within 2%, the
  goals met: 7 for compact, 6 for base), and every own check passed on each layout (own checks: 0
  failed, twice). Its compact DEF and netlist are signoff-17's byte for byte. Its base
  synthesized netlist, DEF and netlist are release-6's byte for byte, and its GDS too with the
  dates of its BGNLIB and BGNSTR records set aside (``make base-identity``, an own check of the
  run), and the abstract keeps release 2.0's outline, pins and supply ports
  (``make abstract-compat``). Base's GDS has SHA-256 5da06c9d...1d14 and differs from release-6's
  e5c3f8aa...d466 only in those dates.
- drc-extra-14 and antenna-strict-6 ran ``make drc-extra`` and ``make antenna-strict`` with
  ``VARIANT=compact`` on release-7's own compact GDS, in its build folder, from 22:05, as soon as
  it existed (SHA-256 cd0ff7c3a8d82be4d157761fde6f0b5e3d4856e3ec75ba703b9b5737e3cd6a46). Set
  aside the dates of its BGNLIB and BGNSTR records, it equals signoff-17's GDS
  (``scripts/layout_identity.py``: fa6ddf22...0ba7 for both). antenna-strict-6: 0 markers
  (31 rules). drc-extra-14: PASS, 862 rules, no marker in the six extra groups or the main rules,
  in 3,358 s; sign-off found every shape and cell of the database in the GDS. The file's SHA-256
  was the same before and after both runs.

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 3358 s
             note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
             note: density was not checked

  The extra rules took a third of base's time (10,047 s in drc-extra-11), in line with the
  compact die's 170,772 fill cells against 346,668.
- drc-extra-12 (on signoff-14's GDS) and drc-extra-13 (on signoff-17's, SHA-256 9bf695a9...4526)
  were stopped without verdicts: the first when its layout was superseded, the second at 22:22,
  when two sign-off runs and two extra-rule runs held 46 of the 47 GB.
- ci-7: a clean clone of 0332bd5 ran ``.ci/run`` with an empty HOME: 18 passed, 0 failed, in
  11 min 16 s, with the compact layout's placement, equivalence, early sign-off and floorplan
  check. Later commits change the repair stage of compact, the views, the record and documents.
- ci-8: a clean clone of 2462920 (the release commit 6ff695c with two documents and the compact
  picture) ran ``.ci/run`` with an empty HOME: 18 passed, 0 failed, in 9 min 59 s. Later commits
  change documents, run records, tools/ notes and a Makefile comment.
- base-check-1 to base-check-5: each flow change that touched a shared script was followed by
  ``make gds`` and ``make base-identity`` on the base variant in a clean copy; each time base's
  synthesized netlist, DEF and netlist equalled release-6's byte for byte, and its GDS with the
  dates set aside. release-7 holds base to the same check among its own checks.
- peak-ir-3: ``make peak-ir VARIANT=compact`` on signoff-17's sign-off folder: PEAK IR PASS,
  the busiest cycle draws 1.228 times the mean (98.01 mW as the grid takes it) and drops 5.55 mV
  on VSS at 1.25 times that, against 21.6 mV (base: 6.11 mV, peak-ir-2).

Base against compact
--------------------

Base's figures are release-6's, which release-7 rebuilt byte for byte; compact's are
signoff-17's, which release-7 rebuilt byte for byte too.

.. list-table::
   :header-rows: 1

   * - figure
     - base (release-6)
     - compact (signoff-17)
   * - die
     - 2,248.32 x 1,417.50 um, 3,186,993.6 um2
     - 2,009.28 x 1,266.30 um, 2,544,351.3 um2 (79.8%)
   * - starting utilization
     - 52.9%
     - 66.5%
   * - placed cells, fill aside
     - 63,196
     - 62,480
   * - cell area (sign-off)
     - 1,017,334 um2
     - 1,006,644 um2
   * - wire length
     - 2.9525 m
     - 2.9460 m
   * - global-route congestion
     - overflow of 283 tracks on 208 gcell edges, none over 100%, tightest 97%
     - overflow of 2,004 tracks on 1,761 gcell edges, 0.1% of the die over 100%, tightest 110%
   * - router violations
     - 0
     - 0
   * - setup: SRAM reads
     - +0.235 ns
     - +0.340 ns
   * - setup: macro address and data pins
     - +0.585 ns
     - +1.820 ns
   * - setup: clock gate enables
     - +1.525 ns
     - +1.086 ns
   * - setup: ports
     - +1.288 ns
     - +1.117 ns
   * - setup: buffer bank mux legs
     - +1.948 ns
     - +1.321 ns
   * - setup: trellis add-compare-select loop
     - +0.628 ns
     - +0.462 ns
   * - setup: correlator lane products
     - +0.787 ns
     - +0.757 ns
   * - setup: rest
     - +0.509 ns
     - +0.571 ns
   * - hold, worst over every mode and corner
     - +0.141 ns
     - +0.130 ns
   * - ``core_clk`` skew and insertion, slow
     - 0.382 ns, 2.304 ns
     - 0.530 ns, 2.558 ns
   * - ``core_clk`` skew and insertion, fast
     - 0.181 ns, 1.005 ns
     - 0.227 ns, 1.067 ns
   * - ``ring_clk`` arrival, slow
     - 1.629 to 1.665 ns
     - 1.179 to 1.320 ns
   * - power, sign-off
     - 80.41 mW
     - 79.41 mW
   * - u_correlator, u_refinement, clock tree
     - 22.24, 20.79, 11.72 mW
     - 22.27, 20.76, 10.59 mW
   * - u_buffer, u_search, macros
     - 4.52, 1.98, 14.61 mW
     - 4.56, 1.99, 14.61 mW
   * - static drop, VSS and VDD
     - 3.11 and 2.82 mV
     - 3.33 and 2.93 mV
   * - our EM check, worst item
     - 77.8% (Metal1)
     - 73.3% (Via1 to Via3), Metal1 61.8%, Via4 60.3%
   * - feed currents, VDD, west to east
     - 13.20, 12.26, 12.70, 14.18, 14.66 mA
     - 13.10, 11.29, 12.33, 14.63, 14.82 mA
   * - feed currents, VSS, west to east
     - 14.14, 12.29, 12.82, 14.10, 13.66 mA
     - 13.69, 11.76, 12.49, 14.49, 13.74 mA
   * - DRC markers (sign-off's deck), LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - scan chains
     - 952 and 953 flops, 2 lockup latches
     - the same
   * - spares' reach, farthest register; D pins under the farthest trial
     - 198.4 um; 265 under 0.686 ns
     - 197.3 um; 292 under 0.618 ns
   * - RTL points on random cycles (sign-off's rtl check)
     - 508 of 24,777
     - 514 of 24,777

The compact die gives the same power within 1.2%: the clock tree is 1.1 mW lower on shorter
wires, and the rest is the same logic. The lane band is 57% full against 41%, and global routing
leaves seven times the overflow, which the router cleared.

Sign-off of release-7
---------------------

.. code-block:: text

   sign-off of compact: SIGNOFF PASS bsync-compact: 31 passed; not applicable: lock, frozen, levels
   sign-off of base: SIGNOFF PASS bsync-base: 31 passed; not applicable: lock, frozen, levels
   PASS  record       19 of 19 items passed, 0 s      (each variant)
   PASS  goals        7 of 7 items passed, 0 s        (compact; base 6 of 6)
   compact figures: die_area_um2=2.5444e+06 cell_area_um2=1.0066e+06 wire_length_um=2.946e+06
     power_mw=79.41 setup_slack_ns=0.33984 hold_slack_ns=0.12997
   base figures: die_area_um2=3.187e+06 cell_area_um2=1.0173e+06 wire_length_um=2.9525e+06
     power_mw=80.405 setup_slack_ns=0.23501 hold_slack_ns=0.14126
   own checks: 0 failed                                (each variant)
   identity: 0 of 4 files differ                       (base)

Open
----

- The SRAM read class is the worst in both layouts. The compact trellis class (+0.462 ns) and the
  lane products (+0.757 ns) have the least margin of the logic classes.
- Not run: a pattern generator's coverage of the gated banks in capture, a metal density deck.
