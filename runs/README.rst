Runs
====

Every run of the flow that decided something, failed ones too. Figures are from the run named
in the first column. Up to place-3 the flow stopped at detailed placement, so clocks were ideal
and the hold column is the worst hold slack before the clock tree. From route-1 on, WNS and hold
are the sign-off run's worst slack over every mode and corner, and DRC is the router's
violation count and, where sign-off ran it, the kit's deck.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - core (um)
     - record
   * - trial-1, RTL before the search side was final (not rebuildable)
     - detailed placement
     - 60,252
     - -1.07
     - -11.98
     - -0.54
     - none run
     - none run
     - 2219.04 x 1387.26
     - `trial netlist <trial_netlist.rst>`_
   * - trial-2, commit 33a8e42
     - detailed placement
     - 60,176
     - -1.53
     - -27.25
     - not read
     - none run
     - none run
     - 2219.04 x 1387.26
     - `trial netlist <trial_netlist.rst>`_
   * - place-3, commit 6019d1e
     - detailed placement
     - 59,170
     - +0.82 (worst slack)
     - 0
     - -0.54
     - none run
     - none run
     - 2229.12 x 1394.82
     - `refinement pipeline <refinement_pipeline.rst>`_
   * - route-1, commit 88aeaa4 before its floorplan fix
     - detailed route
     - not read
     - not read
     - not read
     - not read
     - 40 gcell edges
     - 12 router violations
     - 2229.12 x 1394.82
     - `first pass <first_pass.rst>`_
   * - signoff-1 on route-2, commit babd17e
     - GDS, whole sign-off with the extra DRC rules
     - not read
     - +0.262
     - 0
     - -0.032 (shift)
     - not read
     - 0 router, 6 NW.b1
     - 2229.12 x 1394.82
     - `first pass <first_pass.rst>`_
   * - signoff-5, commit 369ab36
     - GDS, whole sign-off, EM check failed
     - 66,577
     - +0.537
     - 0
     - +0.051
     - not read
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `first pass <first_pass.rst>`_
   * - signoff-6, commits fbfa301 and 48b6359, clean checkout
     - GDS, whole sign-off, SIGNOFF PASS
     - 67,347
     - +0.362
     - 0
     - +0.028
     - 1,132 gcell edges, none short of tracks
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `first pass <first_pass.rst>`_
   * - closure-1, signoff-6's routed database with hold repaired on its extraction
     - ECO and GDS, slack and electrical checks
     - not read
     - +0.361
     - 0
     - +0.093
     - as signoff-6
     - 0 router
     - 2229.12 x 1394.82
     - `layout closure <closure.rst>`_
   * - closure-2, timing-driven placement on
     - GDS, slack and electrical checks
     - not read
     - +0.974
     - 0
     - -0.760 (ring to TAP, ``func``)
     - 391 gcell edges, none short of tracks
     - 0 router
     - 2229.12 x 1394.82
     - `layout closure <closure.rst>`_
   * - closure-3, scan output buffers, ring to TAP bounded
     - GDS, slack and electrical checks
     - not read
     - +0.448
     - 0
     - +0.017 (shift)
     - not read
     - 0 router
     - 2229.12 x 1394.82
     - `layout closure <closure.rst>`_
   * - closure-6, hold repaired in shift too
     - GDS, slack and electrical checks
     - not read
     - +0.448
     - 0
     - +0.125
     - not read
     - 0 router
     - 2229.12 x 1394.82
     - `layout closure <closure.rst>`_
   * - closure-7, extraction scaled by corner in the ECO stage
     - GDS, slack and electrical checks
     - not read
     - +0.452
     - 0
     - +0.125
     - 381 gcell edges, none short of tracks
     - 0 router
     - 2229.12 x 1394.82
     - `layout closure <closure.rst>`_
   * - signoff-7, commit c2c40d0, clean clone, ``--record``
     - GDS, whole sign-off, SIGNOFF PASS
     - 66,692
     - +0.452
     - 0
     - +0.125
     - 381 gcell edges, none short of tracks
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `release 1.0 <release_1_0.rst>`_
   * - release-1, commit a95a4d3, clean clone, ``--release``
     - GDS, whole sign-off under the release bars, SIGNOFF PASS
     - 66,692
     - +0.452
     - 0
     - +0.125
     - 381 gcell edges, none short of tracks
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `release 1.0 <release_1_0.rst>`_
   * - drc-extra-1, the release layout
     - sign-off's drc check with the kit's extra rules on, PASS
     - as release-1
     - as release-1
     - as release-1
     - as release-1
     - as release-1
     - 0 deck markers, main and extra rules
     - 2229.12 x 1394.82
     - `release 1.0 <release_1_0.rst>`_
   * - decap-drc-1, the release layout with decap cells in the free sites
     - sign-off's drc and routing checks, PASS
     - as release-1, and 94,693 decap cells
     - not run
     - not run
     - not run
     - as release-1
     - 0 router, 0 deck (main rules)
     - 2229.12 x 1394.82
     - `decap cells <decap_drc.rst>`_
   * - spares-1, branch spares at 4b718c7, spare clusters placed
     - GDS, whole sign-off, SIGNOFF FAIL (rebuilt and record only)
     - 68,152
     - +1.321
     - 0
     - +0.046
     - not read
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `spare cells <spare_cells.rst>`_
   * - spares2-1, branch spares2, cluster v2 with scan-twin registers
     - GDS, sign-off's logic, slack, electrical and constrained checks, all passed
     - 68,206
     - +0.302
     - 0
     - +0.098
     - not read
     - 0 router, deck not run
     - 2229.12 x 1394.82
     - `spare cells <spare_cells.rst>`_
   * - drc-extra-2, commit 43a178c, first spare cluster with decap
     - sign-off's drc check with the kit's extra rules on, PASS
     - not read
     - not run
     - not run
     - not run
     - not read
     - 0 deck markers, main and extra rules
     - 2229.12 x 1394.82
     - `release 1.1 <release_1_1.rst>`_
   * - signoff-8, commit aa243fb, second spare cluster with decap, ``--record``
     - GDS, whole sign-off, SIGNOFF PASS; our EM check failed at the VSS feeds
     - 68,206 and 92,936 decap cells
     - +0.302
     - 0
     - +0.098
     - not read
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `release 1.1 <release_1_1.rst>`_
   * - signoff-9, commit 556e36e, decap left out, ``--record``
     - GDS, whole sign-off, SIGNOFF PASS, and every own check
     - 68,206
     - +0.302
     - 0
     - +0.089
     - not read
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `release 1.1 <release_1_1.rst>`_
   * - release-2, commit ddba708, ``--release``
     - GDS, whole sign-off, SIGNOFF PASS, and every own check
     - 68,206
     - +0.302
     - 0
     - +0.089
     - not read
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `release 1.1 <release_1_1.rst>`_
   * - drc-extra-3, the layout of signoff-9
     - sign-off's drc check with the kit's extra rules on, not finished
     - as signoff-9
     - as signoff-9
     - as signoff-9
     - as signoff-9
     - as signoff-9
     - no verdict
     - 2229.12 x 1394.82
     - `release 1.1 <release_1_1.rst>`_
   * - eco-1 to eco-4, the ECO on release-2's layout
     - ECO layout and sign-off of the eco variant (checks as in the record)
     - 68,206, 12 to 13 spares used
     - +0.302
     - 0
     - +0.078 to +0.089
     - none
     - 0 router; eco-1 failed the fanout check
     - 2229.12 x 1394.82
     - `release 1.2 ECO trials <eco_1_2.rst>`_
   * - eco-signoff-1, the layouts of release-2 and eco-4, working build
     - whole sign-off of both variants, own checks
     - 68,206
     - +0.302
     - 0
     - +0.089
     - none
     - 0 router, 0 deck; rebuilt and record failed, spare-reach, macro-ir and reports failed
     - 2229.12 x 1394.82
     - `release 1.2 ECO trials <eco_1_2.rst>`_
   * - eco-5, commit 8371fa4, the released ECO
     - ECO layout and sign-off of the eco variant without power, decks and mutants
     - 68,206, 13 spares used
     - +0.302
     - 0
     - +0.089
     - none
     - 0 router
     - 2229.12 x 1394.82
     - `release 1.2 ECO trials <eco_1_2.rst>`_
   * - signoff-10, commit d7a26fe, ``--record``
     - base variant SIGNOFF PASS, DEF byte for byte release-2's; stopped in the eco variant,
       whose ECO changed after
     - 68,206
     - +0.302
     - 0
     - +0.089
     - not read
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `release 1.2 <release_1_2.rst>`_
   * - signoff-11, commit bdb76df, ``--record``
     - both variants SIGNOFF PASS; the eco run was lost to the out-of-memory killer and run
       again alone in the same clone
     - 68,206
     - +0.302
     - 0
     - +0.089
     - not read
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `release 1.2 <release_1_2.rst>`_
   * - release-3, commit 0847a83, ``--release``
     - GDS of both layouts, whole sign-off of both, SIGNOFF PASS, and every own check on the ECO layout
     - 68,206, 13 spares used
     - +0.302
     - 0
     - +0.089
     - not read
     - 0 router, 0 deck
     - 2229.12 x 1394.82
     - `release 1.2 <release_1_2.rst>`_
   * - drc-extra-4, the layout of release-2
     - sign-off's drc check with the kit's extra rules on: ERROR, the latch-up group timed out
       at 180 minutes; the five other groups had no marker
     - as release-2
     - as release-2
     - as release-2
     - as release-2
     - as release-2
     - no verdict
     - 2229.12 x 1394.82
     - `release 1.2 <release_1_2.rst>`_
   * - drc-extra-5, the ECO layout of eco-5
     - sign-off's drc check with the kit's extra rules on: ERROR, the latch-up group timed out at 180 minutes; the five other groups had no marker
     - as release-3
     - as release-3
     - as release-3
     - as release-3
     - as release-3
     - no verdict
     - 2229.12 x 1394.82
     - `release 1.2 <release_1_2.rst>`_
   * - flow-1, commit faf7caf, release 1.2's function in the RTL
     - GDS, sign-off's timing (timing-1)
     - as release-3
     - +1.0741
     - 0
     - +0.0884
     - not read
     - not run
     - 2229.12 x 1394.82
     - `flow of release 2.0 <flow_2_0.rst>`_
   * - flow-6, setup and capture hold repair on extracted wires, the west feeds' grid, the spare reach moves
     - GDS, sign-off's timing, ir and layout checks
     - as release-3
     - +1.2826
     - 0
     - +0.1099
     - not read
     - 0
     - 2229.12 x 1394.82
     - `flow of release 2.0 <flow_2_0.rst>`_
   * - integ-1, the gated RTL, outline from the netlist's area
     - GDS, sign-off's power, ir (error), slack, clocks, electrical
     - 52,261 synthesized
     - +0.650
     - 0
     - +0.084
     - not read
     - not run
     - 2196.96 x 1379.70 (not the frozen outline)
     - `power recovery <power_2_0.rst>`_
   * - integ-2, as integ-1 in the frozen outline
     - make signoff: FAIL (goals: hold; faults; record); our clock check failed, skew 0.907 ns
     - 52,261 synthesized
     - +0.885
     - 0
     - +0.091
     - not read
     - 0
     - 2229.12 x 1394.82
     - `power recovery <power_2_0.rst>`_
   * - cand-1, commit ce609f3
     - make signoff: FAIL only on rebuilt views and record; every goal met; own checks
     - 52,631 synthesized, 62,164 placed
     - +1.206
     - 0
     - +0.111
     - not read
     - 0
     - 2229.12 x 1394.82
     - `power recovery <power_2_0.rst>`_
   * - signoff-12, clean clone of 6f6de04, ``--record``
     - make signoff: SIGNOFF PASS, 31 checks, record written; every own check passed
     - 52,631 synthesized, 62,164 placed
     - +1.206
     - 0
     - +0.111
     - not read
     - 0
     - 2229.12 x 1394.82
     - `release 2.0 <release_2_0.rst>`_
   * - release-4, clean clone of f0e1bd1, ``--release``
     - make signoff: SIGNOFF PASS, 32 checks, record 19 of 19, goals met; every own check passed
     - as signoff-12
     - +1.206
     - 0
     - +0.111
     - not read
     - 0
     - 2229.12 x 1394.82
     - `release 2.0 <release_2_0.rst>`_
   * - drc-extra-6, the release 1.2 layout of release-3
     - sign-off's drc check with the kit's extra rules and doubled time-outs: PASS, no marker in six groups, 11,419 s
     - as release-3
     - as release-3
     - as release-3
     - as release-3
     - as release-3
     - 0
     - 2229.12 x 1394.82
     - `release 2.0 <release_2_0.rst>`_
   * - drc-extra-7, the release 2.0 layout (GDS of cand-1)
     - as drc-extra-6: stopped by the machine's shutdown, no verdict
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - no verdict
     - 2229.12 x 1394.82
     - `release 2.0 <release_2_0.rst>`_
   * - drc-extra-8, the release 2.0 layout rebuilt at cdb939d
     - as drc-extra-6: PASS, no marker in six groups, 8,478 s
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - 0
     - 2229.12 x 1394.82
     - `release 2.0 <release_2_0.rst>`_
   * - antenna-strict-1, the release 2.0 layout rebuilt at cdb939d
     - the kit's antenna deck read the stricter way: failed, the deck could not write its report (relative path)
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - no verdict
     - 2229.12 x 1394.82
     - `release 2.0 <release_2_0.rst>`_
   * - antenna-strict-2, as antenna-strict-1, with the report path fixed
     - the stricter antenna deck: 0 markers; its negative case gave 8 markers on a copy without the nine repair diodes
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - 0 (stricter antenna deck)
     - 2229.12 x 1394.82
     - `release 2.0 <release_2_0.rst>`_
   * - spare-clock-1, the release 2.0 layout rebuilt at cdb939d
     - each spare cluster's distance to the nearest ungated leaf with two free loads: all within 470.6 um, half within 104.0 um
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - as release-4
     - not run
     - 2229.12 x 1394.82
     - `release 2.0 <release_2_0.rst>`_
   * - speed-read-0, the release 2.0 layout rebuilt at cdb939d, its own constraints at 8.51 ns
     - sign-off timing group only
     - as release-4
     - +1.2055
     - 0
     - +0.1110
     - not read
     - not run
     - 2229.12 x 1394.82
     - `speed grade of release 3.0 <speed_grade_3_0.rst>`_
   * - speed-read-1, the same layout with the 7.40 ns constraints (549a37d)
     - sign-off timing group only
     - as release-4
     - +0.0955
     - 0
     - +0.1110
     - not read
     - not run
     - 2229.12 x 1394.82
     - `speed grade of release 3.0 <speed_grade_3_0.rst>`_
   * - grade-1, 549a37d, synthesis and flow at 7.40 ns
     - GDS; sign-off timing and power; our clock check
     - 52,566 synthesized
     - +0.2138
     - 0
     - +0.1075
     - not read
     - not run
     - 2229.12 x 1394.82
     - `speed grade of release 3.0 <speed_grade_3_0.rst>`_
   * - grade-2, grade-1 with hold margin 0.13 ns
     - as grade-1
     - 52,566 synthesized
     - +0.2327
     - 0
     - +0.1276
     - not read
     - not run
     - 2229.12 x 1394.82
     - `speed grade of release 3.0 <speed_grade_3_0.rst>`_
   * - grade-3, grade-2 with clock nets to TopMetal1 and skew bound 0.2 ns
     - as grade-1; dropped (SRAM reads)
     - 52,566 synthesized
     - +0.1187
     - 0
     - +0.1403
     - not read
     - not run
     - 2229.12 x 1394.82
     - `speed grade of release 3.0 <speed_grade_3_0.rst>`_
   * - grade-4, grade-2 with clock nets to TopMetal1
     - as grade-1; the flow of release 3.0
     - 52,566 synthesized
     - +0.2350
     - 0
     - +0.1413
     - not read
     - not run
     - 2229.12 x 1394.82
     - `speed grade of release 3.0 <speed_grade_3_0.rst>`_
   * - cand-1, make gds at 59e0ccd
     - GDS; DEF and netlist equal grade-4's
     - as grade-4
     - as grade-4
     - 0
     - as grade-4
     - not read
     - antenna-strict-3: 0 markers; drc-extra-9 stopped
     - 2229.12 x 1394.82
     - `speed grade of release 3.0 <speed_grade_3_0.rst>`_
   * - signoff-13, clean clone of 85b9ff2, ``--record``
     - make signoff: SIGNOFF PASS, 30 checks, record written; own checks: views-compare failed (s_axis_tvalid hold in the models)
     - 52,566 synthesized, 63,196 placed
     - +0.2350
     - 0
     - +0.1413
     - not read
     - 0
     - 2229.12 x 1394.82
     - `release 3.0 <release_3_0.rst>`_
   * - release-5, clean clone of 7f9d364, ``--release``
     - make signoff: SIGNOFF PASS, 31 checks, record 19 of 19; stopped in its first own check when the models' fix was known
     - as signoff-13
     - +0.2350
     - 0
     - +0.1413
     - not read
     - 0; antenna-strict-4 on its GDS: 0 markers; drc-extra-10 stopped
     - 2229.12 x 1394.82
     - `release 3.0 <release_3_0.rst>`_
   * - release-6, clean clone of 39a6a07, ``--release``
     - make signoff: SIGNOFF PASS, 31 checks, record 19 of 19, goals met; every own check passed
     - as signoff-13
     - +0.2350
     - 0
     - +0.1413
     - not read
     - 0
     - 2229.12 x 1394.82
     - `release 3.0 <release_3_0.rst>`_
   * - antenna-strict-5, the GDS of release-6
     - the stricter antenna deck: 0 markers
     - as release-6
     - as release-6
     - as release-6
     - as release-6
     - as release-6
     - 0 (stricter antenna deck)
     - 2229.12 x 1394.82
     - `release 3.0 <release_3_0.rst>`_
   * - drc-extra-11, the GDS of release-6
     - sign-off's drc check with the kit's extra rules and doubled time-outs, from 16:29: PASS, no marker in six groups, 10,047 s
     - as release-6
     - as release-6
     - as release-6
     - as release-6
     - as release-6
     - 0
     - 2229.12 x 1394.82
     - `release 3.0 <release_3_0.rst>`_
   * - spare-clock-2, make spare-clock on release-6
     - each spare cluster's distance to the nearest leaf with two free loads: ungated all within 413.7 um (half within 77.3 um), gated within 559.2 um (half within 120.6 um)
     - as release-6
     - as release-6
     - as release-6
     - as release-6
     - as release-6
     - not run
     - 2229.12 x 1394.82
     - `release 3.0 <release_3_0.rst>`_
   * - peak-ir-1 and peak-ir-2, make peak-ir on grade-1 and on release-6
     - the grid at the busiest windows: PEAK IR PASS, 5.90 and 6.11 mV at 1.25 times the busiest cycle
     - as grade-1, release-6
     - as grade-1, release-6
     - 0
     - as grade-1, release-6
     - not read
     - not run
     - 2229.12 x 1394.82
     - power notes, Peak window
   * - cts-1, commit 5d1e708, release 2.0's gated RTL
     - GDS, sign-off's slack, clocks, electrical and power checks, and our clock check
     - 62,175 without fill and tap cells
     - +1.2055
     - 0
     - +0.1110
     - not read
     - 0 router, deck not run
     - 2229.12 x 1394.82
     - `clock tree of release 2.0 <clock_tree_2_0.rst>`_
   * - cts-3, clock nets up to TopMetal1 and a tree skew bound of 0.2 ns (a branch, not in
       release 2.0)
     - as cts-1
     - 62,922 without fill and tap cells
     - +1.2399
     - 0
     - +0.1089
     - not read
     - 0 router, deck not run
     - 2229.12 x 1394.82
     - `clock tree of release 2.0 <clock_tree_2_0.rst>`_
   * - compact-1, the compact outline with base's rules
     - global route
     - as release-6
     - not read
     - not read
     - not read
     - overflow 1,688 tracks, 0.8% over, tightest 135%
     - not run
     - 1990.08 x 1243.62
     - `compact layout of release 4.0 <compact_4_0.rst>`_
   * - compact-2, queue pair lifted, west lane at 40%
     - GDS, sign-off's slack, electrical and routing checks
     - as release-6
     - +0.205
     - 0
     - +0.137
     - overflow 1,438 tracks, 0.2% over, tightest 123%
     - 0 router
     - 1990.08 x 1243.62
     - `compact layout of release 4.0 <compact_4_0.rst>`_
   * - compact-3 to compact-5c, TAP fence, feed straps, repair stage, grid trials
     - GDS, sign-off's slack, electrical, power and ir checks, our EM check
     - as release-6
     - -0.199 to +0.340
     - -0.20 to 0
     - +0.075 to +0.14
     - overflow 1,309 to 3,051 tracks
     - 0 router
     - 1990.08 x 1243.62
     - `compact layout of release 4.0 <compact_4_0.rst>`_
   * - signoff-14, clean clone of 4a551e1, compact, ``--record``
     - make signoff: SIGNOFF FAIL on electrical (two SRAM outputs over 64 fF); own checks but
       spare-reach passed
     - 62,479 without fill
     - +0.3397
     - 0
     - +0.1300
     - not read
     - 0
     - 1990.08 x 1243.62
     - `release 4.0 <release_4_0.rst>`_
   * - signoff-17, clean clone of 8aded49, compact, ``--record``
     - make signoff: SIGNOFF PASS, 30 checks, record written; every own check passed
     - 62,480 without fill
     - +0.3398
     - 0
     - +0.1300
     - overflow 2,004 tracks, 0.1% over, tightest 110%
     - 0
     - 1990.08 x 1243.62
     - `release 4.0 <release_4_0.rst>`_
   * - release-7, clean clone of 6ff695c, ``--release``, both variants
     - make signoff: SIGNOFF PASS for bsync-compact and bsync-base, 31 checks each, record 19 of 19,
       goals met; every own check passed on each layout; base equal to release-6
     - as signoff-17 and release-6
     - +0.3398 and +0.2350
     - 0
     - +0.1300 and +0.1413
     - as signoff-17 and release-6
     - 0
     - 1990.08 x 1243.62 and 2229.12 x 1394.82
     - `release 4.0 <release_4_0.rst>`_
   * - drc-extra-14, the compact GDS of release-7 (SHA-256 cd0ff7c3...6a46)
     - sign-off's drc check with the kit's extra rules: PASS, no marker, 3,358 s
     - as signoff-17
     - not timed
     - not timed
     - not timed
     - not read
     - 0
     - 1990.08 x 1243.62
     - `release 4.0 <release_4_0.rst>`_
   * - antenna-strict-6, the compact GDS of release-7
     - the stricter antenna deck: 0 markers
     - as signoff-17
     - not timed
     - not timed
     - not timed
     - not read
     - 0
     - 1990.08 x 1243.62
     - `release 4.0 <release_4_0.rst>`_
   * - repair-1, RTL of 59365eb with the ring and TAP mends alone, both layouts, sign-off's
       slack, electrical and crossings checks
     - GDS; crossings failed 9 of 13, then 14 of 14 with the new entries; base hold under the
       goal until hold was repaired once more in func after routing
     - not read
     - base +0.124, then +0.123; compact +0.238
     - 0
     - base +0.097, then +0.141; compact +0.135
     - not read
     - 0 router
     - 2229.12 x 1394.82 and 1990.08 x 1243.62
     - `release 4.1 <release_4_1.rst>`_
   * - repair-2, every repair of issue 30, both layouts, sign-off's slack, electrical,
       crossings and equiv checks
     - GDS; crossings 14 of 14 and equivalence passed on each; compact's electrical failed at
       output queue 0's ``A_WEN`` (0.615 ns of slew against 0.595 ns, slow corner)
     - 52,580 synthesized
     - base +0.225, compact +0.230
     - 0
     - base +0.141, compact +0.132
     - not read
     - 0 router
     - 2229.12 x 1394.82 and 1990.08 x 1243.62
     - `release 4.1 <release_4_1.rst>`_
   * - repair-3, compact, the loads repair after routing done twice
     - GDS; the second pass rerouted no net and the slew at ``A_WEN`` stayed (0.401 ns, fast
       corner); dropped
     - as repair-2
     - not read
     - not read
     - not read
     - not read
     - 0 router
     - 1990.08 x 1243.62
     - `release 4.1 <release_4_1.rst>`_
   * - repair-4, compact, the routed repair on the extracted wires (``ECO_ROUTED_LIMITS``)
     - GDS, sign-off's slack and electrical checks passed; base's DEF is repair-2's byte for byte
     - as repair-2
     - +0.225
     - 0
     - +0.132
     - not read
     - 0 router
     - 1990.08 x 1243.62
     - `release 4.1 <release_4_1.rst>`_
   * - signoff-18, clean clone of dc7eb1a rebuilt at a2f6a6e, compact, ``--record``
     - make signoff: SIGNOFF PASS, 30 checks, record written; every own check passed but
       ``check-em`` (90.0% against the 80% goal)
     - 63,038 placed
     - +0.2248
     - 0
     - +0.1323
     - not read
     - 0
     - 1990.08 x 1243.62
     - `release 4.1 <release_4_1.rst>`_
   * - signoff-19, clean clone of dc7eb1a rebuilt at a2f6a6e, base, ``--record``
     - make signoff: SIGNOFF PASS, 30 checks, record written; every own check passed but
       ``check-em`` (92.9% against the 80% goal)
     - 63,124 placed
     - +0.2248 (0.22475)
     - 0
     - +0.1411
     - not read
     - 0
     - 2229.12 x 1394.82
     - `release 4.1 <release_4_1.rst>`_
   * - release-8, clean clone of 763008c, ``--release``, both variants
     - make signoff: SIGNOFF PASS for bsync-compact, 31 checks, record 19 of 19, goals met, own
       checks passed but ``check-em``; base's sign-off was killed for lack of memory with two
       extra-rule DRC runs beside it, and run again alone on the same build reached SIGNOFF PASS,
       31 checks; both DEFs as signoff-18 and signoff-19
     - as signoff-18 and signoff-19
     - +0.2248 and +0.2248 (0.22475)
     - 0
     - +0.1323 and +0.1411
     - not read
     - 0
     - 1990.08 x 1243.62 and 2229.12 x 1394.82
     - `release 4.1 <release_4_1.rst>`_
   * - drc-extra-16, the compact GDS of signoff-18 (release-8's DEF)
     - sign-off's drc check with the kit's extra rules: PASS, 3 of 3 items, 7,154 s
     - as signoff-18
     - not timed
     - not timed
     - not timed
     - not read
     - 0
     - 1990.08 x 1243.62
     - `release 4.1 <release_4_1.rst>`_
   * - drc-extra-15, the base GDS of signoff-19
     - sign-off's drc check with the kit's extra rules: stopped without a verdict when the
       session that ran it ended, the latch-up group still running after 2 h 50 min
     - as signoff-19
     - not timed
     - not timed
     - not timed
     - not read
     - none
     - 2229.12 x 1394.82
     - `release 4.1 <release_4_1.rst>`_
   * - ci-10, clean clone of a2f6a6e, ``.ci/run`` with an empty HOME
     - make ci: 24 passed, 0 failed, in 25.5 minutes (placement of both layouts, early checks)
     - 52,580 synthesized
     - not timed
     - not timed
     - not timed
     - not read
     - none run
     - 2229.12 x 1394.82 and 1990.08 x 1243.62
     - `release 4.1 <release_4_1.rst>`_
   * - release-9, clean clone of 763008c, ``--release``, both variants side by side
     - make signoff: SIGNOFF PASS for bsync-compact and bsync-base, 31 checks each, record 19 of
       19, goals met; every own check passed on each layout but ``check-em`` (92.9% and 90.0%);
       both DEFs as release-8, byte for byte. Base's power reports come from it
     - as signoff-18 and signoff-19
     - +0.2248 and +0.2248 (0.22475)
     - 0
     - +0.1323 and +0.1411
     - not read
     - 0
     - 1990.08 x 1243.62 and 2229.12 x 1394.82
     - `release 4.1 <release_4_1.rst>`_
   * - peak-ir-4 and peak-ir-5, make peak-ir on release-9's base and compact folders
     - the grid at the busiest windows: PEAK IR PASS, 5.97 mV (base) and 5.58 mV (compact) on
       VSS at 1.25 times the busiest cycle, 1.223 and 1.224 times the mean
     - as release-9
     - as release-9
     - 0
     - as release-9
     - not read
     - not run
     - 2229.12 x 1394.82 and 1990.08 x 1243.62
     - power notes, Peak window
   * - ci-11, clean clone of 9e7b8ea, ``.ci/run`` with an empty HOME
     - make ci: 24 passed, 0 failed, in 13.3 minutes, with the partial-word inputs in
       tests/cases/partial_word and the check-em row in tb/pending
     - 52,580 synthesized
     - not timed
     - not timed
     - not timed
     - not read
     - none run
     - 2229.12 x 1394.82 and 1990.08 x 1243.62
     - `release 4.1 <release_4_1.rst>`_

The traces of two release 3.0 loose ends are in `EM under the fifth feed <em_feed_trace.rst>`_
(em-trace-1, em-trace-2) and `ring clock latency <ring_clock_latency.rst>`_ (ring-trace-1,
ring-trace-2). The compact trials, the base checks after each shared flow change and the stopped
runs of release 4.0 are in its two records.

The bench and the mutants check are recorded in `bench and mutants <bench_and_mutants.rst>`_,
`closure of the bench findings <closure_bench.rst>`_ and `first read wait <first_read_wait.rst>`_,
which also holds run lanes-12-8 of the sustained run at 12 and 8 lanes. The bench of release
1.2's input held flag, on the patched copy of the sources, is in
`input held bench <input_held_bench.rst>`_. The trace of the macro power on release-1 is in
`macro power <macro_power.rst>`_. The lockstep runs of the head's RTL beside release 1.2's are in
`lockstep <lockstep.rst>`_.

Runs eco-1 to eco-5, eco-signoff-1, signoff-10, signoff-11, release-3 and drc-extra-5, and the
input held bench, used the ECO stage of release 1.2: the patched copy of the sources, the ECO
layout and the eco variant of sign-off. That stage left the flow in commit faf7caf, which put
the function into the RTL, so these runs can be made again only from their own commits. The
release notes (doc/releases.rst) give each release's commit and how to rebuild it.
