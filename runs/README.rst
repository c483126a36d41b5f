Runs
====

Every run of the flow that decided something, failed ones too. Figures are from the run named
in the first column. The flow stops at detailed placement in this milestone, so clocks are
ideal, hold is not yet repaired (the hold column is the worst hold slack before the clock
tree) and there is no routing overflow or DRC count yet.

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

The bench and the mutants check are recorded in `bench and mutants <bench_and_mutants.rst>`_.
