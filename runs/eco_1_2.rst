Release 1.2 ECO trials
======================

The ECO of release 1.2 (doc/eco.rst) was built five times on the release 1.1 database
(/var/cache builds of release-2's layout, which a clean rebuild reproduces byte for byte), each
time with ``make eco-layout`` and a sign-off run of the eco variant on the result. Every trial
rerouted 34 to 37 nets in about a minute and had no router or antenna violation.

.. list-table::
   :header-rows: 1

   * - run
     - flag
     - what it showed
     - what changed next
   * - eco-1
     - ``spare_x0y4_reg1`` beside the register file
     - Sign-off equiv, structure and crossings passed against the patched RTL resynthesized.
       The electrical check failed: ``rebuffer14922`` and ``rebuffer7973`` drove nine loads
       (at most eight). Flag hold from ``s_axis_tvalid`` +0.182 ns at the fast corner.
     - Taps, reset, scan enable and clock leaf are taken only with a free load.
   * - eco-2
     - as eco-1
     - Our ECO report gave the flag a fast-corner hold of -0.667 ns from ``s_axis_tvalid``.
       The report read the constraints before marking the clock tree built, so the port's
       input delay lost its clock latency; sign-off's own timing of eco-1 had +0.182 ns.
     - The flag was moved beside the input stage, on that wrong figure.
   * - eco-3
     - ``spare_x0y2_reg0`` beside the input stage
     - Sign-off passed frozen, equiv, electrical and slack, but the flag's hold was +0.078 ns,
       below the block's +0.089 ns. The report was fixed and agreed with sign-off (+0.079).
     - The flag returned beside the register file.
   * - eco-4
     - ``spare_x0y4_reg1``
     - ``make signoff`` in the working build (run eco-signoff-1): both variants passed every
       sign-off check but rebuilt (views of eco-3) and record (emptied for the new names).
       ``make spare-reach`` failed: x0y4 had lost both NANDs, and ``u_ring.hold_data_q[0]``
       lay 252.8 um from a cluster with a free NAND (limit 200). ``make reports`` stopped on the
       variant's include, and ``make macro-ir`` on the power that sign-off now adds.
     - The script keeps a free NAND in every cluster; the reports read the added power.
   * - eco-5
     - ``spare_x0y4_reg1``
     - Sign-off of the eco variant (lock, design, bench, structure, placement, equiv, frozen,
       crossings, antenna, timing, routing, rebuilt) passed: setup +0.302 ns, hold +0.089 ns,
       as release 1.1.
     - Released as release 1.2 (runs/release_1_2.rst).
