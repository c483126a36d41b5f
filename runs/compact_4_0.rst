Compact layout of release 4.0
=============================

Release 4.0 lays release 3.0's synthesized netlist out a second time in a die of at most 80% of
the frozen one (specification, Compact outline). Base stays release 3.0's layout. Every trial
below is ``make gds VARIANT=compact FLOW_CORES=4`` from the shared netlist (SHA-256
``f64fc39d...``), judged at global route by the congestion report and the layout picture, and
after routing by ``signoff run signoff/bsync.toml -D variant=compact --only
slack,electrical,power,ir`` into a folder of its own and ``make check-em VARIANT=compact`` on
that folder. Trials 2b and 5a to 5c ran in clones of their own, side by side.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - compact-1
     - the compact outline at 66.5% with base's floorplan rules, placement density 0.70
     - global route: overflow of 1,688 tracks, 0.8% of the die over capacity, the tightest at
       135%; vertical overflow in the west lane beside the banks (the sample bus and the
       correlator's delay line, placed there), horizontal overflow in the 20 um corridor
       between bank 3 and the queue pair, which now stands over the bank row
   * - compact-2
     - queue pair lifted to 60 um over the field, west lane held to 40% by a partial blockage
     - overflow of 1,438 tracks, 0.2% over, tightest 123%; routed with no violation; setup +0.205 ns,
       hold +0.137 ns; recovery of ``tap_trst_n`` to ``u_tap.tdo_q`` in shift -0.502 ns (the TAP
       placed 1.4 mm east with the MBIST, its reset there and back), queue 0's ``A_DOUT[21]`` at
       94 fF against 64 fF after hold buffering, ``u_mbist.bist_en_q`` at 328 fF against 300 fF
   * - compact-2b
     - compact-2 with placement density 0.65
     - overflow of 2,517 tracks, 0.5% over: the logic spread into the corridors; dropped
   * - compact-3
     - TAP fenced in the lane beside the south bank row; the rest of the lane blocked, since
       detailed placement takes a partial blockage as a full one (a fence inside it failed with
       DPL-0036); loads repaired again after the hold repairs
     - setup -0.199 ns (a read request path crossing the north bank row twice, left by the
       setup repair that stalled on a path of the flow's constraints), hold +0.085 ns,
       79.95 mW, drop 5.14 mV; EM FAIL, Via4 at 150.8%: every VDD feed strap was missing,
       because the grid generator drops a 30 um strap 3.16 um from the other rail's feed strap
       without a warning, so the VDD feed pins stood on 8 um straps
   * - compact-4
     - feed straps narrowed to keep base's 7.16 um between them (26 um); setup repaired again
       with the functional constraints
     - setup +0.289 ns, hold +0.075 ns (scan and ring outputs in shift: the shift mode was left
       untimed, STA-3373, after a mode change in the repair), 79.96 mW, 3.67 mV; EM FAIL, Via1
       to Via3 stacks under the fourth VDD feed at 107.0%, Metal1 78.1%
   * - compact-5
     - Metal4 straps 6 um wide (14 cuts a stack); the functional setup repair takes the flow's
       clocks off instead of a mode change
     - slack passes in every mode; ``s_axis_tvalid`` lost its input buffer to buffer removal;
       EM FAIL, stacks at 123.6%, Metal1 95.5%: the wider straps drew more of the feed current;
       clocks at the slow corner skew 0.507 ns and insertion 2.502 ns
   * - compact-5a
     - Metal4 back at 4 um, six 11 um Metal5 straps a rail below the top strap in place of
       three, no buffer removal in the functional setup repair
     - routed with no violation; EM 77.8% (Via1 to Via3), Metal1 61.8%, Via4 60.6%; drop
       2.93 mV on VDD and 3.33 mV on VSS
   * - compact-5b
     - 5a with side straps at four Metal4 straps a feed in place of two
     - EM FAIL, stacks at 150.4%
   * - compact-5c
     - three wide Metal5 straps and side straps at four Metal4 straps a feed
     - EM FAIL, stacks at 141.8%
   * - compact-6
     - the settings of 5a, committed (0332bd5)
     - the DEF of compact-5a byte for byte

The EM trials show that the worst items near a feed follow how the feed current spreads, not the
cut count. Under a feed the top Metal1 rails run beside the Metal5 straps that carry the feed
current sideways, and take a share of it through the stacks next to the feed strap. A wider
Metal4 strap or more side straps give that path more conductance, and it takes more current.
More wide Metal5 straps carry the current sideways above the rails, and the stacks take less.

The base layout was rebuilt with each flow change that touched a shared script
(``make gds`` and ``make base-identity`` in a clean copy, runs base-check-1 to base-check-3):
its synthesized netlist, DEF and netlist stayed those of release-6 byte for byte, and its GDS
too once the dates in its BGNLIB and BGNSTR records are set aside.

Not run on the trials: sign-off's routing, drc, lvs and antenna checks, and our own checks
other than EM and, on compact-5, the clocks. The release runs give them.
