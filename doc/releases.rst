Release notes
=============

Every release of ``bsync`` is one commit, judged by one whole sign-off run in a clean clone of
that commit with an empty build folder (``make signoff SIGNOFF_FLAGS=--release``). That run
builds the block from the RTL to GDS, applies sign-off's release bars, compares the figures with
the record committed in ``runs/signoff.csv``, and then runs our own checks. Sign-off refuses
``--record`` and ``--release`` in one run, so an earlier whole run with ``--record`` writes the
record. A release is signed off only when its run gives SIGNOFF PASS and every own check passes.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - judging run
     - record run
     - layout
   * - 4.1
     - 763008c
     - release-8
     - signoff-18 (compact) and signoff-19 (base), commit a2f6a6e
     - both layouts anew, from the RTL with the core reset repairs
   * - 4.0
     - 6ff695c
     - release-7
     - signoff-17, commit 8aded49 (compact); signoff-13 (base)
     - release 3.0's layout as ``base``, and the same netlist in a die of 80% as ``compact``
   * - 3.0
     - 39a6a07
     - release-6
     - signoff-13, commit 85b9ff2
     - a new layout of release 2.0's RTL at 135.1 MHz (7.40 ns)
   * - 2.0
     - f0e1bd1
     - release-4
     - signoff-12, commit 6f6de04
     - a new base layout, with release 1.2's function and 71 clock gates in the RTL
   * - 1.2
     - 0847a83
     - release-3
     - signoff-11, commit bdb76df
     - the release 1.1 layout with a metal-only ECO
   * - 1.1
     - ddba708
     - release-2
     - signoff-9, commit 556e36e
     - the release 1.0 RTL and outline, with 77 spare clusters
   * - 1.0
     - a95a4d3
     - release-1
     - signoff-7, commit c2c40d0
     - the layout closure on the frozen RTL

The run records in ``runs/`` hold each run's verdict lines, our own checks and the figures in
full. These notes give what changed, the figures against the release before and what was left
open.

Rebuilding a release
--------------------

A release rebuilds from its own commit, since the head's RTL, flow and sign-off configuration
have moved on. In a clean clone:

.. code-block:: sh

   git checkout ddba708
   mkdir /var/cache/bsync-ddba708
   ln -s /var/cache/bsync-ddba708 build
   make signoff SIGNOFF_FLAGS=--release

The folder linked as ``build/`` must be empty, as it was in every release run. The run's
record is the ``runs/signoff.csv`` of the same commit.

Release 4.1
-----------

Release 4.1 carries the RTL repairs of the core reset and of the assertions in test mode, so both
layouts are built anew from it at 7.40 ns, with the floorplans, grid and die sizes of release
4.0. It is commit 763008c, judged by run release-8 (runs/release_4_1.rst). In a clean clone of
that commit, ``make signoff SIGNOFF_FLAGS=--release`` built both layouts from the RTL in an empty
build folder. ``bsync-compact`` reached SIGNOFF PASS with the release bars and nothing pending
(31 checks, the record's figures within 2%). Base's sign-off run in that clone was killed for
lack of memory, because two extra-rule DRC runs had been started beside it, and was run again
alone on the same build, where it reached SIGNOFF PASS with 31 checks. The record runs signoff-18 and
signoff-19 reached SIGNOFF PASS on the same DEFs. Run release-9 repeated release-8 in a clean
clone of 763008c with nothing beside it: the same DEFs again, SIGNOFF PASS for both variants with
31 checks, and every own check passed but ``check-em``. Base's power reports come from it.

Every own check passed on each layout except ``check-em``. Nothing is over the specification's
electromigration limit (half the LEF's DC limit at 1.25 times workload power), but the release's
own goal of 80% of that limit, kept since release 2.0, is missed: base reads 92.9% on a Metal1
rail and compact 90.0% on a Via1 to Via3 stack, each under a feed strap. By the rule at the top
of these notes, release 4.1 is therefore not signed off in full. The miss stands in
``tb/pending``, its cause is in the run record, and a grid change is left to the next layout.

Its changes:

- RTL (frozen at 66a1934): the packer's partial word is cleared by the core reset, the ring node
  sees every core reset through a synchronized ready flag and the register file arms only after
  its reset has settled, the crossing data registers at the ring and the TAP have no reset, the
  TAP's done synchronizer is cleared by a core reset, and every functional assertion is disabled
  in test mode. Synthesis gives 52,580 cells and 7,673 registers (52,566 before).
- Tests: the single run ends with a core reset of 1 to 12 core periods at every offset against
  a held ring request, the core reset run with a partial decision word, and
  ``bench-power-up``, ``bench-tap-reset`` and ``scan-mode-rtl`` (each with a negative case) run
  in CI. Each new test failed on release 4.0's RTL.
- Repair stage: hold is repaired once more in the functional mode after routing, and the compact
  layout repairs slew and load once more on the extracted wires (``ECO_ROUTED_LIMITS``).
- Sign-off configuration: the crossings of the core reset at the ring node and the TAP, and the
  ring node's ready flag, have entries (14 crossings).
- ``base-identity`` leaves the own checks, since base is no longer release 3.0's layout. It
  passes only at release 4.0's commit 6ff695c.

.. list-table::
   :header-rows: 1

   * - figure
     - release-7 base
     - release 4.1 base (signoff-19, release-9)
     - release-7 compact
     - release 4.1 compact (release-8, release-9)
   * - setup, hold (ns)
     - +0.235, +0.141
     - +0.225, +0.141
     - +0.340, +0.130
     - +0.225, +0.132
   * - workload power
     - 80.41 mW
     - 81.45 mW
     - 79.41 mW
     - 80.49 mW
   * - static drop, VDD and VSS
     - 2.82 and 3.11 mV
     - 2.86 and 3.17 mV
     - 2.93 and 3.33 mV
     - 2.99 and 3.48 mV
   * - our EM check, worst item (goal 80%)
     - 77.8% (Metal1)
     - 92.9% (Metal1)
     - 73.3% (Via1 to Via3)
     - 90.0% (Via1 to Via3)
   * - cell area, wire length
     - 1.0173e6 um2, 2.9525e6 um
     - 1.0183e6 um2, 2.9339e6 um
     - 1.0066e6 um2, 2.9460e6 um
     - 1.0141e6 um2, 2.9478e6 um

Extra rules passed on compact's GDS of signoff-18 (drc-extra-16, the same DEF). The grid at the
busiest windows passed on both layouts (peak-ir-4 and peak-ir-5 on release-9: 5.97 and 5.58 mV
at 1.25 times the busiest cycle, against 21.6 mV). Open in this release: the electromigration
goal, the extra rules on base (drc-extra-15 ended without a verdict), and the stricter antenna
deck, which was not run on either new layout.

Release 4.0
-----------

Release 4.0 builds two layouts of release 3.0's synthesized netlist at 7.40 ns. ``base`` is
release 3.0's layout, unchanged, for the parts already planned around it. ``compact`` lays the
same netlist out in a die of 2,009.28 x 1,266.30 um (2,544,351.3 um2, 79.8% of base) for a chip
whose floorplan gives the block at most 80% of the frozen die. It is commit 6ff695c, judged by
run release-7 (runs/release_4_0.rst). In a clean clone of that commit,
``make signoff SIGNOFF_FLAGS=--release`` built both layouts from the RTL in an empty build
folder and reached SIGNOFF PASS for ``bsync-compact`` and ``bsync-base`` with the release bars
and nothing pending (31 checks each, the record's 19 figures within 2%, the goals met), and
every own check passed on each layout. Run signoff-17 wrote compact's record from commit
8aded49; base's record is signoff-13's, for a layout that release-7 rebuilt equal to release-6's
(``make base-identity``). On the release run's own compact GDS (SHA-256
``cd0ff7c3a8d82be4d157761fde6f0b5e3d4856e3ec75ba703b9b5737e3cd6a46``) the kit's extra rules
passed with no marker (drc-extra-14) and the stricter antenna deck gave 0 markers
(antenna-strict-6). Release 3.0 stays signed off as the base layout, and release 2.0 at
117.5 MHz.

Its changes:

- Variants: ``VARIANT=base`` builds in ``build/`` and ``VARIANT=compact`` in ``build/compact/``,
  from one synthesis. ``make signoff`` builds and judges both, side by side, and runs the own
  checks of each on its own layout. The floorplan script, the floorplan check and the flow's
  settings take the variant; no script is copied. The sign-off configuration keeps each
  variant's files, feed points, views and goals in ``signoff/VARIANT.toml`` (names
  ``bsync-base`` and ``bsync-compact``).
- Base: the synthesized netlist, final DEF and netlist are release-6's byte for byte, and the GDS
  too with the dates of its library and structure records set aside. ``make base-identity``
  (an own check of base, with a negative case) holds it to the checksums of
  ``runs/release_6_layout.sha256``, and ``make abstract-compat`` still holds its abstract to
  release 2.0's. Its committed views and record are release 3.0's.
- Compact (specification, Compact outline): 66.5% starting utilization, the bank rows at their
  base origins, the queue pair lifted 60 um over the field, the west lane blocked beside the
  north bank row and the TAP fenced beside the south one, placement density 0.70, 26 um feed
  straps and six wide Metal5 straps a rail by the north edge, and a repair stage that repairs
  setup again with the functional constraints, repairs loads again after hold and after routing,
  and pulls registers toward the spare clusters in three steps. Its goals in
  ``signoff/compact.toml``: ``die_area_um2`` at most 2,549,000, ``power_mw`` at most 85.0,
  ``setup_slack_ns`` and ``hold_slack_ns`` at least 0.10.
- Checks: the floorplan check holds each rail to five feed straps wider than the rest, one under
  each feed pin (review row C4), and takes each variant's outline. CI also places compact and runs
  its equivalence, early sign-off and floorplan check.
- Views of compact in ``views/compact/``, under ``[[rebuilt]]`` beside base's; the integration
  notes give what differs for the chip.
- The README is short, and the detail of targets and checks is in ``doc/checks.rst``.
- Review rows C1 to C17 (doc/design_review.rst) answer the review of the compact outline.
- Loose ends of release 3.0: the EM item under the fifth feed and the ring clock's later arrival
  are traced (runs/em_feed_trace.rst, runs/ring_clock_latency.rst); the ECO rules say what an ECO
  needs at the register D pins under the farthest spare trial's cost in either layout.

The figures of both layouts side by side are in runs/release_4_0.rst. Compact meets its goals:
79.41 mW, setup +0.340 ns, hold +0.130 ns, die 2,544,351.3 um2.

To rebuild release 4.0, check out 6ff695c as above. ``make signoff SIGNOFF_FLAGS=--release``
builds both layouts; ``make signoff-variant VARIANT=compact`` builds one.

Release 3.0
-----------

Release 3.0 is the 135.1 MHz speed grade of release 2.0: ``core_clk`` at 7.40 ns in ``func``,
``capture`` and ``mbist``, with the same function cycle for cycle, the same outline, pins and
supply feeds, and every other limit unchanged. A part closed at 7.40 ns also serves the
117.5 MHz parts. It is commit 39a6a07, judged by run release-6 (runs/release_3_0.rst). In a clean clone of that
commit, ``make signoff SIGNOFF_FLAGS=--release`` built the block from the RTL to GDS at
7.40 ns, reached SIGNOFF PASS with the release bars and nothing pending (31 checks passed, the
record's 19 figures within 2%), held the release's goals, and then every own check passed on the
same layout. Run signoff-13 wrote the record from commit 85b9ff2, and both built the same DEF.
Release 2.0 stays signed off at 117.5 MHz.
Its changes:

- Limits: ``signoff/bsync.limits.toml`` gives ``core_clk`` and the default clock 7.40 ns and
  ``max_delay_ns`` 7.40, and ``design.json``, every mode's constraints, the flow's and the
  timing models' constraints follow, so every bench run is clocked at 7.40 ns.
- Flow (runs/speed_grade_3_0.rst): synthesis and repair at the new period, the flow's hold margin
  at 0.13 ns (was 0.10), and clock nets routed on Metal4 to TopMetal1 (was Metal4 and Metal5),
  the routing half of the fix that the release 2.0 clock tree record left on a branch. The tree's
  skew bound stays 0.3 ns, since 0.2 ns cost the SRAM reads 0.11 ns (run grade-3).
- RTL: no logic change. The comment on ``ID`` in ``register_file.sv`` now names bits 7:0 the
  register-map revision. The RTL of release 3.0 is frozen at commit c3d7e59 (specification, RTL
  freeze), and ``ID`` still reads 0x42535902.
- ``[power] macro_mw`` traced again at 7.40 ns: 1.3 mW for each 512x32 and 0.7 mW for each
  256x32 instance (were 1.1 and 0.6).
- Goals in ``signoff/base.toml``: ``power_mw`` at most 85.0, ``setup_slack_ns`` and
  ``hold_slack_ns`` at least 0.10.
- Timing models: the model session times each gate input on its own, as sign-off does
  (``tools/timing_model_settings.tcl``), after the default gave ``s_axis_tvalid`` 49 ps more
  hold than the block needs and ``make views-compare`` failed in run signoff-13.
- New checks: ``make slack-classes`` sorts a sign-off run's endpoints by path class,
  ``make abstract-compat`` holds the abstract to release 2.0's outline, pins and supply ports
  (in the own checks, and on the committed abstract in CI), and ``make peak-ir`` solves the
  grid at the busiest windows of the workload (review row P20). ``make lockstep`` now runs
  beside release 2.0's RTL.
- The specification's Speed grade section gives the period, the paths of release 2.0 at
  7.40 ns by class, the plan and its outcome, and the review rows G1 to G14 answer its review.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (release-4)
     - release 3.0 (release-5)
   * - ``core_clk``
     - 8.51 ns
     - 7.40 ns
   * - synthesized and placed cells
     - 52,631 and 62,164
     - 52,566 and 63,196, of which 1,309 spare cells
   * - cell area
     - 1,008,609 um2
     - 1,017,334 um2
   * - wire length
     - 2.9046 m
     - 2.9525 m
   * - worst setup slack
     - +1.206 ns (a correlator lane product, slow)
     - +0.235 ns (an SRAM read, slow)
   * - worst hold slack
     - +0.111 ns (fast)
     - +0.141 ns (fast)
   * - ``core_clk`` skew and insertion, slow
     - 0.373 ns, 2.463 ns
     - 0.382 ns, 2.304 ns
   * - ``core_clk`` skew and insertion, fast
     - 0.176 ns, 1.040 ns
     - 0.181 ns, 1.005 ns
   * - power in the workload window, sign-off
     - 70.53 mW, of which 12.43 mW macros
     - 80.41 mW, of which 14.61 mW macros
   * - power with the macros at their traced power
     - 63.95 mW
     - 72.53 mW
   * - static drop at workload power
     - 2.75 mV VSS, 2.54 mV VDD
     - 3.11 mV VSS, 2.82 mV VDD
   * - EM, worst item of our rule
     - Via1 to Via3 64.4%, Metal1 57.7%, Via4 43.6%
     - Metal1 77.8%, Via1 to Via3 74.7%, Via4 50.6%
   * - RTL equivalence, points on random cycles
     - 529 of 24,777
     - 508 of 24,777
   * - mutants, all and control
     - 93.3% and 90%
     - 93.3% and 90%, the same survivors (11, 21, 100, 104)
   * - extra DRC rules, stricter antenna deck
     - PASS after the release on a rebuilt layout (drc-extra-8), 0 markers (antenna-strict-2)
     - on release-6's own GDS: PASS, no marker in six groups (drc-extra-11, 10,047 s), and the
       stricter antenna deck 0 markers (antenna-strict-5)

Open in the release:

- The kit's extra DRC rules and the stricter antenna deck run outside the release run, on its
  own GDS (table above). The release's GDS differs from every other build of the same commit
  only in the time stamps of its records, so its checksum names it.
- EM's worst item is a Metal1 rail segment at 77.8% of our limit, 2.2 points under the goal.
- The repair stage on extracted wires aims at the 0.78 ns that an ECO through a spare cluster
  may cost. At 7.40 ns it found 357 endpoints under that margin against the flow's own
  constraints and could not lift them all (``tools/logs/release-6.txt``); sign-off's worst setup
  slack is +0.235 ns, and no timing exception was added (39, as in release 2.0).
- The tree's skew bound of 0.2 ns, the other half of release 2.0's branch fix, was not taken,
  since it cost the SRAM reads 0.11 ns (run grade-3). The ring tree's latency rose by about
  0.8 ns at the slow corner with the new placement; it is within every limit, and its cause was
  not traced.
- At 7.40 ns, 265 of the 7,658 register D pins (3.5%) have less slack than the farthest spare
  trial's 0.686 ns, where 4 were below 0.78 ns at 8.51 ns; an ECO there needs time found on the path or a nearer
  cluster (specification, Pitch).
- Sign-off overstates the macros by 7.95 mW (one figure a master). ``s_axis_tvalid`` still
  feeds a clock-gate enable.
- Not run: a pattern generator's coverage of the gated banks in capture, metal density.
- Mutants 11, 21, 100 and 104 survive, as in release 2.0; no new survivor. 508 of 24,777 RTL
  points rest on random cycles.

To rebuild release 3.0, check out 39a6a07 and run ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone with an empty build folder linked as ``build/``. Release 2.0 rebuilds the same way
from f0e1bd1, at 8.51 ns, with its own record.

Release 2.0
-----------

Release 2.0 is commit f0e1bd1, judged by run release-4 (runs/release_2_0.rst). In a clean clone
of that commit, ``make signoff SIGNOFF_FLAGS=--release`` built the block from the RTL to GDS,
reached SIGNOFF PASS with the release bars and nothing pending, held the release's goals, and
then every own check passed on the same layout. Run signoff-12 wrote the record from commit
6f6de04, and both rebuilt the DEF of run cand-1 byte for byte. It is a new base layout built
from the RTL, not an ECO, so its masks are not those of release 1.2. Its changes:

- Release 1.2's function is part of the RTL and the testbench (commit faf7caf). The register
  file holds the input held flag (``STATUS[4]``), and ``ID`` reads 0x42535902. The bench cases
  of release 1.2 are in ``tb/``, so the bench equals the locked one, and
  ``make bench-flag-negative`` in CI shows the bench failing on a clear without its data bit.
- The ECO stage is gone from the head. Commit faf7caf removed ``eco/``, ``designs/``,
  ``mk/eco.mk``, ``mk/eco_sources.mk``, ``signoff/eco.toml`` and the ECO scripts. Sign-off
  judges one layout, the base variant, and our own checks run on that layout. Releases 1.0 to
  1.2 rebuild from their own commits.
- Power recovery: 71 clock gates on the register banks that load on an enable, in the search,
  the sample buffer, the output queue, the input, the register file, the correlator and the
  refinement, each register loading in exactly the cycles it loaded before (power notes, Power
  recovery; runs/power_2_0.rst). ``make lockstep`` runs every bench run beside release 1.2's
  RTL and compares every output and 592 common registers in every cycle; ``make gate-duty``
  gives each gate's enable duty in the power window.
- The floorplan keeps the frozen outline: it takes the area of the RTL freeze that fixed it,
  not the smaller netlist's, and the floorplan check holds the die and core to it.
- Flow (runs/flow_2_0.rst): the repair stage on the extracted wires also repairs setup, up to
  the 0.78 ns ECO allowance, and hold under the capture constraints; the reference store's
  Metal5 straps under the west feeds are 18 um wide on a 40 um pitch; registers left beyond
  195 um of every spare cluster are moved toward the nearest.
- Goals in ``signoff/base.toml``: ``power_mw`` at most 81.4 (10% under release 1.2's 90.48 mW on
  the same workload, window, corner and parasitics), ``setup_slack_ns`` at least 0.45 and
  ``hold_slack_ns`` at least 0.10. Our EM check fails above 80% of its limit
  (``EM_GOAL_PERCENT``). The specification's limits are unchanged.
- RTL freeze: the RTL of release 2.0 is frozen at commit 62d1864 (specification, RTL freeze).

The outline stays frozen (die 2,248.32 x 1,417.50 um), and ``ID`` bits 7:0 keep 0x02, since
they give the register-map revision (interface note, Registers).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-3)
     - release 2.0 (release-4)
   * - commit, judging run
     - 0847a83, release-3
     - f0e1bd1, release-4
   * - synthesized and placed cells
     - 59,150 (the patched RTL) and 68,206, of which 1,309 spare cells (13 used)
     - 52,631 and 62,164, of which 1,309 spare cells
   * - cell area, utilization
     - 1,054,192 um2, 59.2%
     - 1,008,609 um2, 57.7%
   * - wire length
     - 3.0804 m
     - 2.9046 m
   * - worst setup slack
     - +0.302 ns (``u_buffer.refine_wait_bank_q[7]`` to ``u_buffer.queue_q[0][3]``, slow)
     - +1.206 ns (slow)
   * - worst hold slack
     - +0.089 ns (capture, fast)
     - +0.111 ns (fast)
   * - ``core_clk`` skew and insertion, slow
     - 0.391 ns, 2.266 ns
     - 0.373 ns, 2.463 ns
   * - ``core_clk`` skew and insertion, fast
     - 0.172 ns, 0.982 ns
     - 0.176 ns, 1.040 ns
   * - clock tree buffers and their power
     - 1,401, 15.41 mW
     - 1,497, 10.66 mW, with 71 clock gates (0.26 mW)
   * - power in the workload window, sign-off
     - 90.48 mW, of which 12.43 mW macros
     - 70.53 mW, of which 12.43 mW macros
   * - power with the macros at their traced power
     - 83.90 mW
     - 63.95 mW
   * - static drop at workload power
     - 3.54 mV VSS, 3.25 mV VDD
     - 2.75 mV VSS, 2.54 mV VDD
   * - EM, worst item of our rule
     - Via4 90.9%, Via1 76.0%, Metal1 55.5%
     - Via1 to Via3 64.4%, Metal1 57.7%, Via4 43.6%
   * - RTL equivalence, points on random cycles
     - 519 of 24,762
     - 529 of 24,777
   * - mutants, all and control
     - 93.3% and 85%
     - 93.3% and 90%
   * - extra DRC rules
     - PASS after the release, no marker in six groups (drc-extra-6, 11,419 s)
     - PASS after the release, no marker in six groups (drc-extra-8, 8,478 s)

The power notes give each unit's power and cells side by side (Power recovery, Outcome).

Open in the release:

- Clock nets are routed on Metal4 and Metal5 only, so a net with pins on both sides of a bank
  row detours round it. On one integration layout (integ-2) that made the MBIST engine's gated
  registers 0.6 ns late and the skew 0.907 ns; the release layout has 0.373 ns. The change
  that removes it (clock nets up to TopMetal1, a tree skew bound of 0.2 ns) was tried on a
  branch (runs/clock_tree_2_0.rst) and is left for a later layout.
- The setup repair on extracted wires found nothing below its 0.78 ns margin on this RTL, so it
  has not been seen mending a real miss; the feed queue's read path keeps the single-drive legs
  of release 1.1, now with +1.2 ns.
- Sign-off still overstates the macros by 6.64 mW (one figure a master).
- Not run: a pattern generator's coverage of the gated banks in capture, the IR drop of the
  lane band's peak cycles, metal density. Run after the release on the same layout, rebuilt
  (runs/release_2_0.rst, After the release): the kit's extra DRC rules, no marker in six groups
  (drc-extra-8, the release run itself leaves them out at this size), the kit's stricter
  antenna deck, 0 markers
  (antenna-strict-2), and the distance from each spare cluster to an ungated clock leaf with two
  free loads, at most 470.6 um (spare-clock-1).
- Mutants 11, 21, 100 and 104 survive (release 1.2's 10, 21, 103 and 107); 529 of 24,777 RTL
  points rest on random cycles.

To rebuild release 2.0, check out f0e1bd1 and run ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone with an empty build folder linked as ``build/``.

Release 1.2
-----------

Release 1.2 is the first metal-only ECO on the release 1.1 layout. It adds the input held flag
(``STATUS[4]``, set in every cycle in which ``s_axis_tvalid`` is high and ``s_axis_tready`` is
low, write one to clear) and makes ``ID`` bits 7:0 read 0x02 (interface note, Registers). The
release 1.1 RTL, scripts and outline were left unchanged, so ``make`` still built the release
1.1 database from them. The RTL and bench changes were patches in ``eco/`` that make applied to
a copy. The reference model holds no register values and was unchanged. ``flow/eco_spares.tcl``
rewired spare cells on the routed release 1.1 database. The plan and its choices are in
doc/eco.rst, and the trials in runs/eco_1_2.rst.

Release 1.2 is commit 0847a83, judged by run release-3 (runs/release_1_2.rst). In a clean clone
with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` built the release 1.1 layout
from the RTL, applied the ECO, and reached SIGNOFF PASS for both:

- the release 1.1 layout as the configuration's base variant, with 31 checks passed (frozen,
  rebuilt and levels not applicable) and the record's figures within 2%
- the ECO layout as its eco variant, with 33 checks passed (levels not applicable) and the
  record's 19 figures within 2%

The ECO's goals held, with no cell added, removed, resized or moved (all 0) and 38 nets
rerouted. Every own check then passed on the ECO layout. Run signoff-11 wrote the record on the
same layouts from commit bdb76df. The commits from 0847a83 to 85bf70c change documents, run
records, ``tools/`` text and the workload note's printed summary, renew the pictures, and add
``make eco-picture``. None of them changes the layouts or the configuration. The longer
time-outs of ``make drc-extra`` came in commit 5be2955, before 0847a83, and ``make drc-extra``
is not part of the release run.

What changed since release 1.1:

- Spares used: 13 cells in clusters x0y2, x0y4 and x1y4, among them ``spare_x0y4_reg1`` as the
  flag register on chain 0. The flow listed them with their new connections in
  ``spare_used.txt`` beside ``spare_cells.txt``. The nets were found by their logic function
  (``scripts/eco_taps.py``).
- Nets rerouted: 38, on Metal1 to Metal5 and Via1 to Via4. TopMetal1, TopVia1 and every layer
  below Metal1 are unchanged (``make eco-report``).
- Sign-off's power charges every SRAM instance at least its traced power (``[power]
  macro_mw``, 1.1 mW for each 512x32 and 0.6 mW for each 256x32 instance, power notes, Macro
  power in sign-off). This overstates the macros by 6.64 mW. Sign-off's power, IR and EM
  figures rest on it and are no longer estimates.
- A review of the ECO plan raised 22 findings, rows E1 to E22 of the review table, and the
  ECO's figures answer review rows SP3 to SP15.

.. image:: layout/eco.png
   :width: 360
   :alt: the ECO's wiring between the input stage and the register file

The picture shows only the nets that the ECO rerouted, over the cells of the west side from the
input stage (bottom) to the register file (top), with the upper bank row at the foot.

Release 1.1 against release 1.2, both layouts of run release-3:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (base)
     - release 1.2 (ECO)
   * - placed cells
     - 68,206
     - 68,206, 13 spare cells used
   * - wire length
     - 3.0779 m
     - 3.0804 m
   * - worst setup slack
     - +0.302 ns
     - +0.302 ns (``u_buffer.refine_wait_bank_q[7]`` to ``u_buffer.queue_q[0][3]``)
   * - worst hold slack
     - +0.089 ns
     - +0.089 ns, and +0.190 ns at the flag's D at the fast corner
   * - ``core_clk`` skew and insertion, slow
     - 0.391 ns, 2.266 ns
     - 0.391 ns, 2.266 ns
   * - ``core_clk`` skew and insertion, fast
     - 0.172 ns, 0.984 ns
     - 0.172 ns, 0.982 ns
   * - static drop at workload power
     - 3.54 mV VSS, 3.25 mV VDD
     - 3.54 mV VSS, 3.25 mV VDD
   * - EM, worst item of our rule
     - not judged by ``make signoff``, Via4 90.9% at the same power in a run of sign-off's
       power and IR checks alone
     - Via4 90.9%, Via1 76.0%, Metal1 55.5% of the limit
   * - power in the workload window
     - 90.47 mW
     - 90.48 mW

The release 1.1 figures above differ from release-2's (79.87 mW, 3.14 mV, Via4 75.3%) only by
the macro power that sign-off now adds. The layout is byte for byte release-2's.

Open in the release:

- The kit's extra DRC rules reached no verdict on the release 1.1 layout. In drc-extra-4 five
  of their six groups found no marker, and sign-off called time-out on the latch-up group at
  180 minutes, while the deck's own log shows it ending with no error 10,797 s after its start.
  On the release 1.2 layout (drc-extra-5) the same five groups had no marker, and sign-off
  called time-out on the latch-up group again, before its deck had ended. ``make drc-extra``
  now doubles the time-outs, so that the next run can reach a verdict in about three hours.
  After the release, drc-extra-6 ran the extra rules on the release 1.2 layout with the doubled
  time-outs (the GDS of release-3's build, 06:37 to 09:48): PASS, no marker in
  any of the six groups, in 11,419 s. So release 1.2's layout is clean of the extra rules too.
- Margins as in release 1.1: setup +0.302 ns and hold +0.089 ns. The setup loss from release
  1.0 is the timing repair's weakest-size drivers on two long mux legs in the SRAM channel,
  chosen on the platform's wire RC (runs/spare_cells.rst, Setup path of release 1.1). The
  base-layer fix, a setup repair on extracted wires in the ECO stage, was left for a later
  release. Four register D pins (``u_buffer.queue_q[*][3]``) have less slack than the 0.78 ns
  that an ECO through a spare may cost.
- Sign-off's macro power overstates the macros by 6.64 mW, since ``macro_mw`` is one figure a
  master.
- That a hold wins over a clearing write in the same cycle cannot be told at the ports from a
  set in the next cycle. It rests on sign-off's equivalence of the ECO netlist with the patched
  RTL.
- The ECO changes nine masks (Metal1 to Metal5, Via1 to Via4). Holding it to fewer was not
  tried. The clear's buffered leg has the ECO's largest antenna ratio, 173.3, with no
  violation. The kit's stricter antenna deck was not run.
- After the ECO the farthest register lies exactly 200.0 um from a cluster with a free NAND, so
  the next ECO near clusters x0y2, x0y4 or x1y4 may need the second cluster.
- Review rows SP3, SP4, SP6, SP7, SP10 and SP11 keep a pending case that this ECO does not
  exercise (three registers at the north-east corner, an eight-pin enable, a second high-tied
  pin, a split synchronizer, a fault simulation, an ECO of the ring crossing or an MBIST abort).
- The RTL equivalence check proves 24,243 of 24,762 points of the ECO netlist. The other 519
  (the correlator lanes' products) rest on 20,000 random cycles. Mutants 10, 21, 93, 103 and
  107 survive without an effect at the ports. Metal density is not checked, since the block has
  no metal fill.
- The first record run (signoff-11) lost its eco run to the out-of-memory killer. The eco
  variant was recorded alone in the same clone, and ``make signoff`` then ran the variants in
  turn.

To rebuild release 1.2, check out 0847a83 as above. At that commit ``eco/`` holds the patches,
``designs/bsync_eco.json`` describes the patched sources, and ``signoff/eco.toml`` configures
the eco variant. ``make signoff SIGNOFF_FLAGS=--release`` builds the release 1.1 layout from the
RTL, applies the ECO to a copy of its database (``make eco-layout``, with ``make eco-sources``
and ``make eco-synth`` for the patched RTL), and builds the abstract and the functional timing
models of the ECO layout, because the eco variant holds the copies in ``views/`` to them. It
then judges both variants one after the other at 12 cores each (``signoff run
signoff/bsync.toml -D variant=base`` on the release 1.1 layout and ``-D variant=eco`` on the ECO
layout), and runs our own checks on the ECO layout with its used-spare list, the ECO report
(``make eco-report``) among them. ``--record`` there writes both variants' rows of
``runs/signoff.csv``. Outside sign-off, ``make eco-bench``, ``make eco-coverage`` and
``make eco-mutants`` run sign-off's bench, coverage and mutants on the patched sources. From
commit c196921 to 85bf70c, ``make eco-picture`` draws the ECO's wiring. Run release-3 took 04:01
to 05:32.

Release 1.1
-----------

Release 1.1 is commit ddba708, judged by run release-2 (runs/release_1_1.rst). In a clean clone
of that commit with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` built the
block from the RTL to GDS and reached SIGNOFF PASS with nothing pending in sign-off's own checks
(32 checks passed, frozen and levels not applicable, the record's 19 figures within 2%). It then
ran our own checks, built the hand-off views and wrote the power reports on the same layout.
Run signoff-9 wrote the record on the same layout from commit 556e36e. The RTL and the outline
are those of release 1.0. The commits from ddba708 to 71ace0d change only documents, run
records and log excerpts, and the release 1.2 work starts at acedfe2. Up to commit 85bf70c the
same RTL, scripts and outline build the identical database as the base variant. Commit faf7caf
changes the RTL.

What changed since release 1.0:

- Spare cells for metal-only ECOs: 77 clusters of 17 cells on a 200 um grid (1,309 cells, 1.9%
  of the placed cells), placed and fixed before the placer, every input tied and every output
  open, named ``spare_<cluster>_<cell>`` (specification, Spare cells, and integration notes,
  Spare cells). The review of the plan and its answers are rows SP1 to SP15 of the review
  table.
- The SRAM macros' power is traced from the bench and their Liberty (power notes, Macro power):
  5.79 mW in the workload window, where sign-off's power gives 1.83 mW. Sign-off's power
  analysis weighs each macro's read and write states as if the enables that define them were
  independent, which they are not. Sign-off's power, IR and EM figures of release 1.1 were
  therefore estimates, and ``make macro-ir``, part of ``make signoff``, solved the grid again
  with the traced macro power. From release 1.2 sign-off adds the macro power itself.
- The constraints keep each mode's environment (driving cells, loads, derates) in
  ``constraints/environment.tcl``, which the timing models leave out, and the shift-mode models
  are compared with the block too.
- ``test=slow_input`` makes the first refinement read wait a cycle for an input write, so the
  latency assertion's ninth cycle is exercised. ``make bench-wait`` runs in CI.
- Decap was tried and left out. It breaks no DRC rule, but it made the Via1 to Via3 stacks at
  the VSS feeds exceed the derated EM limit (integration notes, Decoupling).

Release 1.0 against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-2
   * - placed cells
     - 66,692
     - 68,206, of which 1,309 spare cells
   * - cell area, utilization
     - 1,032,214 um2, 58.5%
     - 1,054,192 um2, 59.2%
   * - wire length
     - 3.006 m
     - 3.078 m
   * - worst setup slack
     - +0.452 ns
     - +0.302 ns (``u_buffer.refine_wait_bank_q[7]`` to ``u_buffer.queue_q[0][3]``, slow)
   * - worst hold slack
     - +0.125 ns
     - +0.089 ns (``ring_in_valid`` to ``u_ring.line_busy_q``, capture, fast)
   * - ``core_clk`` skew and insertion, slow
     - 0.351 ns, 2.274 ns
     - 0.391 ns, 2.266 ns
   * - ``core_clk`` skew and insertion, fast
     - 0.156 ns, 0.991 ns
     - 0.172 ns, 0.984 ns
   * - static drop at workload power
     - 3.08 mV VSS, 2.78 mV VDD
     - 3.14 mV VSS, 2.90 mV VDD, and 3.21 and 3.16 mV with the traced macro power
   * - EM, worst item of our rule
     - Via4 75.0%
     - Via4 75.3%, and 85.1% with the traced macro power
   * - power in the workload window
     - 78.96 mW
     - 79.87 mW, and 83.90 mW with the traced macro power

Open in the release:

- Sign-off's power gives the SRAM macros 1.83 mW where the bench and their Liberty give
  5.79 mW (power notes, Macro power). Its power check has no bound that this misses, so no
  pending row can hold it. Its power, IR and EM figures are marked as estimates, and our grid
  solution with the traced power (``make macro-ir``) passes in every ``make signoff``.
- Margins are thinner than in release 1.0: setup +0.302 ns and hold +0.089 ns. Four register D
  pins (``u_buffer.queue_q[*][3]``) have less slack than the 0.78 ns that an ECO through a spare
  cluster may cost (specification, Spare cells).
- Review rows SP3, SP4, SP6, SP7, SP10, SP11, SP13, SP14 and SP15 state their fix but lack the
  trial ECO or run that would show it (doc/design_review.rst).
- The kit's extra DRC rules did not finish on the release 1.1 layout (drc-extra-3). On a
  candidate with the first spare cluster and decap (drc-extra-2, commit 43a178c) sign-off's drc
  check passed with the main and the extra rules, with no marker.
- The RTL equivalence check proves 24,246 of 24,759 compare points. The other 513 (the
  correlator lanes' products) agree on 20,000 random cycles and are not proved.
- Metal density is not checked, since the block has no metal fill. The chip's fill must bring
  each layer to the kit's density (integration notes). The block has no decap.
- Mutants 10, 21, 93, 103 and 107 survive without an effect at the ports.

To rebuild release 1.1, check out ddba708 as above. ``make signoff SIGNOFF_FLAGS=--release``
builds the one layout and judges it.

Release 1.0
-----------

Release 1.0 is commit a95a4d3, judged by run release-1 (runs/release_1_0.rst). In a clean clone
of that commit, ``make signoff SIGNOFF_FLAGS=--release`` built the block from the RTL to GDS,
reached SIGNOFF PASS with nothing pending in sign-off's own checks (32 checks passed, the
record's 19 figures within 2%), and then ran our own checks, built the hand-off views and wrote
the power reports on the same layout. Run signoff-7 wrote the record from commit c2c40d0. The
commits from a95a4d3 to ca61296 add ``make density`` and ``make drc-extra``, reword the open
item in ``tb/pending`` and change documents and run records. None changes what the layout or
sign-off reads.

The layout is that of the layout closure (runs/closure.rst) on the frozen netlist. The RTL was
frozen at commit 6019d1e, and releases 1.0 to 1.2 build from it. After the freeze only the check
block of ``rtl/bsync.sv`` changed (commit c6aba8b), with a counter that only assertions read,
which times every search to its first refinement read. Synthesis removes it, and the netlist is
byte for byte the frozen one. The outline was frozen with the RTL (die 2,248.32 x 1,417.50 um,
``die_area_um2`` 3,186,993.6, within the locked goal of 3,187,000, specification, Frozen
outline).

Figures of release-1:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
   * - placed cells
     - 66,692 (59,170 synthesized)
   * - worst setup and hold slack
     - +0.452 ns and +0.125 ns
   * - ``core_clk`` skew and insertion
     - 0.351 ns and 2.274 ns slow, 0.156 ns and 0.991 ns fast
   * - static drop at workload power
     - 3.08 mV VSS, 2.78 mV VDD
   * - EM, worst item of our rule
     - Via4 75.0%, Metal1 73.9%, Via1 to Via3 62.0%
   * - power in the workload window
     - 78.96 mW
   * - extra DRC rules
     - no marker of the main or the extra rules (drc-extra-1)

The release 1.0 record compares them with signoff-6, the first layout that passed sign-off.

Open in the release:

- The timing models' comparison with the block (``make views-compare``) missed its 10 ps
  tolerance at one figure. The slow-corner hold model of ``m_axis_tready`` asks 14.9 ps more
  than the block, so the model is pessimistic there. Every other figure agrees within 9.4 ps.
  It was listed in ``tb/pending``, and it passes on the release 1.1 layout.
- The shift-mode timing models were built but not compared with the block, because the timer's
  path search from ``core_clk`` in shift mode did not finish.
- Metal density is not checked, since the block has no metal fill.
- The RTL equivalence check proves 24,227 of 24,759 compare points. The other 532 (the
  correlator lanes' products) agree on 20,000 random cycles and are not proved.
- Sign-off's power, IR and EM figures rest on sign-off's own macro power, which release 1.1
  found to be less than a third of the traced one, so they are estimates.

To rebuild release 1.0, check out a95a4d3 as above.
