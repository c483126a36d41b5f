First refinement read waiting for its bank, and lane counts under 16
=====================================================================

The search-to-refinement assertions allow a ninth cycle when the first refinement read waits
for its bank, and no bench run had ever waited. We worked through the bank rules of the RTL to
see whether a wait can happen. It can, so ``test=slow_input`` now makes one, and the
assertions stay as they were. No file in ``rtl/`` changed, so synthesis was not rerun.

Can the first read wait?
------------------------

The first read asks for the word of the detected position, which lies in bank 0 of the half
because positions end at 511. ``request_grant`` in ``sample_buffer`` gives way to an input
write and to a search read of that bank.

- **Search.** The search reads only bank 0 or 4, the first bank of the half it searches. The
  words of a search are all granted before its last accumulation, because each is used in a
  pass that ends before it. The next search, and the fetch and shadow preload ahead of it,
  take their half from ``next_half``, which points to the other half from the start of the
  current search. Once the next search has started, ``next_half`` points back, but
  ``next_present`` stays low for the half of the first read, whose ``searched_q`` is set and
  whose ``in_use_q`` is cleared only by its result. So the search never holds the bank, which
  ``a_one_reader`` also asserts in every run.
- **Input.** A capture is still writing bank 0 at the last accumulation when samples 640 to
  1,023 come slower than the search, that is at more than about 43 cycles a sample on
  average at 16 lanes, or after a pause. A write comes with every odd sample and with the last
  one. The interface allows at most one sample every four cycles, so writes to the bank are at
  least four cycles apart and the read waits at most one cycle.

A wait of one cycle is therefore possible with a legal input, and nine cycles is the bound.

The bench case
--------------

``test=slow_input`` sends capture 0 at one sample every 8 cycles and holds sample 1,001 (odd,
word 500 of bank 0) until the cycle that puts its write on the bank in the cycle of the first
read request. The bench derives that cycle from sample 639 and the search length of the lane
count (``FIRST_READ_WRITE_LEAD``, 15 cycles after the search, found with a scratch copy of the
bench that printed the grant), and flags the run if the sample is taken at any other cycle.
Capture 1 follows at one sample every 5 cycles as before. The stimulus and expected files are
unchanged, and the output is compared word by word with the model's as in every run.

.. list-table::
   :header-rows: 1

   * - ``test=slow_input``
     - before
     - after
   * - searches
     - 2
     - 2
   * - worst count (cycles)
     - 8
     - 9
   * - worst less waits
     - 8
     - 8
   * - cycles waited
     - 0
     - 1
   * - packets and words compared
     - 2 and 186
     - 2 and 186
   * - core cycles
     - 86,243
     - 99,746
   * - first header after sample 639
     - 16,455
     - 16,455

Sign-off reads only the bench verdict, so ``make bench-wait`` runs ``test=slow_input`` in the
simulator at 16, 20 and 24 lanes and requires the line
``search to refinement: 2 searches, worst 9 cycles, worst 8 less waits, 1 waits`` and a pass:

::

    16 lanes: search to refinement: 2 searches, worst 9 cycles, worst 8 less waits, 1 waits
    20 lanes: search to refinement: 2 searches, worst 9 cycles, worst 8 less waits, 1 waits
    24 lanes: search to refinement: 2 searches, worst 9 cycles, worst 8 less waits, 1 waits
    the first refinement read waited one cycle at 16 20 24 lanes

``make bench-wait-negative`` moves the write one cycle late with ``+first_read_lead=16``. The
run passes with ``worst 8 cycles, worst 8 less waits, 0 waits``, and the check fails on it as
it should.

Checks
------

Each ran from the checkout on four threads, with a results folder of its own.

::

    make bench coverage mutants SIGNOFF_CORES=4
    signoff run signoff/bsync.toml -j 4 --out build/checks/faults --only faults
    make bench-wait
    make bench-wait-negative

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 25 s
    PASS  coverage     8 of 8 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 344 s
    PASS  faults       1 of 1 items passed, 58 s

The bench took 8.8 s of simulation (``rtl_simulation_s``) against the 16 s in ``design.json``.
Every other run counts 8 cycles with no wait, as before. Lines (1,872 of 1,872) and branches
(826 of 826) are all covered, and the mutants are 28 of 30 and 17 of 20 with the same five
survivors as in the closure record (10, 21, 93, 103 and 107). The fault
``late_refinement_read`` is still caught, first by ``test=sustained``:

::

    caught by bench:run/test=sustained: %Error: bsync.sv:624: Assertion failed in
    bsync_tb.dut.a_latency_stages: 'assert' failed.

With the fault, ``test=slow_input`` fails on ``a_latency_stages`` as well, at its first read.

Lane counts under 16 (run lanes-12-8)
-------------------------------------

The specification's Sizes section now says why 8 and 12 lanes were not candidates. The
sustained run was made on copies of the RTL at those counts with the bench-lanes machinery:

::

    make bench-lanes BENCH_LANES="12 8" BENCH_TESTS=sustained BENCH_LANES_DIR=build/bench-lanes-12-8

Both runs fail, as they should, and the target ends on its count of passing runs.

::

    12 sustained FAIL 8 8 0 22083
    8 sustained FAIL 8 8 0 32831

At 12 lanes:

::

    ERROR 478496.0 ns, core cycle 56228: header of capture 0 22083 cycles after sample 639, limit 16455
    FIGURE cycles_per_symbol 8.687
    FIGURE burst_interval_cycles 22016

The header interval is the search length, 43 groups of 512 cycles. The first header comes at
22,016 + 12 + 55 cycles, the sum of the header latency table. A run with ``+trace`` shows the
fourth and fifth captures waiting 1,137 and 5,893 cycles at their first sample, while the
first three are taken at once into free halves. Every word that came out matched the model's.
At 8 lanes the first header comes 32,831 cycles after sample 639 (32,768 + 8 + 55), four of
the five packets match the model, and the watchdog ends the run at 190,000 cycles.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - search (cycles)
     - longest header interval
     - first header after sample 639
   * - 8
     - 32,768
     - not reached (watchdog)
     - 32,831
   * - 12
     - 22,016
     - 22,016
     - 22,083
   * - 16 (sign-off bench above)
     - 16,384
     - 16,384
     - 16,455

Not checked
-----------

- An input faster than the interface allows can make the read wait twice. In a scratch copy of
  the bench, capture 0 of ``test=slow_input`` was cut to 1,001 samples and sent at one sample a
  cycle, with samples 999 and 1,000 in the two cycles from the first read request. The count
  reached 10 with two waits, and ``a_latency_limit`` failed. No bench run sends that input.
- The wait was seen in RTL simulation only. Gate-level runs and the whole sign-off were not
  run on this change.
- ``FIRST_READ_WRITE_LEAD`` holds only while the search starts at sample 639 of an idle block.
  The run flags a sample taken at another cycle, but ``make bench-wait`` is what shows the
  wait itself.
- The runs at 8 and 12 lanes ran ``test=sustained`` only, in the simulator in four states, not
  in sign-off.
