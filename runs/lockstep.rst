Lockstep with release 1.2
=========================

Release 2.0 changes the RTL for power and must keep release 1.2's function bit for bit. The
locked bench checks the ports at the points that the specification defines, so a change that
alters an output where the bench does not look, or a status value that it reads under a mask,
can pass it. ``make lockstep`` runs the head's RTL beside release 1.2's RTL on the bench's own
stimulus and compares the two every cycle.

How the check is built
----------------------

- Release 1.2's RTL is ``rtl/`` at commit faf7caf, read with ``git archive`` in the build folder
  with the file list of that commit's ``design.json``. Every module takes the prefix ``ref_`` at
  its declaration and at each instance. The target stops when a file's code (comments and
  strings left out) still names a module without the prefix, or when the count of renamed names
  differs from the count of changed lines. The head's copy has only its top renamed, to
  ``bsync_new``. Each copy is then elaborated alone, so that an instance left pointing at the
  other copy's module cannot pass. A clone without commit faf7caf stops the target with an
  error, so CI needs a clone that holds it.
- A generated wrapper named ``bsync`` carries the head top's parameters and ports, copied from
  ``rtl/bsync.sv``, and stops when release 1.2's top has other ports or parameters. The head's
  copy drives the outputs, so the bench judges the new RTL as before. Each copy has its own
  SRAM models.
- Every output is compared at both edges of ``core_clk``, ``ring_clk`` and ``test_clk`` (the
  clocks of ``design.json``), on the values sampled before the edge, and again 10 ps after any
  change, so that delta-cycle differences within one time step do not count. The compare is
  four-state (``!==``), so an X must be an X in both copies.
- Registers are the names that a module assigns in its clocked blocks. The hierarchy comes from
  the dump definitions of a 1 ns run of the lockstep build, with generate blocks and array
  elements included. Every register that both copies hold under the same hierarchical name and
  width is compared at every rising ``core_clk`` edge. On the head this is 592 registers,
  7,787 bits. Registers inside the SRAM models and kit cells are not compared.
- The first mismatch of each port or register, at an edge and settled, is reported with its
  time and both values, for 20 names at most, and every mismatch is counted. A run passes only
  with exit status 0, ``BENCH PASS``, ``LOCKSTEP PASS`` and no ``ERROR``, ``Assertion`` or
  mismatch line.

Run lockstep-1
--------------

``make lockstep`` at commit 99b71e1, where ``rtl/`` still equals faf7caf. The twelve runs went
six at a time with two simulator threads each, and the whole target took 67 s on the shared
machine. Seconds are the wall time of each run, compile included.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - core_clk cycles
     - ring_clk cycles
     - test_clk cycles
     - register compares
     - mismatches
     - seconds
   * - sustained
     - PASS
     - 120,088
     - 25,549
     - 20,439
     - 71,092,096
     - 0
     - 33
   * - single
     - PASS
     - 149,202
     - 31,742
     - 25,394
     - 88,327,584
     - 0
     - 32
   * - noburst
     - PASS
     - 90,682
     - 19,292
     - 15,434
     - 53,683,744
     - 0
     - 21
   * - short_stale
     - PASS
     - 104,022
     - 22,130
     - 17,704
     - 61,581,024
     - 0
     - 23
   * - overlong
     - PASS
     - 120,006
     - 25,531
     - 20,425
     - 71,043,552
     - 0
     - 31
   * - backpressure
     - PASS
     - 148,616
     - 31,618
     - 25,294
     - 87,980,672
     - 0
     - 36
   * - slow_input
     - PASS
     - 99,746
     - 21,221
     - 16,977
     - 59,049,632
     - 0
     - 24
   * - ring
     - PASS
     - 114,306
     - 24,318
     - 19,455
     - 67,669,152
     - 0
     - 24
   * - core_reset
     - PASS
     - 99,886
     - 21,251
     - 17,000
     - 59,132,512
     - 0
     - 19
   * - ring_reset
     - PASS
     - 87,575
     - 18,631
     - 14,905
     - 51,844,400
     - 0
     - 17
   * - tap
     - PASS
     - 87,652
     - 18,648
     - 14,918
     - 51,889,984
     - 0
     - 17
   * - mbist
     - PASS
     - 265,709
     - 56,529
     - 45,224
     - 157,299,728
     - 0
     - 24

Run lockstep-negative-1
-----------------------

``make lockstep-negative`` at the same commit takes ``&& detected`` out of the enable of the
detection count in the head's copy of ``burst_control.sv``, so every capture that reaches a
decision is counted. The bench reads ``STATUS`` for its flag bits only, and passed all twelve
runs on the faulty copy. The lockstep check failed four of them (single, noburst, short_stale,
overlong), with 173,311 mismatches in all. In three runs a later ``STATUS`` read carried the
wrong count to ``ring_out_data``. In overlong no read followed, and only the register compare
saw the fault. From the noburst log:

::

    LOCKSTEP MISMATCH 430559.195 ns, core_clk rise, u_control.detection_count: new 01, reference 00
    LOCKSTEP MISMATCH 771103.865 ns, core_clk rise, u_registers.response_data: new 03000300, reference 01000300
    LOCKSTEP MISMATCH 771587.010 ns, settled, ring_out_data: new 03, reference 01
    LOCKSTEP MISMATCH 771588.935 ns, core_clk rise, ring_out_data: new 03, reference 01

The same target also shows the other checks stopping on a faulty input of their own: a commit
that is not in the clone, a module list without ``sync_cell`` (the rename check stops at
``rtl/sync_cell.sv``), and a reference copy of ``tap.sv`` whose ``sync_cell`` instance keeps its
old name (the lone elaboration fails). A release 1.2 top with ``scan_out`` renamed stops the
wrapper with "the ports of the two tops differ" (added and run at commit 99fc0c9, where the
rest of the target gave the same figures).

Limits
------

- The check sees only the bench's stimulus, at 16 lanes and with the bench's clock phases. A
  difference that no run provokes is not found.
- Registers that release 2.0 renames, moves or resizes drop out of the register compare, and
  ``registers.log`` lists them. Combinational nets, clock gate latches and SRAM contents are not
  compared. A register that keeps its name but is meant to hold other values (a data register
  that no longer loads while invalid, say) will fail the check and must be judged by hand.
- Four-state equality is strict. An output or register that the new RTL takes out of X earlier
  than release 1.2 fails the check, even where no receiver reads it.
- The check is not part of sign-off, and ``lockstep-negative`` is not in CI.

Release 3.0
-----------

From release 3.0 the reference is release 2.0's RTL (commit f0e1bd1), and every bench run is
clocked at 7.40 ns. Run lockstep-2 (``make lockstep`` with the change of commit 9a23ace): 597 common registers
(7,792 bits), none renamed, resized or only in one copy, and 12 of 12 runs passed with no
mismatch, from 92,350 core cycles (``ring_reset``) to 279,355 (``mbist``). The head's RTL differs
from release 2.0's only in a comment, so nothing else was expected.
