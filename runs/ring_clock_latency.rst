Ring clock latency
==================

In release 3.0 (run release-6) the ``ring_clk`` tree reaches its 113 sinks 1.629 to 1.665 ns
after the pin at the slow corner, against 0.734 to 0.758 ns in release 2.0, so 0.91 ns later
(0.660 to 0.676 ns against 0.299 to 0.313 ns at the fast corner). That is within the 3.0 ns
limit, but it is the latency that a chip tree balanced to the ring must take. We compared the
trees of release 2.0, of the four grade trials and of release-6, and changed nothing.

Runs
----

- ring-trace-1: ``make check-clocks`` in a clone of f0e1bd1 on the layout of em-trace-1
  (release 2.0 rebuilt with ``make gds FLOW_CORES=4``, see `electromigration under the fifth
  feed <em_feed_trace.rst>`_). It read ``core_clk`` at 2.091 to 2.463 ns and skew 0.373 ns,
  as release-4 did, so its ring figures stand for release-4.
- The grade trials' own ``make check-clocks`` reports (runs/speed_grade_3_0.rst) and
  release-6's.
- ring-trace-2: a scratch OpenROAD script on each final DEF, with the clock check's slow-corner
  SPEF and the functional constraints. It walks the tree from the pin, gives each net's routed
  length by layer and each cell's place, and times the clock path to one ring register without
  the constraints' derates. It is not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - release-4
     - grade-1
     - grade-2
     - grade-3
     - grade-4, release-6
   * - ``ring_clk`` insertion, slow (rise)
     - 0.734 to 0.758 ns
     - 1.307 to 1.355 ns
     - 1.311 to 1.360 ns
     - 1.635 to 1.654 ns
     - 1.629 to 1.665 ns
   * - ``ring_clk`` insertion, fast (rise)
     - 0.299 to 0.313 ns
     - 0.568 to 0.602 ns
     - 0.571 to 0.607 ns
     - 0.664 to 0.678 ns
     - 0.660 to 0.676 ns
   * - clock net layers
     - Metal4 to Metal5
     - Metal4 to Metal5
     - Metal4 to Metal5
     - Metal4 to TopMetal1
     - Metal4 to TopMetal1
   * - tree depth and buffers (tree builder's log)
     - 4, 23
     - 7, 25
     - 7, 25
     - 8, 28
     - 8, 28
   * - routed wire of the tree
     - 2,450 um
     - 5,948 um
     - 5,982 um
     - 6,354 um
     - 6,362 um, 1,727 um of it on TopMetal1
   * - ring clock mux ``u_ring_clock_mux.u_cell``
     - (56, 888) um
     - (144, 272) um
     - (144, 272) um
     - (140, 265) um
     - (135, 265) um
   * - ring sinks
     - x 37 to 170, y 514 to 1,100 um
     - x 194 to 1,163, y 669 to 1,266 um
     - as grade-1
     - x 218 to 1,154, y 677 to 1,259 um
     - x 219 to 1,154, y 677 to 1,259 um

The ``ring_clk`` pin lies on the west edge at (0, 899.6) um in every run.

Cause
-----

The placement at 7.40 ns gave 0.60 ns of the 0.91 ns. In release 2.0 the register file
(``u_registers``, centroid (225, 897) um) lay in the west lane, the ring (``u_ring``, centroid
(120, 953) um) beside it, and the ring clock mux 56 um from the pin. The tree was the mux and
three buffer levels. In grade-1 the flow placed the register file in the north middle
(centroid (1,138, 1,214) um), and the ring's registers went with it. The largest share of the
ring's nets that leave the ring run to the register file (353 pins in grade-1). The mux,
whose other input is ``test_clk`` and whose select comes from ``test_mode`` at the south-west
corner, was left 630 um south of the pin. The tree builder then buffered the pin, ran 725 um
south to the mux, and came back north-east over 885 and 661 um before it fanned out to sinks
spread over 970 um. The hold margin of grade-2 left the ring tree as it was.

The clock nets on Metal4 to TopMetal1 gave the other 0.30 ns. The ring sinks of grade-3 and
grade-4 have grade-2's centroid within 1 um and its span within 25 um, but the tree builder,
whose own latency figure for ``core_clk`` fell from 2.34 to 1.98 ns with the new layers, built
the ring tree one level deeper. Its own ring figure rose from 1.23 to 1.45 ns. An
``sg13g2_buf_4`` now drives the 665 um net that splits the tree in three, at 0.288 ns for the
stage. The skew bound of grade-3 made no difference to the ring.

The clock paths to a latest register of each layout, slow corner, without derates (the clock
check's figures for these sinks, with derates, are 0.758 and 1.658 ns):

.. code-block:: text

   release-4, to u_ring.hold_position_q[1]
     1    0.011    0.044    0.014   40.014 ^ ring_clk (in)
     1    0.014    0.107    0.186   40.200 ^ u_ring_clock_mux.u_cell/X (sg13g2_mux2_1)
     6    0.105    0.102    0.182   40.382 ^ clkbuf_0__1672_/X (sg13g2_buf_8)
     5    0.039    0.039    0.145   40.527 ^ clkbuf_3_4__f__1672_/X (sg13g2_buf_16)
     7    0.033    0.074    0.154   40.681 ^ clkbuf_leaf_9__1672_/X (sg13g2_buf_4)

   release-6, to u_ring.hold_data_q[5]
     1    0.024    0.061    0.031   40.031 ^ ring_clk (in)
     1    0.112    0.064    0.129   40.160 ^ clkbuf_0_ring_clk/X (sg13g2_buf_16)
     1    0.010    0.082    0.189   40.349 ^ u_ring_clock_mux.u_cell/X (sg13g2_mux2_1)
     1    0.144    0.132    0.185   40.534 ^ clkbuf_0__1672_/X (sg13g2_buf_8)
     1    0.123    0.070    0.185   40.719 ^ clkbuf_2_0_0__1672_/X (sg13g2_buf_16)
     3    0.123    0.208    0.288   41.007 ^ clkbuf_3_0_0__1672_/X (sg13g2_buf_4)
     1    0.053    0.067    0.213   41.220 ^ clkbuf_4_0_0__1672_/X (sg13g2_buf_8)
     3    0.065    0.070    0.152   41.371 ^ clkbuf_5_0__f__1672_/X (sg13g2_buf_8)
     8    0.033    0.035    0.125   41.496 ^ clkbuf_leaf_2__1672_/X (sg13g2_buf_16)

In release-6 the pin buffer drives 736 um (646 um on TopMetal1) from (48, 915) um to the mux at
(135, 265) um, the first trunk buffer 717 um up to (410, 684) um, and the second 877 um on to
(724, 1,225) um. The clock has spent 0.72 ns when it reaches (410, 684) um, 460 um from the pin.

Compact layout
--------------

We propose for the compact clock tree:

- Place ``u_ring_clock_mux.u_cell`` beside the ``ring_clk`` pin and fix it before global
  placement, where release 2.0's placement left it by itself. That removes the pin buffer
  (0.13 ns) and about 1,300 um of the 2,350 um trunk to (724, 1,225) um, about one buffer stage
  (0.19 ns), so about 0.3 ns by the stages above (an estimate, not a trial).
- Keep the ring's registers (``u_ring``, ``u_ring_reset`` and the lockup latch of chain 7) in a
  region beside the ring pins. With its sinks in the west lane (x 37 to 170 um), release 2.0's
  tree had four levels and 0.76 ns at the slow corner, which a smaller die should not change.
  If the register file stays in the north middle, the paths between it and the ring, bounded
  at 7.40 ns without clock latency, get longer again and must be read in the trial's slack
  classes.
- Judge each compact trial's ring tree by the path depth for ``ring_clk`` in the clock tree
  stage's log and by ``make check-clocks``, and give the figure in the integration notes. The
  clock layers can stay at Metal4 to TopMetal1 for ``core_clk``, since a ring tree of short
  nets gains or loses little by them.

Not checked
-----------

- No layout with the mux fixed or the ring in a region was built, so both savings are
  estimates.
- Why the tree builder chose one more level with the new layers was not traced further than its
  log and the trees.
- Grade-1 and grade-2 give the same ring tree, so the hold margin was judged by those two only.
