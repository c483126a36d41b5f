Bench and mutants
=================

The bench runs in sign-off (``signoff run signoff/bsync.toml --only lock,design,bench``) at
commit b9b13cf. All twelve runs pass, with the clock and reset items, and the twelve runs take
6.7 s of simulation together:

::

    PASS  bench        17 of 17 items passed
    figures: bench_cycles_per_symbol=8 bench_burst_interval_cycles=16384

The mutants check (``--only mutants``) passes its bars. Its survivors got better tests where
the ports can show them.

.. list-table::
   :header-rows: 1

   * - draw
     - before (commit 6019d1e)
     - after (commit b9b13cf)
   * - all modules
     - 26 of 30
     - 28 of 30
   * - control logic
     - 15 of 20
     - 16 of 20

The new checks read STATUS while a search and a refinement run and once idle (survivor 101,
``u_refinement.busy`` stuck at 0), send a weak burst whose correlation takes the derotation
scale's seventh shift (survivor 3, ``peak_i[9]``), and send a noise-only capture just under a
threshold written over the ring (survivor 27, bit 8 of ``abs_i_q``). Each was seen to fail on
its mutant.

Six survivors remain. None changes what the interface lets a port see:

- 10: a lane's delay-line bit inverted while the lane holds. Every held value is restored from
  the shadow before the next shift.
- 21: the TAP reset synchronizer's first stage stuck at 1. The host holds ``tap_tms`` high for
  two edges after ``tap_trst_n`` rises, so the TAP is in Test-Logic-Reset either way.
- 91: ``negative_i_q`` loaded every cycle. Its lane's sign is stable until the running best
  takes it. This reading of the mutated netlist was not proved.
- 93: ``deciding_done_q`` inverted for the peak and the detection flag, whose inputs are
  settled before the compare and stay until the next result.
- 103 and 107: a datapath clear that misses or sets a register. The clear comes only at the end
  of MBIST, which starts with every unit idle and no capture open.
