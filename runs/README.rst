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

The bench and the mutants check are recorded in `bench and mutants <bench_and_mutants.rst>`_.
