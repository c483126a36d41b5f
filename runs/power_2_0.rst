Power recovery of release 2.0
=============================

These runs judged the clock gates of release 2.0 (doc/power.rst, Power recovery). Each branch of
RTL changes was first weighed by the duty of its enables in the sustained run's window on the
RTL (now ``make gate-duty``, doc/power/gate_duty.txt), then laid out with ``make gds`` and judged
by sign-off's power check alone (``signoff run signoff/bsync.toml --only power``). The window is
709,457 to 742,655 ns in every run, the same as release-3's, and sign-off adds the same 10.60 mW
to the macros in each.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - release-3
     - release 1.2 (the ECO layout)
     - 90.48 mW, setup +0.302 ns, hold +0.089 ns, our EM rule Via4 90.9%
   * - power-gate-corr-2
     - gates in the correlator only: lane shadows, prefetch entries, word registers
     - 87.77 mW; the first layout of the branch gave 87.95 mW, because the shadow registers'
       D input still followed the delay line every cycle, and a gated register still pays for
       D toggles; the shadow select was changed to take its own input
   * - power-gate-sb
     - gates in the search, buffer, output, input and register file only
     - 76.96 mW; setup +1.040 ns, hold +0.059 ns (a ring input in capture, outside the change)
   * - power-gate-ref
     - gates in the refinement only
     - 87.29 mW; the refinement fell 2.23 mW, since its sample advance is high in 99.8% of the
       window and only the symbol-rate banks could be gated
   * - integ-1
     - the three branches together
     - 70.63 mW, setup +0.650 ns, hold +0.084 ns; the die had shrunk to 2,206.56 x 1,391.04 um,
       because the floorplan followed the netlist's smaller area, so sign-off's IR check found
       the feed points off the grid (error). The floorplan now keeps the frozen outline.
   * - integ-2
     - as integ-1, in the frozen outline, with ``make signoff``
     - 70.64 mW, setup +0.885 ns, hold +0.091 ns (goal missed); the planted late refinement read
       no longer applied to the gated search (faults error, patch renewed); our clock check
       failed: core_clk skew 0.907 ns at the slow corner, the MBIST engine's gated registers
       at 2.878 ns. Every other own check passed.
   * - cand-1
     - the three branches, the frozen outline and the flow of runs/flow_2_0.rst (commit ce609f3)
     - 70.53 mW, setup +1.206 ns, hold +0.111 ns, every goal met; skew 0.373 ns slow and
       0.176 ns fast, insertion 2.463 ns; our EM rule's worst item Via1 64.4%, drop 2.75 mV;
       failed only the record and the renewed views, which were then committed

The late MBIST branch of integ-2 came from its clock routing: three clock nets with pins on both
sides of a bank row had been routed round the row, 1,575 to 1,802 um against 482 to 957 um for
their bounding boxes (runs/clock_tree_2_0.rst). The layout of cand-1 placed those registers
otherwise and met the skew limit with the same flow, so release 2.0's flow was not changed for
it. Clock nets that may cross a bank row only round its end remain a risk for a later layout,
and the clock tree record gives the change that removes it.

Mutants
-------

Sign-off's mutants check on cand-1 passed (28 of 30 in the draw over all modules, 18 of 20 in
control). The survivors are 11 (a delay-line bit of lane 4 inverted while the lane holds), 21
(the TAP reset synchronizer's first stage stuck at 1), 100 (the datapath clear sets
``folding_q``) and 104 (the datapath clear misses ``u_input.open_q``). They are release 1.2's
10, 21, 103 and 107 under new numbers, with the findings of runs/closure_bench.rst, so none is
new. Release 1.2's 93 (``deciding_done_q`` inverted for ``peak_q``) was not drawn.
