Closure of the bench findings
=============================

This run record covers the checks that review findings R4 and R14 still lacked, a burst right
after MBIST, and the mutants that the earlier record left open. The RTL logic is unchanged.
``rtl/bsync.sv`` gains a check block with counters and assertions, and synthesis removes it:
``make synth BUILD=$OUT SYNTH_THREADS=4`` gave a netlist byte for byte equal to
``build/synth/bsync.v`` of the frozen RTL, with the same ``counts.txt`` (59,170 cells, 7,662
registers, 11 macros, and every unit's count equal). Its log has four more warnings, one for
the start value of each variable that only the ``final`` block reads.

What was added
--------------

- **Search to refinement.** The check block counts every search from the edge that releases
  the last accumulation to the edge at which a bank samples the first refinement read,
  numbered as in the specification's table. It also counts the cycles in which that read
  waits because an input write or the search has its bank. ``a_latency_stages`` fails when
  the count less those waits exceeds the eight stages of the table, and ``a_latency_limit``
  when the count exceeds 9. Both the waits and the bank are seen at the buffer's ports, so
  synthesis is not affected. A name inside the buffer would cost the buffer its own
  hierarchy in synthesis (seen in a trial synthesis, which moved 2,173 cells from
  ``u_buffer`` to the top), and ``a_latency_read`` holds the count to the bank's own port
  register instead. A ``final`` block prints the searches, the worst count, the worst count
  less waits and the cycles waited.
- **Header latency.** The specification's Burst timing section derives the bound, 16,455
  cycles at 16 lanes. The bench fails a run whose first detected header comes later, and
  ``+header_limit=N`` replaces the bound.
- **Burst after MBIST.** In ``test=mbist`` capture 2 is offered while the first test runs.
  Its first sample is taken two cycles after the datapath clear, the first cycle in which
  ``s_axis_tready`` is high again, and its packet is compared with the model's.
- **Mutant 91.** ``test=overlong`` gains a fourth capture (1,000 samples) with a burst at
  position 470, index 6 of its pass (below).
- **Other lane counts.** ``make bench-lanes`` runs every bench run in the simulator at 20 and
  24 lanes, on a copy of the top with the other default, and passes ``+lanes`` to the bench.

The resets keep an access in the first cycle after each of them ends: in ``test=core_reset``
the next capture is offered through the reset and is taken in the first cycle that
``s_axis_tready`` rises, in ``test=ring_reset`` a packet starts in the first ``ring_clk`` cycle
after the release, after each TAP reset (``test=tap``, ``test=mbist``) the TAP is stepped to
Run-Test/Idle at the first edge after the two with ``tap_tms`` high that the interface asks
for, and ``test=tap`` then reads IDCODE, and the MBIST clear is followed by capture 2 as above.

Commands
--------

Each command ran from the checkout with a results folder of its own, outside it (``$OUT``
below), and the checks of sign-off ran one at a time on four threads.

::

    signoff run signoff/bsync.toml -j 4 --only lock,design,bench --out $OUT/bench
    signoff run signoff/bsync.toml -j 4 --only faults --out $OUT/faults
    signoff run signoff/bsync.toml -j 4 --only coverage --out $OUT/coverage
    signoff run signoff/bsync.toml -j 4 --only mutants --out $OUT/mutants
    make bench-header-negative BUILD=$OUT
    make bench-lanes BUILD=$OUT

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 29 s
    PASS  faults       1 of 1 items passed, 59 s
    PASS  coverage     8 of 8 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 372 s

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - check block with 9 cycles only
     - this change
   * - bench runs passed at 16 lanes
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - bench runs passed at 20 and 24 lanes
     - not run
     - 18 of 24
     - 24 of 24
   * - simulation time of the twelve runs
     - 6.7 s
     - 10.2 s
     - 9.3 s
   * - ``seconds`` of the bench in ``design.json``
     - 12
     - 12
     - 16
   * - register stages that the latency fault needs
     - no fault
     - 2
     - 1
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - mutants, control logic
     - 16 of 20
     - 16 of 20
     - 17 of 20
   * - lines covered
     - 1,843 of 1,843
     - 1,864 of 1,864
     - 1,872 of 1,872
   * - branches covered
     - 816 of 816
     - 824 of 824
     - 826 of 826

The simulation time is the sign-off figure ``rtl_simulation_s`` of the bench run above. It
varied from 8.6 s to 10.7 s over the four bench runs made during this change on a shared
machine. The new capture adds 17,215 cycles to ``test=overlong`` (120,006 in all).
``seconds`` is raised to 16, which leaves 49% over the slowest of those runs and 72% over the
one above.

``make bench-header-negative`` passes: with the limit at 16,454 the sustained run fails with
``header of capture 0 16455 cycles after sample 639, limit 16454`` as its only error.

The latency fault
-----------------

``tests/faults/late_refinement_read.patch`` now adds one register stage on the running best's
valid flag, so the bank samples the first read at the 9th edge with no wait. Sign-off
reports it caught:

::

    caught by bench:run/test=sustained: %Error: bsync.sv:624: Assertion failed in
    bsync_tb.dut.a_latency_stages: 'assert' failed.

Every one of the twelve runs fails on ``a_latency_stages``. The earlier check allowed 9 cycles
in any case and passed this fault. The two-stage patch used before, applied by hand to a
copy, fails all twelve runs on ``a_latency_stages`` as well, which fires at the 9th edge
before the count reaches 10. With ``LATENCY_STAGES`` set to 9 in that copy, ``test=sustained``
fails on ``a_latency_limit`` instead, so each assertion was seen to fail.

Latency per run
---------------

From the sign-off bench run above, at 16 lanes. The first header is counted from sample 639;
that of ``test=noburst`` has no detection and takes one cycle more.

.. list-table::
   :header-rows: 1

   * - run
     - searches
     - worst count (cycles)
     - worst less waits
     - cycles waited
     - first header (cycles)
   * - sustained
     - 5
     - 8
     - 8
     - 0
     - 16,455
   * - single
     - 6
     - 8
     - 8
     - 0
     - 16,455
   * - noburst
     - 3
     - 8
     - 8
     - 0
     - 16,456
   * - short_stale
     - 4
     - 8
     - 8
     - 0
     - 16,455
   * - overlong
     - 4
     - 8
     - 8
     - 0
     - 16,455
   * - backpressure
     - 5
     - 8
     - 8
     - 0
     - 16,455
   * - slow_input
     - 2
     - 8
     - 8
     - 0
     - 16,455
   * - ring
     - 3
     - 8
     - 8
     - 0
     - 16,455
   * - core_reset
     - 3
     - 8
     - 8
     - 0
     - 16,455
   * - ring_reset
     - 3
     - 8
     - 8
     - 0
     - 16,455
   * - tap
     - 3
     - 8
     - 8
     - 0
     - 16,455
   * - mbist
     - 6
     - 8
     - 8
     - 0
     - 16,455

No first read waited in any run. Its bank is bank 0 of the half being refined, while the
input and the next search normally use the other half, and no case reaches the spare cycle.

Mutant 91
---------

The mutated register is the I sign flag of index 6 of a pass (lane 9 of the correlator). With
the mutant the running best takes that flag three cycles late, when the lane already holds the
sum of the first three products of the next pass. We made the same change by hand at each
index and ran it on the cases (all twelve runs at indices 0 to 7, four or five runs at the
others). The four bursts of the cases that failed are those whose next pass has the
other sign after three products. With two products position 300 of ``test=backpressure`` would
keep its sign, and with four position 60 of ``test=short_stale`` would change it and pass, so
three it is. One more burst changes sign and passes, because its I part is small (position 37
of ``test=sustained``). For hypotheses 0 to 2 the next pass reads the same samples with the
neighbouring hypothesis, and its partial sum keeps the sign of the winning correlation unless
the I part is small. After hypothesis 3 the next pass starts 16 positions later with
hypothesis 0, and its partial sum lies 132 degrees from the winning correlation (noise-free,
at position 470). A phase of 0.42 rad puts the correlation at 24 degrees, where the I part
(74,060) is the larger part of the correlation and the partial sum (-486) has the other sign.

``model/make_cases.py`` plants that burst in ``test=overlong`` and raises an error when the
sign of the next pass's first three products equals that of the winning I part, so a new
seed or stimulus cannot lose the property. The capture's offset and amplitude are given, so
the earlier captures of the case keep their samples. The mutant, made by hand in a copy,
fails ``test=overlong``:

::

    ERROR 1019544.8 ns, core cycle 119806: capture 3 word 14: expected 10001900c got 10001900e

Sign-off now reports mutant 91 caught by ``test=overlong``, which raises the control draw to
17 of 20. The draw is otherwise the same, and five survivors remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - finding
   * - 10
     - a delay-line bit of lane 4 inverted while the lane holds
     - restored from the shadow before the next shift
   * - 21
     - the TAP reset synchronizer's first stage stuck at 1
     - the host holds ``tap_tms`` high for two edges after ``tap_trst_n`` rises
   * - 93
     - ``deciding_done_q`` inverted for ``peak_q``
     - the inputs of ``peak_q`` are settled before the compare and held to the next result
   * - 103
     - the datapath clear sets ``folding_q``
     - a stray decision after the clear, which ``burst_control`` reads only in DECIDE
   * - 107
     - the datapath clear misses ``open_q``
     - ``open_q`` is already 0 whenever the clear is high

10, 21 and 93 are as in ``runs/bench_and_mutants.rst``. No port can show 103 or 107:

- **103.** After the clear ``folded_q`` pulses once, and if ``sum_last_q`` (no reset) still
  holds the last pass of the search before the test, a decision runs on stale registers and
  ``decision_valid`` pulses about 35 cycles after the clear. ``burst_control`` reads that flag
  only in its DECIDE state, which is entered only when a search releases its last
  accumulation, at least 11,264 cycles after a capture's first samples. The next real
  decision reloads ``detected``, ``peak_i`` and ``peak_q``, the noise and magnitude registers
  are reloaded at the next last pass, and the sums are cleared at the next first pass. No
  output differs, the burst taken right after the clear included.
- **107.** ``open_q`` is already 0 whenever the clear is high. MBIST leaves its HOLD state only
  when the datapath is idle, which needs ``open_q`` and ``ready_q`` low. From then on
  ``hold_input`` stays high up to and including the clear cycle, so no sample is taken and
  ``open_q`` stays 0. An abort in HOLD returns to IDLE with no clear.

At 20 and 24 lanes
------------------

``make bench-lanes`` ran the twelve runs at each lane count, and all 24 pass. Every output word
matched the model's, with the same packet and word counts as at 16 lanes. The worst count was
8, with no wait, in every run. The first header came 13,387 cycles after sample 639 at 20
lanes and 11,343 at 24, as the specification's sum gives (13,833 in ``test=noburst``, whose
first header has no detection and waits for the end of its capture).

Three runs failed at both counts before, on checks of the test sequence that assumed the
16-lane search:

- ``test=single`` and ``test=noburst`` rewrite set 1 while set 0 is searched. The 128 writes
  take about 15,700 cycles, longer than a search of 13,312 or 11,264 cycles. The bench now
  counts the writes acknowledged before the capture's header. It requires all 128 when the
  writes took less time than a search at the run's lane count, and at least one otherwise.
- ``test=mbist`` aborts a start that waits for capture 0 to leave the datapath. At 16 lanes
  the search still runs at the abort, and at 20 and 24 it has ended. The bench requires the
  header to be still outstanding only when the search should still run at the run's lane
  count, and now requires in every case that the packet of capture 0 is still incomplete,
  so that the start is still waiting.

The lane count reaches the bench as ``+lanes=N`` (16 by default), because it cannot be seen
at the ports.

.. list-table::
   :header-rows: 1

   * - run
     - 20 lanes
     - 24 lanes
   * - single, noburst, mbist
     - pass (failed before)
     - pass (failed before)
   * - the other nine
     - pass
     - pass
   * - set 1 writes during the search (``single``, ``noburst``)
     - 108 of 128
     - 91 of 128

Run at 24 lanes with ``+lanes=16``, ``test=single`` and ``test=mbist`` fail again on these
checks (``the search of capture 4 ended after 91 of the writes to set 1, in 15761 cycles``),
so the checks still act where the lane count gives them.

Not checked
-----------

- The assertions exist in the RTL only. Gate-level runs, and the whole sign-off, were not run
  on this change.
- The wait of the first read never occurs in the cases, so the count less waits has only
  been seen with no wait.
- The new check that capture 0 is still in the datapath at the MBIST abort was not seen to
  fail.
- The bench checks the header bound on the first detected header of each run only.
- The runs at 20 and 24 lanes used the simulator in four states, not Verilator, and sign-off
  was not run at those lane counts.
- Nothing holds ``+lanes`` to the LANES of the design under test. A wrong value makes the
  sequencing checks of ``test=single``, ``test=noburst`` and ``test=mbist`` misjudge, as the
  run with ``+lanes=16`` above shows.
