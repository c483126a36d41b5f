Refinement pipeline
===================

Cause and fix
-------------

The trellis steps once per symbol, which is at most once every two samples, so each step has
two cycles. The add-compare-select now uses four units shared between the two state parities,
with a register between the adds and the compares. Each Farrow step takes two stages, the
product and then the sum, and the derotation sums move a stage on. No timing exception was
needed. The timing loop's latency grew from nine to eleven symbols, which the specification,
the reference model and the cases follow.

The refinement's registers go from 1,560 to 2,053, and its cells from 21,201 to 20,121.

.. list-table::
   :header-rows: 1

   * - endpoint
     - trial-1 / trial-2 (ns)
     - place-3 (ns)
   * - ``u_interpolator.interpolant``
     - -1.42
     - met
   * - ``u_trellis.metric``
     - -1.83
     - met
   * - ``u_trellis.phase_high``
     - -1.69
     - met
   * - worst slack of the block
     - -1.53
     - +0.82

place-3 (``make place``, slow corner, scan flops in, 5% derate, 0.25 ns setup uncertainty,
ideal clocks) ended with ``worst slack max 0.82`` and ``tns max 0.00``. Its placed netlist
was proved equal to the RTL with ``scan_en`` held at 0 (the tool's lines are in
``tools/logs/place-3.txt``). The early sign-off run on its DEF passed:

::

    PASS  lock         2 of 2 items passed
    PASS  constrained  33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          44 of 44 items passed
    SIGNOFF PARTIAL bsync (not signed off)

The floorplan check passed 21 of 21 items, with eight chains of 951 to 952 flops. The
synthesis estimate of the layout still missed the period by 0.32 ns, which placement did not
confirm. The output queue change of commit 6019d1e left the synthesized netlist byte for byte
the same, so place-3 stands for that commit.

Bench findings on the way
-------------------------

- The top-level bench failed on the trailer's timing offset while the refinement's own unit
  runs passed. The simulator formed ``22'(value) * mu`` with the wrong sign for a signed
  function argument in that build. The product is now formed with explicit sign extension.
  Other size casts in products remain, and pass.
- The mutants run failed before any mutant was drawn, because the output queue's indexed
  part-select write kept only the first symbol of each word when the RTL is read through
  Yosys. The packer now writes each symbol by a compare on the count.

Not run
-------

Clock tree, routing, extraction, the whole sign-off run, IR and electromigration.

Own checks seen to fail
-----------------------

The floorplan check was run on a copy of place-3's DEF with bank 4 turned from FS to N. It
failed as it should:

::

    FAIL bank orientation: north row ['N', 'N', 'N', 'N'], south row ['N', 'FS', 'FS', 'FS']
    FAIL keep-outs: bank4 side 3 is 0.0
    19 passed, 2 failed

``flow/check_placed.tcl`` exited non-zero on three broken inputs while the flow was built: an
SDC query that matches nothing, a macro left unfixed over another, and a supply pin on no net.
Those inputs are not kept.
