bsync design review
===================

Before design work started, we checked the architecture of ``bsync`` against the
requirements. We worked concrete cases through it and recomputed its budgets. Every finding
below comes with a case that fails on the unfixed plan, and the specification carries each
fix. A bench run is named by its case (``test=single`` is the run ``+test=single``). A
finding marked pending has no run in the repository that covers it yet, and the entry says
what is missing.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1. A short capture or a stalled output lets the next capture overwrite a half in
       use.
     - A full capture, then one of 100 samples, then a full one at the peak rate. A search
       takes 16,384 cycles whatever the length, so the third capture rewrites half A while
       the first is still refined. A decoder stall of about 45,000 cycles does the same.
     - serious
     - A half is free once its refinement has ended or its search found no burst. At the
       first sample of a capture ``s_axis_tready`` stays low until the target half is free.
     - ``test=short_stale``, ``test=backpressure``, and a check in every bench run that
       no capture enters its half before the capture two earlier can have freed it
   * - R2. At 16 lanes the correlator has no slack, and the planned figures could not show
       it falling behind.
     - A sequencer that loses 12 cycles between searches overruns the buffer after about
       940 captures. A short run never stalls, and the first-to-last accumulation still
       reads 16,384 cycles.
     - serious
     - The first group of the next search is loaded during the last group of the current
       one. The testbench reports ``burst_interval_cycles``, the longest interval between
       header words, and the sign-off goal holds it to 16,384.
     - ``test=sustained`` and its goal
   * - R3. The unit of a search position was not defined.
     - With positions in samples, the two sample-phase hypotheses repeat neighbouring
       positions. With positions in symbols, the search needs samples up to 1,150, in a
       bank that is never searched.
     - serious
     - A position is a sample offset from 0 to 511. The sample phases are the symbol grid
       and a quarter symbol later. A search reads samples 0 to 638 only.
     - ``test=single`` (sample phase 1), ``test=sustained`` (all four hypotheses, bursts at
       positions 0 and 511)
   * - R4. Short and overlong captures were searched and refined outside their own samples.
     - A 300-sample capture lands over an older one whose sync is at position 400 and
       reports that sync. At 20 and 24 lanes the last group runs past position 511. A
       capture without ``s_axis_tlast`` runs past 4,096 samples into data in use.
     - serious
     - Positions past L - 128 and past 511 are masked, and the refinement never reads past
       sample L - 1. A capture is ended at 4,096 samples and flagged, and later samples
       are dropped up to ``s_axis_tlast``.
     - ``test=short_stale``, ``test=overlong``. The mask past 511 acts only at 20 and 24
       lanes, so ``make bench-lanes`` runs every bench run on the RTL at those counts
       outside sign-off, with ``+lanes`` giving the bench the search time. All 24 runs
       pass, and every output word matches the reference model (runs/closure_bench.rst).
   * - R5. A ring reset alone could replay or tear a register access and break the packet
       framing.
     - A ring reset between the core's capture of a request and its acknowledge leaves the
       request in the core half, which then executes it. A packet in the first cycle after
       the release loses bytes, and a later zero byte is parsed as a hop count of zero.
     - serious
     - The ring reset also clears the core half of the crossing, through a ``reset_sync``
       on ``core_clk``. After its reset the node takes a packet only after
       ``ring_in_valid`` has been low for a cycle. A core reset drops the pending request
       and answers with status 3.
     - ``test=ring_reset``, ``test=core_reset``
   * - R6. MBIST start and abort broke the macros' rule on ``A_BIST_EN``.
     - The macro datasheet allows no access in the cycle before or after ``A_BIST_EN``
       changes. A start from the TAP lands next to a search read, and a TAP reset clears
       the enable asynchronously in the middle of a March element.
     - serious
     - A ``core_clk`` register drives ``A_BIST_EN``, and ``A_MEN`` and ``A_BIST_MEN`` are
       low a cycle before and after every change. A start waits for an idle datapath, and
       a TAP reset is a synchronized abort that ends the same way.
     - Assertion of the rule in ``sram_512x32`` and ``sram_256x32``, ``test=mbist`` (a
       start in mid-capture and a TAP reset during the test), which also passes in gate
       simulation on the routed netlist (sign-off run signoff-6)
   * - R7. The floorplan sketch did not fit its own outline.
     - A west column with the reference macro beside four banks takes 2,083 um of the
       2,170 um width, and the output pair beside the field needs 237 to 417 um more. With
       the stock 40 um halo the bank row alone is 2,283 um.
     - serious
     - The reference macro moves to the north band, a west lane of at least 60 um carries
       the search bus, the output pair sits above the east end of the field, halos are
       10 um, and the outline has a width floor of 1,851 um.
     - ``scripts/check_floorplan.py`` in CI, the placed run
   * - R8. Two feed bars on TopMetal1 along the north edge shorted VDD to VSS.
     - Every strap of the outer rail crosses the inner rail's bar on the same layer.
     - serious
     - There are no bars. VDD and VSS straps alternate on TopMetal1 over the full height,
       five straps of each rail carry a north pin, Metal5 spreads the current, and the
       straps and vias at the taps are sized for a fifth of the rail current at 1.25 times
       workload power.
     - signoff-6: grid and routing pass with no short, the IR run fed at the ten pins reads
       2.83 mV, and our electromigration script passes (worst via at 83.6% of the limit). The
       first grid had failed it in signoff-5, with Via1 to Via3 up to 737%.
   * - R9. The single-port reference store had no free cycle for ring writes.
     - With a reference word read every cycle, back-to-back searches use the port in every
       cycle. A pattern write then never completes, or it takes a sample from every lane.
     - serious
     - A word holds four samples of one hypothesis, so a search reads the store once in
       four cycles. A write to the set not in use takes a free cycle, a write to the set in
       use is refused with status 1, and the sets swap only between searches.
     - ``test=ring``
   * - R10. The TAP reset synchronizer ignores the first two ``test_clk`` edges after
       ``tap_trst_n`` rises.
     - A host that leaves Test-Logic-Reset at once loses its first TMS bits.
     - minor
     - The interface requires ``tap_tms`` high for two edges after the release.
     - ``test=tap`` (IDCODE read right after the reset)
   * - R11. In capture the ring registers ran on the free-running ``ring_clk``.
     - The capture pulses on ``core_clk`` have no fixed phase to ``ring_clk``, so the ring
       registers capture at an arbitrary time.
     - minor
     - The ring tree's ``clock_mux`` selects ``test_clk`` whenever ``test_mode`` is high.
     - The scan shift simulation through all eight chains of the routed netlist, and
       capture-mode timing at both corners in signoff-6.
   * - R12. A core reset can cut an output packet short without ``m_axis_tlast``.
     - A core reset in the middle of a packet leaves the decoder with an open packet.
     - minor
     - None, because the reset clears the queue. The interface states the cut, and a word
       with ``m_axis_tuser`` high always opens a new packet.
     - ``test=core_reset``
   * - R13. An AXI4-Stream master cannot take ``m_axis_tready`` through a register alone.
     - With ready registered first, the master reacts a cycle late and loses or repeats a
       word when the decoder drops ready for one cycle.
     - minor
     - ``m_axis_tready`` drives only the output register's load enable and the skid
       buffer's select.
     - ``test=backpressure`` (random ready), and the 4.3 ns budget in the timing of
       signoff-6.
   * - R14. The search length and the search-to-refinement count were wrong.
     - 262,144 / 20 is 13,107.2 cycles, but 512 positions need 26 groups of 20 lanes. The
       latency count left out the macro's own clock edge.
     - minor
     - A search takes 128 x 4 x ceil(512 / LANES) cycles (13,312 at 20 lanes, 11,264 at
       24). The count includes the macro edge, which makes 8 of the 9 cycles.
     - Assertions in ``bsync`` count the search-to-refinement latency in every bench run.
       They fail above 9 cycles, and above 8 once the cycles in which an input write or
       the search held the bank of the first read are taken off. Every run counts 8 except
       ``test=slow_input``, whose first read waits a cycle for an input write and counts 9,
       and ``make bench-wait`` holds that run to the wait at 16, 20 and 24 lanes. The
       specification shows that the search never holds that bank and that an input write
       holds it for one cycle at most. The bench holds the first detected header of every run to the
       specification's 16,455 cycles, which ``test=sustained`` meets exactly. The fault
       ``late_refinement_read`` (one added register stage) in sign-off and the targets
       ``bench-header-negative`` and ``bench-wait-negative`` show each check failing.
   * - R15. The estimates of ``ml_search`` and ``sample_buffer`` were low, and the hold
       buffers at the macro pins were missing.
     - About 450 address and data pins at the macros need added delay for hold.
     - minor
     - The estimates are revised, and the trial synthesis decides. The slow corner sets the
       hold delay at those pins (see Port budgets in the specification).
     - The trial synthesis count, and hold at every corner in signoff-6 (worst +0.028 ns)
   * - R16. March C- on four field banks at once draws about 3.7 times the functional field
       current at the far end of a feed from the north only.
     - MBIST on banks 0 to 3 together, on the south side of the field.
     - minor
     - The MBIST tests one field bank at a time, alongside at most one 256x32 macro.
     - ``test=mbist``. No run measures the test current.

Specification
-------------

A second pass worked six more cases through the plan. All of them held, and the
specification was fixed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1. The refinement can overtake a slower input and decode stale samples.
     - A capture sent at one sample every eight cycles. The refinement reads one sample a
       cycle and catches up with the input long before the capture ends, then reads words
       of the previous capture.
     - serious
     - The refinement waits for words that are not yet written, the input write goes
       first on a shared bank, and the refinement ends at the recorded last sample.
     - ``test=slow_input``
   * - S2. An MBIST start in mid-capture hangs the block.
     - The start holds ``s_axis_tready`` low while a capture is open, so the capture never
       ends and the datapath never becomes idle.
     - serious
     - The open capture is completed up to ``s_axis_tlast``, and only new captures are
       held.
     - ``test=mbist``
   * - S3. A ring reset clears a live core-side request asynchronously and can tear a
       register write.
     - The reset asserts while the core writes a register from the captured address and
       data, and some bits change during the write.
     - serious
     - The captured address, data and write enable have no reset. The ring reset reaches
       ``core_clk`` through a synchronizer and acts as a synchronous clear after the
       captured access.
     - ``test=ring_reset``. The tear cannot show in RTL simulation, and the structure is
       what prevents it. Sign-off's crossings check passes it on the routed netlist
       (signoff-6, 13 of 13 items).
   * - S4. A long output stall lets the next search overwrite a waiting result.
     - The decoder stalls, both output queue macros fill and the refinement waits. The
       next search ends and replaces the result that has not been refined.
     - serious
     - The search holds its last accumulation until the refinement is idle and an output
       queue macro is free.
     - ``test=backpressure``
   * - S5. The header carries the overflow flag before overflow can be known.
     - A detected header leaves when the search ends, which for a slow input is before
       sample 4,096 arrives.
     - serious
     - The flag of a detected burst is in the trailer. A header without detection is held
       until its capture ends, so it can carry the flag.
     - ``test=overlong`` (input at one sample every five cycles)
   * - S6. Scan shift breaks the macros' ``A_BIST_EN`` rule.
     - Shifting puts arbitrary values on the registers behind ``A_BIST_EN``, ``A_MEN`` and
       ``A_BIST_MEN``, so a macro sees an access next to an enable change.
     - serious
     - While ``test_mode`` is high, ``A_MEN`` and ``A_BIST_MEN`` are held low at every
       macro, after the last scanned register.
     - The structure of the SRAM wrappers and their assertion, and the scan shift
       simulation on the routed netlist, which watches all 11 macros and sees neither enable
       rise over 2,856 shift cycles.

Spare cells
-----------

The plan for the spare cells was reviewed against the requirements and the draft Spare cells
section of the specification alone, with the aim of breaking it. Each finding was then checked
on the layout. The runs are those of the spare cells' record (runs spares-1 and spares2-1 to
spares2-timing-1).

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - SP1. The pitch rested on Liberty delays at a fixed input transition.
     - A register at a tile corner has two legs of 200 um. The table charged the wire 0.47 ns,
       but the two trials of the first round rose 4.2 ps a micron from 198 to 300 um, against
       the table's 2.7.
     - serious
     - The cost was measured with a spare NAND moved from 0 to 400 um of one register: 3.09 ps
       a micron, 0.61 ns at 200 um and 0.78 ns with the gate. The pitch stays 200 um with an
       allowance of 0.78 ns, which 7,654 of the 7,658 register D pins have at the slow corner.
       An allowance of 0.5 ns would need 160 um and 3.1% of the cells.
     - ``make spare-reach`` (sweep and slack shares), run spares2-1
   * - SP2. The one-cycle reach left out wire RC, the transition at the far end and the setup
       at a slow transition.
     - An ECO leg of 1,500 um, which the specification gave as the reach.
     - minor
     - Measured at 1,400 and 1,500 um: the transition at D is 2.57 and 2.77 ns against the
       2.507 ns limit, so the reach is about 1,370 um without the buffer. At 1,400 um the detour
       takes 5.10 ns and the setup 0.77 ns, which leaves 2.39 ns of slack, so the transition and
       not the cycle binds.
     - ``make spare-reach`` (points at 1,400 and 1,500 um), run spares2-1
   * - SP3. ECOs at 300 to 400 um are ordinary, and the buffer serves one leg.
     - A fifth NAND, a used nearest cluster or three registers at the north-east corner take
       the second or third cluster.
     - minor
     - The second cluster lies within 257.5 um of 99% of the registers and the third within
       350.1 um, and 107 and 2,128 registers lie beyond 250 um of them. From the pitch on the
       cluster's buffer repeats the leg back (0.42 against 0.61 ns at 200 um, 0.69 against
       1.18 ns at 400 um), and the leg out stays on the register's own drive.
     - ``make spare-reach`` (second and third cluster, points 200b to 1500b), run spares2-1.
       The release 1.2 ECO (run eco-5, ``make eco-report``) has two legs beyond the pitch, each
       through its cluster's buffer: ``eco_hold_n_leg`` 409.3 um, slack 2.928 ns slow and
       0.190 ns fast, and ``eco_clear_n_leg`` 218.7 um, 4.570 and 0.609 ns. After it, every
       register lies within 200.0 um of a cluster with a free NAND. Pending: the three-register
       case at the north-east corner was not timed.
   * - SP4. A qualifier on an enable drives a net of up to eight pins, not one.
     - A spare NAND at 200 um drives an enable of eight pins, or a clock gate's enable, whose
       required time is earlier by the tree below the gate.
     - minor
     - None in the cluster. A leg longer than the pitch goes through the buffer, and the ECO's
       own timing run judges the net.
     - Pending: no trial of an eight-pin enable or of a clock gate's enable was timed. The
       release 1.2 ECO's gates drive one or two pins each, so it does not show the case.
   * - SP5. A spare input on the wrong rail.
     - Each tied pin moved to the other rail.
     - none
     - Only leakage changes, and a register with ``RESET_B`` high stays unknown. The ``CLK``
       reason now rests on a defined, quiet pin, since an ECO changes masks. The XOR's rail is
       given at the slow corner (1,243 pW high, 674 pW low) and stays high because the tie-lows
       are full. A cluster leaks 10.50 nW at the slow corner.
     - ``make reset-sim``: all 154 spare registers known after time zero;
       ``make reset-sim-negative``: one with ``RESET_B`` tied high stays x (run spares2-1)
   * - SP6. The tie cells were at or near their fanout limit.
     - A NAND used with one input high and the mux's ``S`` high in the same cluster put nine
       loads on the tie-high.
     - minor
     - Four tie cells of seven loads each, so every tie net keeps one free load. The ECO rules
       cap a tie net at eight loads in its own cluster, and a gate used as an inverter takes
       its other input from its own signal.
     - ``make spare-reach``: eight loads on each high tie net after the trials (run
       spares2-1). In the release 1.2 ECO no used input stays on a tie; the tie nets of the
       three used clusters keep 1 to 7 loads (``make eco-report``, run eco-5), and the ECO stops
       on any changed net above eight. Pending: capacitance after a second high-tied pin was not
       checked, since no ECO has tied one.
   * - SP7. A spare register on a clock leaf can break the fanout limit and the hold of a new
       synchronizer.
     - A ninth sink on a full leaf, or the two stages of a synchronizer on two leaves.
     - minor
     - The ECO rules ask for a leaf with a free slot and put both stages on one leaf with two.
       Of 1,162 leaves 229 have eight sinks and 470 seven, and every cluster has a leaf with two
       free slots within 214.3 um (half within 35.9 um).
     - ``make spare-reach`` (leaf sinks, nearest free leaf), run spares2-1. The release 1.2
       ECO clocks its register on ``clknet_leaf_78__1673_``, which goes from 6 to 7 sinks, and
       at the fast corner its D, its scan input and its successor's scan input hold by +0.190,
       +0.214 and +0.181 ns (``make eco-report``, run eco-5); ``core_clk`` skew stays 0.391 ns
       slow and 0.172 ns fast with 7,513 sinks (``make check-clocks``). Pending: the fast-corner
       hold of a split synchronizer was not timed.
   * - SP8. The 154 unclocked spare registers might be unconstrained endpoints.
     - The ``D`` and ``RESET_B`` pins of registers whose clock is a tie.
     - minor
     - None needed. The tie constants leave nothing unconstrained, and the constraints carry
       no exception for the spares.
     - Sign-off's constrained (33 of 33), slack (81 of 81) and electrical (37 of 37) checks in
       every mode, run spares2-timing-1
   * - SP9. The spare registers were not protected, and the chain stitch had no group for them.
     - A pass that removes unloaded cells, or the stitch putting a register with a tied clock
       among the flops of ``test_clk``.
     - minor
     - The stitch leaves every ``spare_`` cell out by name. The registers stay free of
       dont_touch because the tree builder has been seen to stop on one, and no step of the
       flow removes a register.
     - ``make spare-reach``: 1,309 spare cells, 154 sg13g2_sdfrbp_1, no cluster incomplete;
       ``make check-floorplan`` and its negative target: 8 chains of 951 and 952 flops, 154
       spare registers off them (run spares2-1)
   * - SP10. A register added by an ECO was not a scan flop, against full scan.
     - A held flag added by an ECO is unknown to the pattern generator and masks the faults of
       the cone it enables.
     - minor
     - The spare registers are sg13g2_sdfrbp_1 with ``SCD`` and ``SCE`` tied low, and an ECO
       stitches a used one into a chain.
     - ``make check-floorplan``, ``make scan-sim`` and their negative targets (run
       spares2-1). The release 1.2 ECO stitches its register into chain 0 (952 flops, the others
       951 and 952), and the scan shift simulation of the ECO netlist passes through it. Pending:
       the fault simulation of the ECO netlist was not run.
   * - SP11. The ECO rules conflicted with the design's reset, clear and crossing scheme.
     - A bit added to the ring crossing's captured data would get a reset. A handshake bundle,
       a pulse or a value of several bits would be synchronized bit by bit. A state bit would
       miss the synchronous clears, a new reset synchronizer would take the synchronized reset,
       and a new macro enable could escape the ``test_mode`` hold-off.
     - serious
     - The ECO rules cover each case: ``RESET_B`` high through the tie-high where the design
       has no reset, the clear through D, the crossing schemes, the raw reset at a new reset
       synchronizer, and macro enables behind the hold-off.
     - The release 1.2 ECO's register takes the core's synchronized reset from the tree of
       ``response_data[4]`` and crosses no domain; sign-off's crossings check (13 of 13) and the
       bench pass on it. Pending: no ECO of the ring crossing or of an MBIST abort was
       simulated.
   * - SP12. Clusters lie in both macro channels, at pin edges and in the west lane.
     - The clusters are fixed where the macro-pin registers and the hold cells must sit.
     - minor
     - None. With clusters there, the first round had no more hold cells in front of the pins
       (162, 113, 29 and 36 against 176, 143, 29 and 38 in release-1) and no less port slack
       (``m_axis_*`` 2.176 against 2.167 ns). The west lane takes a folded cluster.
     - The final DEF and sign-off timing of release-1 and spares-1, and ``spare_cells.txt`` of
       spares2-1
   * - SP13. The reach is a placement distance, and a routed ECO net meets congestion and the
       antenna rule.
     - An ECO net of 200 to 400 um routed in the tracks left in a channel, ending on a NAND
       input.
     - minor
     - Two antenna diodes per cluster, which an ECO moves onto a long net.
     - ``make eco-report`` on the release 1.2 ECO (run eco-5): 37 nets rerouted, the longest
       new ones ``eco_hold_n_leg`` (409.3 um, partial antenna ratio 19.6) and
       ``eco_clear_n_leg`` (218.7 um, 173.3); no antenna violation; the worst slack of a new net
       2.928 ns at the slow corner and 0.181 ns at the fast one.
   * - SP14. The checks, equivalence and names were specified for unused spares only.
     - A clocked spare fails the floorplan check, and a second ECO cannot tell used spares
       from free ones.
     - minor
     - The ECO rules keep a used-spare list next to ``spare_cells.txt``, which the next ECO
       and the floorplan and clock checks read, and take ``except`` in ``[frozen]`` as a
       placement exception only. The name gives the tile, the list the place.
     - Our floorplan, clock, scan enable, reach, scan shift and reset checks read the list
       named in ``SPARE_USED``. Each has a negative case with a list that names a free or a
       missing spare. ``make signoff`` runs them on the release 1.2 ECO layout with its list
       (13 used cells in 3 clusters); the reach check failed on eco-4, which used a cluster's
       last NAND, and the ECO script was changed for it.
   * - SP15. Share, leakage, IR and electromigration.
     - None: the spares are a small share and toggle nothing.
     - none
     - Restated for 17 cells: 1,309 cells, 1.92% of the cells and 1.96% of the cell area,
       0.81 uW at the slow corner and 0.21 uW at the typical one.
     - ``make spare-reach`` (count), run spares2-1. Run release-3 judged the release 1.2 ECO
       layout, with 13 spares used: 90.48 mW in the workload window (the release 1.1 layout
       90.47 mW), a drop of 3.54 mV, and Via4 at 90.9% of our EM limit, the same worst item as
       without spares.

Release 1.2 ECO
---------------

The plan of the first metal-only ECO (doc/eco.rst, with the choices of the first trial, run
eco-1) was reviewed against the requirements, the specification and the interface note alone,
with the aim of breaking it. Each finding was then answered on the layout or in the bench. The
targets named below (``make eco-bench``, ``make eco-report`` and the rest) belong to release
1.2's commit 0847a83 and left the flow with release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1. Equivalence would be proved on a new synthesis, not on the ECO layout.
     - A wrong tap or a swapped mux input passes.
     - none
     - The plan was unclear. Sign-off writes the netlist of the ECO layout itself and compares
       it with the resynthesized patched RTL (equiv) and with the patched RTL (rtl); the flag
       register needs no map. The plan now says so.
     - Sign-off's equiv and rtl checks of the eco variant (runs eco-signoff-1, signoff-11,
       release-3)
   * - E2. The clear has no ring-ready or abandon term.
     - A STATUS write that a ring reset abandons still clears the flag.
     - minor
     - By design: the clear uses the register file's own write strobe, which writes ``CONTROL``
       and every other register the same way, so the flag behaves as any register would.
     - The tap finder's function of exec_write, and sign-off's rtl check
   * - E3. A write whose ``EXECUTE`` lasts several cycles could lose a hold.
     - A hold in one cycle of a long clearing write, cleared the next.
     - none
     - ``EXECUTE`` lasts one cycle for every address but ``PATTERN_DATA`` (register file RTL),
       so a clearing write has one cycle, stated in the plan.
     - ``make eco-bench`` (hold and clear in one cycle)
   * - E4. The interface note did not give the new function.
     - The bench, written from the note, would call 0x02 an error.
     - serious
     - The interface note and the specification give ``STATUS`` bit 4, its set and clear rules
       and ``ID`` bits 7:0 from release 1.2.
     - doc/interface.rst, doc/spec.rst; ``make eco-bench``
   * - E5. The outcomes where requests meet on the flag were not written.
     - A hold with a read, with a clearing write, in the first cycle after a core reset, during
       MBIST, a ring reset during a clearing write.
     - minor
     - The interface note gives each (Where requests meet), and the bench runs a hold and a
       clear in one cycle, a core reset and a ring reset in mid-traffic, and a ``STATUS``
       access in the first cycle after each reset.
     - ``make eco-bench``, runs/input_held_bench.rst. Pending: that the hold wins over a clear
       in the same cycle cannot be told from the ports apart from a set in the next cycle, and
       rests on the rtl and equiv checks.
   * - E6. The hold term assumes that ``s_axis_tready`` is ``u_input.ready_q``.
     - A port driven by more than the register would disagree with the flag.
     - none
     - ``s_axis_tready`` is ``u_input.ready_q`` through one output buffer in release 1.1 (traced
       on the netlist), and the patched RTL forms the flag from the port itself.
     - Sign-off's rtl check of the eco variant
   * - E7. The flag becomes a port register far from the sample input.
     - The port budget or the flag's hold at the fast corner from ``s_axis_tvalid``.
     - check
     - Measured: beside the register file the flag's fast-corner hold from ``s_axis_tvalid`` is
       +0.182 ns (eco-1), beside the input stage +0.078 ns (eco-3), so it stays at the register
       file and only the hold detection sits at the input stage.
     - Sign-off's slack check in every mode; ``make eco-report``
   * - E8. Added load on the ``s_axis_tvalid`` cone, and taps picked by distance alone.
     - A tap on a net that repair had shielded, or past its fanout limit.
     - minor
     - Taps are taken only with a free load under the fanout limit of eight, the nearest of
       those. ``status_read`` is read inverted, because all its true nets have eight loads.
     - Sign-off's electrical check (fanout) of the eco variant; ``make eco-report`` (loads)
   * - E9. The fanout limit of eight was checked only on the clock leaf.
     - A ninth load on the reset, scan enable or a decode net.
     - serious
     - Found true: eco-1 put nine loads on ``rebuffer14922`` and ``rebuffer7973`` and failed
       sign-off's fanout check. The script now takes only nets with a free load for taps, reset,
       scan enable and clock, and stops if any changed net ends above eight.
     - Sign-off's electrical check; the script's fanout stop
   * - E10. The clock leaf rule admitted an inverted or gated clock.
     - An odd number of inverters, or a leaf behind a clock gate.
     - minor
     - The leaf, the reset net and the scan enable net must reach the reference register's
       root through buffers and inverters only, with the same inversion parity and no clock
       gate.
     - ``make check-clocks`` on the ECO layout; sign-off's clocks check
   * - E11. Hold between the flag and its neighbours.
     - The flag's Q to ``response_data[4]`` and the two new scan hops at the fast corner.
     - check
     - Measured on the ECO layout at the fast corner.
     - ``make eco-report`` (flag D, SCD and Q hold); sign-off's slack check in shift mode
   * - E12. The reset is chosen by distance.
     - A reset net that also carries a datapath clear.
     - minor
     - The reset net must lie on the reset tree of ``response_data[4]``, which is the core's
       synchronized reset; the bench shows an MBIST run and a ring reset leave the flag set.
     - Sign-off's timing (recovery and removal) and crossings checks; ``make eco-bench``
   * - E13. Pins of release 1.1 cells change too.
     - The plan said only spares change their connections.
     - minor
     - Four pins move: the D pins of ``response_data[0]``, ``[1]`` and ``[4]`` and the scan input
       of the flag's chain successor. ``[frozen]`` keeps ports, placement, base layers, pins,
       pin order and outline, not the netlist, and ``eco_changes.txt`` lists every changed pin.
     - Sign-off's frozen check (6 of 6); eco_changes.txt
   * - E14. Whole nets are ripped up and routed again.
     - Untouched sinks of a changed net, the clock leaf's other sinks above all, get new wire.
     - minor
     - Kept: the router reconnects the changed nets from new guides. The clock check and
       sign-off's timing judge every sink again.
     - ``make check-clocks`` on the ECO layout; sign-off's clocks and slack checks
   * - E15. The masks that change were not stated.
     - A metal-only ECO priced by its masks.
     - minor
     - Stated from a net-by-net comparison of the DEFs: Metal1 to Metal5 and Via1 to Via4.
       Narrowing the router's layer range for the changed nets was not tried.
     - ``make eco-report`` (layers.txt)
   * - E16. The routing stage could add cells.
     - Antenna repair or fill in the ECO stage.
     - none
     - The ECO runs no placement, repair, antenna repair or fill; sign-off's frozen check and
       the goals of no added, removed, resized or moved cell hold it to that.
     - Sign-off's frozen and goals checks; antenna check
   * - E17. ``ID`` bit 1 goes through a second cluster.
     - Legs near the pitch without a buffer.
     - minor
     - The XOR's legs are about 110 um, under the pitch, so no buffer is needed.
     - ``make eco-report`` (lengths and slack)
   * - E18. Tie cells are left without loads.
     - A tie cell driving nothing.
     - none
     - A tie cell without a load is allowed by the structure check and by LVS.
     - Sign-off's structure and lvs checks; ``make eco-report`` (tie loads)
   * - E19. The tap finder is simulation only.
     - A dependence on a leaf held constant, or a recoded state machine.
     - minor
     - The finder's match is a search; the proof is sign-off's equiv and rtl checks on the ECO
       layout. A recoded state would match nothing and stop the finder.
     - ``make eco-taps-negative``; sign-off's equiv and rtl checks
   * - E20. Glitches and unknowns on the new nets.
     - The captured address has no reset, so the clear is unknown until the first access.
     - minor
     - ``exec_write`` holds the clear off until then, and the four-state reset simulation of the
       ECO netlist shows no control output unknown.
     - ``make reset-sim`` on the ECO layout
   * - E21. Tests and simulations on the ECO netlist were not named.
     - No bench case, no gate run, no scan shift or four-state run on the ECO netlist.
     - minor
     - The bench has the flag's cases; sign-off runs every bench run on the ECO netlist; our
       scan shift, four-state reset, clock, floorplan and reach checks run on the ECO layout
       with the used-spare list.
     - Sign-off's gatesim check; ``make signoff`` own checks
   * - E22. Hand-off views and the TAP identifier.
     - Views of release 1.1 handed off with the ECO.
     - minor
     - Every view is rebuilt from the ECO layout and the committed ones are renewed; the
       ``IDCODE`` stays 0x1B5C1001, since the revision is read from ``ID``.
     - Sign-off's rebuilt check of the eco variant; ``make views`` and ``views-compare``

Release 2.0 power plan
----------------------

The power plan of release 2.0 (doc/power.rst, Power recovery, as first written) was reviewed
against the requirements, the specification and the interface note alone, with the aim of
breaking it. Its findings are answered below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1. The refinement's sample advance is high in nearly every cycle of the window.
     - The refinement drains its backlog at one sample a cycle in the overlap window, so a bank
       gated on the advance saves nothing.
     - major
     - True: the advance is high in 99.8% of the window's 3,901 cycles. Only the banks that load
       once a symbol (about 49% of cycles) are gated; candidates, window and the first projection
       group stay on the unit's clock. The refinement saves about 2.2 mW, not 3 to 5.
     - ``make gate-duty`` (doc/power/gate_duty.txt); sign-off's power table of the release run
   * - P2. The plan does not subtract the cost of the gates.
     - Gates, enable registers and balancing buffers eat the margin.
     - major
     - The layout figure is net of them: the 71 gates draw about 0.3 mW, and the clock tree fell from
       15.41 mW, since most buffers now sit below gates.
     - Sign-off's power check (power_mw and instances.tsv by class) of the release run
   * - P3. An enable of 'a pass runs' is high all the time.
     - Searches follow one another without a gap, so such an enable saves nothing.
     - major
     - The search's banks are gated on the per-stage valid bits of each pass's final load (0.77% of
       cycles), not on a running pass.
     - ``make gate-duty``; the search's power in the release run (7.09 to about 1.7 mW)
   * - P4. A registered enable cannot serve loads that depend on a port input or on the first edge
       after reset.
     - The input-held flag samples ``s_axis_tvalid`` at every edge, including the first after a
       core reset.
     - major
     - ``held_q`` and the input's ready register stay on the free clock. The input's accept gate
       takes ``accept`` in the same cycle (from ``s_axis_tvalid``), whose slack is timed as a
       gating check. The register file's access gate also opens while the reset is low, so that a
       reset that starts low still resets its registers at a clock edge.
     - The bench's flag cases (test=core_reset, ring_reset, ring); ``make lockstep``; sign-off's
       slack (gating checks)
   * - P5. Synchronous clears and one-off loads may be missing from the enables.
     - A bank skips the MBIST-end clear, a ring reset's clear, the trellis start or flush.
     - major
     - Each gated bank keeps its own load condition inside the gated process; the gate's enable is
       the OR of every condition under which any register of the bank loaded before, clears
       included.
     - ``make lockstep`` (592 registers compared at every core edge in all twelve runs, test=mbist
       and the reset runs included)
   * - P6. The locked bench alone does not prove equal function.
     - A register that loads differently but is overwritten before it is read.
     - major
     - A lockstep check was added: the head's RTL beside release 1.2's in every bench run, all
       outputs compared at every clock edge and after any change, and the common registers at every
       core edge. Its negative case is a fault that the bench passes.
     - ``make lockstep`` and ``make lockstep-negative`` (runs/lockstep.rst); in CI
   * - P7. Zero-delay simulation may race on the gated clocks.
     - A gated register samples a value already updated on the free clock.
     - minor
     - The wrapper instantiates the kit's gating cell, whose model is a latch and an AND; the RTL,
       the netlist and the lockstep runs agree.
     - Sign-off's bench and gatesim checks; ``make lockstep``
   * - P8. The fixed cycle counts have no spare cycle.
     - A gated stage that loads a cycle late makes the latency 10 or the header 16,456 cycles.
     - major
     - No load moved: every enable equals the old load condition of the same cycle.
     - The bench's latency assertions and goals (8.0 cycles a symbol, 16,384-cycle interval, worst
       8 and 9 cycles); ``make bench-wait``; ``make lockstep``
   * - P9. The trellis banks step once a symbol, and the loop must stay one cycle.
     - One advance enable steps the trellis twice a symbol, or the loop crosses two gated branches.
     - major
     - Metrics, phases and choices are split by state parity and gated on the step of their own
       parity, survivors on the choice or the flush; each register keeps its condition inside. The
       loop keeps its cycle and loses its enable mux.
     - ``make lockstep`` (survivors and metrics compared); sign-off's setup in every mode
   * - P10. A gate's enable is timed against the gate's early clock.
     - An enable from a long cone misses the latch's setup at the slow corner.
     - major
     - Enables are registers or short decodes; the refinement's gates take the clock ahead of the
       unit's gate, so no gate follows another.
     - Sign-off's slack check (gating setup and hold in every mode and corner)
   * - P11. Two levels of gates could use the insertion headroom.
     - Insertion over 3.0 ns.
     - major
     - No gate is cascaded. The insertion is read on the release layout.
     - ``make check-clocks`` (insertion and skew at both corners)
   * - P12. Skew and hold on the gated branches.
     - Hold between gated and free branches at the fast corner; skew over 0.6 ns.
     - major
     - The tree builder balances the gated branches; the ECO stage repairs hold on extracted wires
       in the functional, shift and capture constraints.
     - Sign-off's slack and clocks checks; ``make check-clocks``
   * - P13. Gating the bank read capture touches release 1.2's slowest path.
     - The capture register's clock moves by the gate's delay.
     - minor
     - The capture in each 512x32 wrapper loads on the edge after a read. Setup rose (the feed
       queue also lost its hold mux).
     - Sign-off's slack of the release run
   * - P14. Port inputs reaching a gate's enable change the port budget and the timing model.
     - ``m_axis_tready`` or ``s_axis_tvalid`` on a gate enable.
     - minor
     - ``m_axis_tdata`` stays on the free clock, so ``m_axis_tready`` reaches no gate.
       ``s_axis_tvalid`` reaches the input's accept gate; its budget is met and the timing models
       are rebuilt and compared with the block.
     - Sign-off's slack and clocks (port budgets); ``make views-compare``; integration notes
   * - P15. Every gate's test enable must be ``scan_en``.
     - A gate left closed in shift breaks a chain.
     - major
     - Every new gate takes the unit's ``test_enable``, which is ``scan_en``.
     - ``make scan-sim`` (all eight chains shifted); ``make check-scan-enable``
   * - P16. Chains cross between gated and free branches.
     - Hold in shift; lockup policy; chain lengths.
     - minor
     - Chains are cut evenly and ordered by placement as before, with lockup latches only between
       trees; shift hold is repaired and timed.
     - Sign-off's slack (shift, fast); ``make check-floorplan`` (eight chains within 5%)
   * - P17. Launch-on-capture with functional enables.
     - Enable paths at speed in capture; gate faults testable only in capture.
     - minor
     - Capture is timed at 117.5 MHz with the functional enables. No pattern generator is run by
       the project, so transition coverage of the gated banks is not measured.
     - Sign-off's slack (capture mode); coverage by patterns: not run
   * - P18. Gates and data registers without reset in the four-state check.
     - An unknown gate output or a gated data register reaching a control output.
     - minor
     - Registers that fed control outputs keep their resets; new enable registers have resets.
     - ``make reset-sim`` on the final netlist and on the RTL
   * - P19. Memory BIST on the final netlist.
     - A gated read capture or port register breaks BIST.
     - major
     - The read capture also loads after a BIST read; BIST's clear reaches every gated bank.
     - Sign-off's gatesim check (test=mbist on the final netlist); ``make lockstep`` (test=mbist)
   * - P20. The static checks read the mean current, and the peak is unchanged.
     - The 1.25 factor covers less of the lane band's peak.
     - minor
     - The grid is not narrowed; the reference store's straps were widened. A short-window peak was
       not computed in release 2.0. From release 3.0 ``make peak-ir`` solves the grid at the
       busiest windows of 1 to 256 cycles. On release-6 the busiest cycle draws 1.223 times the
       mean and drops 6.11 mV at 1.25 times its power, against 21.6 mV. The lanes switch in
       every cycle, so they are already in the mean.
     - Sign-off's ir; ``make check-em``; ``make peak-ir`` (power notes, Peak window)
   * - P21. The power figure must use the same window and annotate the gated clocks.
     - A gated clock net left unannotated or propagated from the root.
     - major
     - The window is the bench's, 709,457 to 742,655 ns in release-3 and release 2.0 alike, and
       sign-off counts the activity of every net of the final netlist in a gate-level run.
     - Sign-off's power check (unannotated pins listed); ``make gate-duty``
   * - P22. A smaller netlist could break the frozen outline's utilization.
     - The outline shrinks with the cell area, or the check fails.
     - major
     - True: the outline had followed the netlist's area. The floorplan now takes the area of the
       RTL freeze that fixed it, and the floorplan check holds the die and core to the frozen
       figures.
     - ``make check-floorplan`` and its negative case
   * - P23. Release identity and base.
     - A host cannot tell release 2.0 from 1.2 by ``ID``.
     - minor
     - ``ID`` stays 0x42535902 (the locked bench holds it); bits 7:0 name the register-map
       revision, 0x02 from release 1.2. Releases 1.0 to 1.2 rebuild from their commits.
     - The bench (test=ring); doc/interface.rst; doc/releases.rst
   * - P24. A quiet output is not a low enable duty.
     - A register that loads an unchanged value every cycle.
     - minor
     - Each bank was gated on its measured duty, not its output activity; ``u_control`` was left
       ungated.
     - ``make gate-duty``
   * - P25. Spare cells after gating.
     - An ECO register can only join a leaf of its own gate.
     - minor
     - The 77 clusters are placed again and the reach check runs on the new layout. Every cluster
       has a leaf with two free slots within 250.9 um (214.3 um in release 1.1). Measured apart
       after the release (spare-clock-1): every cluster has an ungated leaf with two free loads
       within 470.6 um (half within 104.0 um) and a gated one within 295.0 um; 970 of 1,173
       leaves are gated. The integration notes tell an ECO to recheck hold and skew.
     - ``make spare-reach``; ``make spare-clock`` (spare-clock-1), not in ``make signoff``
   * - P26. Cell ceiling.
     - Gates and enable registers raise the count.
     - none
     - Removing the enable muxes took the synthesized count down.
     - Sign-off's size check
   * - P27. The held-back trellis lead changes the loop.
     - A traceback memory or narrower metrics give other decisions.
     - none
     - Not taken: a traceback with the same decisions needs the same 512 bits and a 31-step trace,
       and the metrics' spread (18,038 in test=short_stale) needs 16 bits.
     - Estimate in doc/power.rst

Two weaknesses of the bench came up while the plan was carried out, outside the review. The
bench is locked for release 2.0, so each waits for a later job that unlocks it:

- In one mutant draw on the search's gated RTL (before the three unit changes were joined), the
  clear of ``first4_q`` in the best-magnitude register held at 0 survived. A bench case would
  catch it: a burst with a detection, then a capture whose first 143 samples are zero followed
  by weak noise; the second header must carry the weak capture's best position, where the
  mutant keeps the old peak as its bar. The release run's draw did not pick it.
- Of ten faults planted by hand in the refinement's new gate enables, the bench caught three.
  Four only widen an enable with loads that nothing reads or add a condition already implied,
  two change loop-filter registers after a burst's last boundary, which the next start clears,
  and one needs a clear in the same cycle as a burst's end, which no run drives. None changes
  an output. ``make lockstep`` compares every register that keeps its release 1.2 name each
  cycle, so it would see a needless load into such a register; it was not run on these faults.

Release 3.0 speed plan
----------------------

The speed plan of release 3.0 (bsync specification, Speed grade, as first written) was reviewed
against the requirements, the specification and the interface note alone, with the aim of
breaking it. Its findings are answered below. The figures are those of the release layout, whose
flow is that of run grade-4 (runs/speed_grade_3_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1. The period derivation took a common clock path credit without charging the derate
       on the clock paths.
     - With equal arrivals and both derates the read needs 7.33 ns, so 7.40 ns leaves under
       0.10 ns, and a new tree need not repeat release 2.0's favourable arrivals.
     - major
     - True. The Period section now sums the worst read of the layout with the macro's clock
       late, the register's early and the credit (7.165 ns); the reads are the worst class, at
       +0.235 ns in ``capture`` at the slow corner.
     - Sign-off's slack in every mode and corner; ``make slack-classes`` on the release run
   * - G2. Early macro clocks gain less than stated, and the plan put their cost on the wrong
       pins.
     - An earlier ``A_CLK`` gives the address and data pins more hold, and costs setup at the
       macro's inputs and hold at the read's capture registers.
     - major
     - The plan's row is corrected. The early clocks were not needed. The routed clock layers
       moved the macros earlier by themselves: macro pin setup fell from +1.22 to +0.585 ns and
       read hold is +1.689 ns at the fast corner.
     - ``make slack-classes`` (macro pin setup, SRAM read hold) on the release run
   * - G3. Electromigration at the higher current had no plan item.
     - Power rises with the clock, so a via next to a feed that was near its limit may pass it.
     - major
     - The bench runs at 7.40 ns, so sign-off's power, IR and currents are those of the new
       clock, and our EM rule (80% goal) and the grid with the traced macro power run on the
       release layout.
     - ``make check-em``, ``make macro-ir`` and sign-off's ir on the release run
   * - G4. The trellis loop had one narrow fallback.
     - If synthesis and a compare change fall short, no fix keeps the cycle count.
     - major
     - Synthesis and repair at 7.40 ns took the loop from +0.104 to +0.628 ns, so no RTL change
       was made.
     - ``make slack-classes`` on the release run
   * - G5. The worst lane path was given the wrong cause.
     - The products are 8 by 4 bits, and the path starts at the broadcast reference register,
       whose wire may dominate.
     - major
     - The plan's row is corrected and names one broadcast register for each group of lanes as
       the fallback. Synthesis at 7.40 ns took the lanes to +0.787 ns, so it was not needed.
     - ``make slack-classes`` on the release run
   * - G6. A faster synthesis may break the cell ceiling or the frozen outline.
     - More and larger cells in the lanes and the trellis.
     - major
     - The synthesis at 7.40 ns has 52,566 cells (52,631 at 8.51 ns); the outline is frozen and
       checked.
     - Sign-off's size and frozen checks; ``make check-floorplan`` (CI)
   * - G7. Memory BIST is the only at-speed test of the read.
     - Launch-on-capture never reads a macro, so a thin read in ``mbist`` goes unscreened.
     - major
     - ``mbist`` is timed at 7.40 ns with the functional read, and the bench's ``mbist`` run
       passes on the final netlist clocked at 7.40 ns.
     - Sign-off's slack in ``mbist`` and gatesim on the release run
   * - G8. The spare cells' ECO allowance no longer covers the block.
     - The period lost 1.11 ns, so fewer register D pins have the 0.78 ns that a spare gate at a
       full pitch costs.
     - major
     - True, and left as it is: the pitch is frozen with the layout. ``make spare-reach`` gives the
       share of D pins above the allowance at 7.40 ns (section Pitch), and an ECO must time its
       path as the ECO rules say.
     - ``make spare-reach`` on the release run
   * - G9. A hold margin of 0.13 ns can cost setup.
     - Delay cells on short paths of tight setup classes.
     - minor
     - Setup rose with the margin (+0.214 to +0.233 ns, grade-1 to grade-2). The release layout
       has 637 delay cells against 539 in grade-1, and the router left no violation.
     - Sign-off's slack and routing checks on the release run
   * - G10. Skew, insertion and the TopMetal1 clock route were not budgeted.
     - The routing change and any offset count against 0.6 ns of skew and 3.0 ns of insertion.
     - minor
     - No offset was built. With clock nets up to TopMetal1 the slow corner has 0.382 ns of skew
       and 2.304 ns of insertion, and DRC, IR and EM run on that layout.
     - ``make check-clocks``; sign-off's drc, ir and routing; ``make check-em``
   * - G11. The cycle-for-cycle claim needs a check on the new netlist.
     - An added cycle would break the 9-cycle and 16,455-cycle bounds.
     - minor
     - The RTL changed only in a comment. ``make lockstep`` runs every bench run beside release
       2.0's RTL, and the final netlist is proved equal to the RTL.
     - ``make lockstep`` (CI); the bench; sign-off's equiv on the release run
   * - G12. The interface note and the models still described 117.5 MHz.
     - The chip would take the wrong clock and arcs.
     - minor
     - The interface note gives 135.1 MHz; the models are rebuilt from the release layout at
       7.40 ns and compared with the block.
     - ``make views-compare``; sign-off's rebuilt check
   * - G13. Stale and inconsistent figures around the period.
     - The SRAM pins section still worked at 8.26 ns, and the two sections gave different
       access figures.
     - minor
     - The SRAM pins section works at 7.40 ns, and the Period section takes its access figures.
     - Reading of the specification
   * - G14. Release 2.0's evidence does not carry to a new layout.
     - New placement, tree, chains, hold cells and spare leaves.
     - minor
     - Every own check runs on the release layout.
     - ``make signoff`` (own checks) of the release run

Release 4.0 compact outline
---------------------------

The specification's Compact outline section, as first written (after run compact-4), was
reviewed against the requirements, the specification and the interface note alone, with the aim
of breaking it. The findings are answered below. The figures of the answers are those of the
compact layout that the record run signoff-14 and the release run judged (runs/compact_4_0.rst,
runs/release_4_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 28 18

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1. No routed or signed-off run of the final configuration.
     - The section's runs had earlier grids and floorplans, so no setup, hold, skew, insertion,
       router, IR or EM figure of the layout it describes.
     - serious
     - True when written. The section now gives the figures of the release layout, whose flow
       is that of compact-6.
     - ``make signoff`` of the record and release runs, with every own check on compact
   * - C2. 6 um Metal4 straps cost vertical routing, weighed for EM only.
     - Metal4 is one of two vertical layers below TopMetal1, and the straps would take 36% of
       it.
     - serious
     - The 6 um straps were dropped: they also made EM worse (compact-5, 123.6%). The grid keeps
       base's 4 um Metal4 and takes six wide Metal5 straps a rail near the north edge instead.
     - Global-route congestion and router violations of compact-6; sign-off's routing check
   * - C3. The EM fix was a projection that the figures did not support.
     - The worst stack rose by 1.43 times from base, not the 1.11 of the scaling, and a wider
       strap draws more of the feed current.
     - serious
     - True. The trials found the cause in how the feed current spreads (Power grid of the
       section); the grid was chosen from solved runs, not from the scaling.
     - Our EM check at 1.25 times workload on the release layout, every layer, beside release-6
   * - C4. Nothing checks that every strap was drawn.
     - The grid generator dropped every VDD feed strap without a warning (compact-3), and the
       feed pin check still passed.
     - serious
     - The floorplan check now holds each rail to five TopMetal1 feed straps wider than the
       rest, one under each feed pin; its negative case narrows one feed strap. Metal4 and side
       straps are not counted, since sign-off's grid check and our EM check see a missing one
       as an open or an overload.
     - ``make check-floorplan`` (CI, both variants), ``check-floorplan-negative``
   * - C5. The east mouth is a closed pocket, joined to the field by the corridor.
     - The corridor over bank 3 is the densest region and the refinement's read bus turns
       through it.
     - serious
     - The pair was lifted to leave the corridor; its global-route overflow and the bank mux
       class are given with the release run. A partial blockage there was not tried, since
       detailed placement takes a partial blockage as a full one (compact-3).
     - Global-route congestion by region; ``make slack-classes`` on the release run
   * - C6. The lane band's density is not given.
     - The placeable area falls 29% against 20% for the die.
     - serious
     - The density by region is given for the release layout, the lane band apart.
     - Final DEF of the release run; sign-off's routing check
   * - C7. The TAP fence may cover the clock root and the south pins' buffers.
     - An exclusive fence would push them out.
     - moderate
     - The fence is exclusive, from the core's west edge to the lane's east edge at 69.68 um, and
       holds the TAP's 227 cells and spare cluster x0y0, which is placed before it. The core
       clock mux stands just east of it at (72.0, 223.0) and the first trunk buffer at
       (229.0, 306.2), as ``clock_trunk.txt`` and the final DEF of compact-8 show; the south
       pins' scan buffers stand outside it.
     - ``clock_trunk.txt``; sign-off's recovery of ``tap_trst_n`` in shift
   * - C8. No clock figures for compact.
     - The SRAM reads depend on where the tree branches.
     - moderate
     - Given for the release layout.
     - ``make check-clocks`` on compact; the SRAM read class of ``make slack-classes``
   * - C9. No fast-corner hold figure.
     - About 450 macro pins need delay cells near crowded regions.
     - moderate
     - Given for the release layout, with the compact goal of at least +0.10 ns.
     - Sign-off's hold in every mode at the fast corner; the goals check
   * - C10. The spares' reach rests on an undescribed step, and some clusters move.
     - Tile corners lie 203 um from the tile centre.
     - moderate
     - The repair stage's move of a register beyond 195 um toward its nearest cluster is in the
       specification (Spare cells, Pitch) and applies to both variants. The reach is measured
       on the release layout.
     - ``make spare-reach`` and ``make spare-clock`` on compact
   * - C11. The lane product class has no fallback in compact.
     - Its fallback is an RTL change, which compact cannot take alone.
     - moderate
     - True. The class is given for the release layout; an RTL change would be a release of
       both variants.
     - ``make slack-classes`` on compact
   * - C12. The peak current is not checked, and no decap area is given.
     - The same current comes from a smaller band.
     - moderate
     - ``make peak-ir`` solves the grid at the busiest windows on the compact layout too. The
       block has no decap cells in either variant (flow settings, Finishing).
     - ``make peak-ir VARIANT=compact``
   * - C13. Which locked limits hold compact is unclear.
     - Compact departs from the 53% starting utilization.
     - moderate
     - Both variants include the same locked limits file; compact's outline and 66.5% come from
       the chip's slot of at most 80% and stand as compact's own goal (die_area_um2 at most
       2,549,000) and floorplan targets.
     - Sign-off's lock and goals checks; ``make check-floorplan VARIANT=compact``
   * - C14. The compact places were die coordinates beside a table in core coordinates.
     - The reference store read as core coordinates stands past the core.
     - minor
     - The section now names its frame; the channel is 119.46 um.
     - Reading of the specification
   * - C15. Output queue 1's channel edge sits 1.44 um above a row boundary.
     - It departs from the 0.84 um of the Macros section.
     - minor
     - Both variants have it from the same script, which sets every channel-facing edge 1.44 um
       above a row boundary, because at 0.84 um the router could not reach some pins past the
       grid's Metal2 via pads on the kept row. The Macros section's 0.84 um is the trial
       floorplan's figure.
     - ``make check-floorplan`` (both variants)
   * - C16. Chains of 952 or 953 flops hold more than the 7,614 scan flops given.
     - One figure is stale.
     - minor
     - The 7,614 are the frozen netlist's; the netlist of release 2.0 and later has 7,620.
     - Scan shift simulation on compact
   * - C17. The feed pins' width and the chip's TopMetal2 vias are not stated.
     - The chip's rails must move to the new positions.
     - minor
     - The pins are as wide as their 26 um straps and 10 um deep; the integration notes give
       them, and the chip's vias onto them are the chip's to check.
     - Compact abstract; integration notes
