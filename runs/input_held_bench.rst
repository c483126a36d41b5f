Input held flag on the bench
============================

Release 1.2 adds the input held flag (``STATUS[4]``) and the layout revision in the ID
register's bits 7:0 (0x42535902). The RTL and bench changes are ``eco/rtl.patch`` and
``eco/bench.patch``, which ``make eco-sources`` applies to a copy in ``build/eco/src``. The
files in ``rtl/``, ``tb/``, ``model/`` and ``tests/`` are those of release 1.1, and
``make bench`` on them still passes. The reference model holds no ID or STATUS value, so it
needs no patch, and its own checks pass on the copy (``make eco-model-check``, 10 tests).

The flag is one register in the register file, as the specification's section Input held
flag gives it:

::

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_q <= 1'b0;
      end else begin
        held_q <= (s_axis_tvalid & ~s_axis_tready) | (held_q & ~held_clear);
      end
    end

``held_clear`` is high in the ``EXECUTE`` cycle of a captured write to ``STATUS`` with data
bit 4 set. ``s_axis_tready`` is ``u_input.ready_q``, which takes its first value at the first
edge after ``core_rst_sync_n`` releases, so it is low in the flag's first cycle.

Bench changes
-------------

The bench keeps its twelve runs. It follows the flag from the ports alone: it counts a hold
at every ``core_clk`` edge with ``s_axis_tvalid`` high and ``s_axis_tready`` low from the
third edge after ``core_rst_n`` rises, and notes the cycle at which each clearing write is
sent. Every STATUS read that ``ring_access`` makes is then judged on bit 4 when the holds make
the value certain, which was the case for every read in every run (below). Runs that read
STATUS without touching the flag (``single``, ``noburst``, ``short_stale``, ``mbist``) are
thereby checked too, with the flag set by their own holds.

.. list-table::
   :header-rows: 1

   * - run
     - added
   * - ``test=ring``
     - ID reads 0x42535902. Capture 0 is held at its first sample with capture disabled, and
       STATUS reads bit 4 set. A clearing write meets the hold, so the hold is in the clearing
       cycle, and bit 4 reads set. Once capture 0 is taken, a STATUS read with bit 4 in its
       ignored data, writes of bit 4 to ID and to the unknown address 0x12, and a STATUS
       write of all ones but bit 4 leave the flag, and a write of bit 4 clears it. Capture 1
       is held the same way and sets it again, and a last clear ends the run.
   * - ``test=core_reset``
     - The flag is set by a hold of capture 0 and read set just before the core reset in
       mid-capture. That reset is released with no sample offered, and a STATUS read sent in
       the first ring cycle after the release reads 0. The second core reset, in mid-output,
       is released with capture 2 offered, and the STATUS read sent in the first ring cycle
       after it reads 1: the hold in the core's first cycle counts.
   * - ``test=ring_reset``
     - The flag is set by a hold of capture 0 before the traffic. The packet sent in the first
       ring cycle after the first ring reset is now a STATUS read, whose bytes 3 to 6 would form
       a clearing write if the node lost bytes 0 to 2. The node dropped it whole, as a packet
       under way when its reset ends. A STATUS read after each reset reads the flag set, and so
       does the read at the end of the run.

The hold-wins case shows its outcome, but cannot tell the order apart from a clear followed by
a hold one cycle later. A hold ends only when ``s_axis_tready`` rises, and no port event lets
the bench end one in the clearing write's own cycle without breaking the stream's rule that a
sample stays offered. The order rests on the RTL and on the equivalence check of the ECO.

Runs
----

Each ran in this checkout (``build/`` is this worktree's own folder) with
``SIGNOFF_CORES=4``, one at a time:

::

    make bench SIGNOFF_CORES=4
    make eco-bench SIGNOFF_CORES=4
    make eco-coverage SIGNOFF_CORES=4
    make eco-mutants SIGNOFF_CORES=4
    make eco-model-check
    make eco-bench-negative SIGNOFF_CORES=4
    signoff run signoff/bsync.toml -D variant=eco -j 4 --only faults --out build/checks/eco-faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``make bench``, ``rtl/``)
     - release 1.2 (``make eco-bench``, patched copy)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - simulation, all runs
     - 9.2 s
     - 10.2 s
   * - STATUS reads with bit 4 judged
     -
     - 31 of 31 (ring 12, mbist 7, core_reset 3, single 3, short_stale 3, ring_reset 2,
       noburst 1)
   * - core cycles of ``ring``, ``core_reset``, ``ring_reset``
     - 113,296, 99,444, 87,369
     - 114,306, 99,886, 87,575
   * - cycles per symbol, burst interval
     - 8.0, 16,384
     - 8.0, 16,384
   * - coverage, lines and branches
     - 100% and 100% (release-2)
     - 100% and 100%, 1,877 lines and 828 branches
   * - mutants, all modules and control logic
     - 28 of 30 and 17 of 20 (release-2)
     - 28 of 30 (93.3%) and 17 of 20 (85%)

The base bench passed again after the fault moved to ``signoff/base.toml``. The mutants check
took 417 s. No mutant of its draw lies in the flag's logic, and its survivors are those of
release 1.1 (10, 21, 93, 103 and 107), which the README gives without an effect at the ports.
We did not draw again with another seed to aim at the new register.

``make eco-bench-negative`` copies the checkout without ``build/`` and ``.git``, takes the term
``&& captured_data[4]`` out of the clear in its ``eco/rtl.patch``, and runs the design and
bench checks there. The copy has no lock check, because the locked files lie outside a
checkout. Only ``test=ring`` failed, on the write of all ones but bit 4:

::

    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        16 of 17 items passed, 33 s
    ERROR 472067.0 ns, core cycle 55472: STATUS bit 4 reads 0, expected 1 from the holds at the ports
    ERROR 472067.0 ns, core cycle 55472: STATUS bit 4 reads 0 after accesses that do not clear it, expected 1
    BENCH FAIL

The planted fault (``tests/faults/late_refinement_read.patch``, one more register stage on the
running best's valid flag) now stands in both variants. Its eco entry runs ``make eco-sources``
in the fault's copy, and the faults check passed without a layout:

::

    PASS  faults       1 of 1 items passed, 66 s
    caught by bench:run/test=sustained: %Error: bsync.sv:626: Assertion failed in
    bsync_tb.dut.a_latency_stages

Not run here: the gate-level runs, equivalence and the rest of the eco variant's sign-off,
which need the ECO netlist and layout, and ``make bench-lanes`` and ``make bench-wait``, which
read ``design.json`` and therefore the release 1.1 sources.
