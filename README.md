# bsync

`bsync` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. It takes 8-bit complex samples at two samples per symbol on an AXI4-Stream,
stores each capture in a banked SRAM buffer, searches the start of the capture for the sync
pattern with a bank of correlator lanes, and reads the capture back through an interpolator,
an eight-state trellis and a timing loop to send the burst's decisions on a second
AXI4-Stream. A register ring configures it and a TAP runs the memory BIST. It is one flat
block in IHP SG13G2 at 117.5 MHz with 11 SRAM macros.

<img src="doc/layout/routed.png" width="480" alt="bsync after routing">

The picture is the routed design of release 1.2, which is release 1.1 with a metal-only ECO:
the eight buffer banks in two facing rows on the south edge, the reference store in the
north-west corner and the output queue pair at the east pins.

## Release 1.2

Release 1.2 is the first metal-only ECO on the release 1.1 layout. It adds the input held flag
(`STATUS[4]`, set in every cycle in which `s_axis_tvalid` is high and `s_axis_tready` is low,
write one to clear) and makes `ID` bits 7:0 the layout revision, 0x02 (interface note,
Registers). The release 1.1 RTL, scripts and outline are unchanged, so `make` still builds the
release 1.1 database from them; the RTL and bench changes are patches in `eco/` that make
applies to a copy (the model holds no register values and is unchanged), and `flow/eco_spares.tcl` rewires spare cells on the routed release 1.1
database (plan and choices in doc/eco.rst).

Release 1.2 is commit 0847a83, judged by run release-3: `make signoff SIGNOFF_FLAGS=--release` in a
clean clone with an empty build folder built the release 1.1 layout from the RTL, applied the
ECO, and reached SIGNOFF PASS for both: the release 1.1 layout as the configuration's base
variant (31 checks passed; frozen, rebuilt and levels not applicable; the record's figures within 2%) and the ECO layout as its eco variant (33 checks passed, levels not applicable, the record's 19 figures within 2%), with the ECO's goals
of no cell added, removed, resized or moved held (all 0, 38 nets rerouted). Every own check then
passed on the ECO layout ([run record](runs/release_1_2.rst)). Run signoff-11 wrote the record
(`runs/signoff.csv`) on the same layouts from commit bdb76df. The commits after 0847a83 change
documents, run records, `tools/` text and the workload note's printed summary, renew the
pictures, and add `make eco-picture` and
longer time-outs for `make drc-extra`; none changes the layouts or the configuration.

- Spares used: 13 cells in clusters x0y2, x0y4 and x1y4, among them `spare_x0y4_reg1` as the
  flag register on chain 0, listed with their new connections in `spare_used.txt` beside
  `spare_cells.txt`; the nets were found by their logic function (`scripts/eco_taps.py`).
- Nets rerouted: 38, on Metal1 to Metal5 and Via1 to Via4; TopMetal1, TopVia1 and every layer
  below Metal1 are unchanged (`make eco-report`).
- Sign-off's power now charges every SRAM instance at least its traced power (`[power]
  macro_mw`, 1.1 mW for each 512x32 and 0.6 mW for each 256x32 instance; power notes, Macro
  power in sign-off). This overstates the macros by 6.64 mW, and sign-off's power, IR and EM
  figures rest on it; they are no longer estimates.
- A review of the ECO plan raised 22 findings, rows E1 to E22 of the review table, and the
  ECO's figures answer review rows SP3 to SP15.

<img src="doc/layout/eco.png" width="360" alt="the ECO's wiring between the input stage and the register file">

The picture shows only the nets that the ECO rerouted, over the cells of the west side from the
input stage (bottom) to the register file (top), and the upper bank row at the foot.

Release 1.1 against release 1.2 (both layouts of run release-3):

| figure | release 1.1 (base) | release 1.2 (ECO) |
|---|---|---|
| placed cells | 68,206 | 68,206, 13 spare cells used |
| wire length | 3.0779 m | 3.0804 m |
| worst setup slack | +0.302 ns | +0.302 ns (`u_buffer.refine_wait_bank_q[7]` to `u_buffer.queue_q[0][3]`) |
| worst hold slack | +0.089 ns | +0.089 ns; the flag's D +0.190 ns at the fast corner |
| `core_clk` skew and insertion, slow | 0.391 ns, 2.266 ns | 0.391 ns, 2.266 ns |
| `core_clk` skew and insertion, fast | 0.172 ns, 0.984 ns | 0.172 ns, 0.982 ns |
| static drop at workload power | 3.54 mV VSS, 3.25 mV VDD | 3.54 mV VSS, 3.25 mV VDD |
| EM, worst item of our rule | not judged by `make signoff`; Via4 90.9% at the same power in a run of sign-off's power and IR checks alone | Via4 90.9%, Via1 76.0%, Metal1 55.5% of the limit |
| power in the workload window | 90.47 mW | 90.48 mW |

The release 1.1 figures above differ from release-2's (79.87 mW, 3.14 mV, Via4 75.3%) only by
the macro power that sign-off now adds; the layout is byte for byte release-2's.

Open in the release:

- The kit's extra DRC rules reached no verdict on the release 1.1 layout: in drc-extra-4 five of
  their six groups found no marker, and sign-off called time-out on the latch-up group at 180
  minutes, while the deck's own log shows it ending with no error 10,797 s after its start.
  On the release 1.2 layout (drc-extra-5) the same five groups had no marker and sign-off called
  time-out on the latch-up group again, before its deck had ended. `make drc-extra` now doubles
  the time-outs, so that the next run can reach a verdict in about three hours.
- Margins as in release 1.1: setup +0.302 ns and hold +0.089 ns. The setup loss from release 1.0
  is the timing repair's weakest-size drivers on two long mux legs in the SRAM channel, chosen on
  the platform's wire RC (runs/spare_cells.rst, Setup path of release 1.1); the base-layer fix,
  setup repair on extracted wires in the ECO stage, is for a later release. Four register D pins
  (`u_buffer.queue_q[*][3]`) have less slack than the 0.78 ns an ECO through a spare may cost.
- Sign-off's macro power overstates the macros by 6.64 mW, since `macro_mw` is one figure a master.
- That a hold wins over a clearing write in the same cycle cannot be told at the ports from a set
  in the next cycle; it rests on sign-off's equivalence of the ECO netlist with the patched RTL.
- The ECO changes nine masks (Metal1 to Metal5, Via1 to Via4); holding it to fewer was not tried.
  The clear's buffered leg has the ECO's largest antenna ratio, 173.3, with no violation; the
  kit's stricter antenna deck was not run.
- After the ECO the farthest register lies exactly 200.0 um from a cluster with a free NAND, so
  the next ECO near clusters x0y2, x0y4 or x1y4 may need the second cluster.
- Review rows SP3, SP4, SP6, SP7, SP10 and SP11 keep a pending case that this ECO does not
  exercise (three registers at the north-east corner, an eight-pin enable, a second high-tied pin,
  a split synchronizer, a fault simulation, an ECO of the ring crossing or an MBIST abort).
- The RTL equivalence check proves 24,243 of 24,762 points of the ECO netlist; 519 (the
  correlator lanes' products) rest on 20,000 random cycles. Mutants 10, 21, 93, 103 and 107
  survive without an effect at the ports. Metal density is not checked (no metal fill).
- The first record run (signoff-11) lost its eco run to the out-of-memory killer; the eco variant
  was recorded alone in the same clone, and `make signoff` now runs the variants in turn.

## Release 1.1

Release 1.1 stays buildable from commit ddba708: in a clean clone, `git checkout ddba708`, link
`build/` to an empty folder and run `make signoff SIGNOFF_FLAGS=--release`. Its record is the
`runs/signoff.csv` of that commit. At later commits the same RTL, scripts and outline build the
identical database as the base variant.

Release 1.1 is commit ddba708, judged by run release-2: `make signoff SIGNOFF_FLAGS=--release`
in a clean clone of that commit with an empty build folder built the block from the RTL to GDS,
reached SIGNOFF PASS with nothing pending in sign-off's own checks (32 checks passed, frozen
and levels not applicable, the record's 19 figures within 2%), and then ran our own checks,
built the hand-off views and wrote the power reports on the same layout
([run record](runs/release_1_1.rst)). Run signoff-9 wrote the record (`runs/signoff.csv`) on the
same layout from commit 556e36e. The RTL and the outline are those of release 1.0. The commits
after ddba708 change only documents, run records and log excerpts.

What changed since release 1.0:

- Spare cells for metal-only ECOs: 77 clusters of 17 cells on a 200 um grid (1,309 cells, 1.9%
  of the placed cells), placed and fixed before the placer, every input tied and every output
  open, named `spare_<cluster>_<cell>` (specification, Spare cells; integration notes, Spare
  cells). The review of the plan and its answers are rows SP1 to SP15 of the review table.
- The SRAM macros' power is traced from the bench and their Liberty (power notes, Macro power):
  5.79 mW in the workload window, where sign-off's power gives 1.83 mW. Sign-off's power
  analysis weighs each macro's read and write states as if the enables that define them were
  independent, which they are not. Sign-off's power, IR and EM figures of release 1.1 were
  therefore estimates, and `make macro-ir`, part of `make signoff`, solved the grid again with
  the traced macro power. From release 1.2 sign-off adds the macro power itself.
- The constraints keep each mode's environment (driving cells, loads, derates) in
  `constraints/environment.tcl`, which the timing models leave out, and the shift-mode models
  are now compared with the block too.
- `test=slow_input` makes the first refinement read wait a cycle for an input write, so the
  latency assertion's ninth cycle is exercised; `make bench-wait` runs in CI.
- Decap was tried and left out: it breaks no DRC rule, but it made the Via1 to Via3 stacks at the
  VSS feeds exceed the derated EM limit (integration notes, Decoupling).

Release 1.0 against release 1.1:

| figure | release-1 | release-2 |
|---|---|---|
| placed cells | 66,692 | 68,206, of which 1,309 spare cells |
| cell area, utilization | 1,032,214 um2, 58.5% | 1,054,192 um2, 59.2% |
| wire length | 3.006 m | 3.078 m |
| worst setup slack | +0.452 ns | +0.302 ns (`u_buffer.refine_wait_bank_q[7]` to `u_buffer.queue_q[0][3]`, slow) |
| worst hold slack | +0.125 ns | +0.089 ns (`ring_in_valid` to `u_ring.line_busy_q`, capture, fast) |
| `core_clk` skew and insertion, slow | 0.351 ns, 2.274 ns | 0.391 ns, 2.266 ns |
| `core_clk` skew and insertion, fast | 0.156 ns, 0.991 ns | 0.172 ns, 0.984 ns |
| static drop at workload power | 3.08 mV VSS, 2.78 mV VDD | 3.14 mV VSS, 2.90 mV VDD; 3.21 and 3.16 mV with the traced macro power |
| EM, worst item of our rule | Via4 75.0% | Via4 75.3%; 85.1% with the traced macro power |
| power in the workload window | 78.96 mW | 79.87 mW; 83.90 mW with the traced macro power |

Open in the release:

- Sign-off's power gives the SRAM macros 1.83 mW where the bench and their Liberty give 5.79 mW
  (power notes, Macro power). Its power check has no bound that this misses, so no pending row
  can hold it. Its power, IR and EM figures are marked as estimates, and our grid solution with
  the traced power (`make macro-ir`) passes in every `make signoff`.
- Margins are thinner than in release 1.0: setup +0.302 ns and hold +0.089 ns. Four register D
  pins (`u_buffer.queue_q[*][3]`) have less slack than the 0.78 ns that an ECO through a spare
  cluster may cost (specification, Spare cells).
- Review rows SP3, SP4, SP6, SP7, SP10, SP11, SP13, SP14 and SP15 state their fix but lack the
  trial ECO or run that would show it (doc/design_review.rst).
- The kit's extra DRC rules did not finish on the release 1.1 layout (drc-extra-3, below the
  targets); they passed on a candidate with an earlier spare cluster (drc-extra-2).
- The RTL equivalence check proves 24,246 of 24,759 compare points; the other 513 (the
  correlator lanes' products) agree on 20,000 random cycles and are not proved.
- Metal density is not checked, since the block has no metal fill; the chip's fill must bring
  each layer to the kit's density (see the integration notes). The block has no decap.
- Mutants 10, 21, 93, 103 and 107 survive without an effect at the ports.

## Release 1.0

Release 1.0 is commit a95a4d3, judged by run release-1 ([run record](runs/release_1_0.rst)). It
stays buildable from that commit: in a clean clone, `git checkout a95a4d3`, link `build/` to an
empty folder and run `make signoff SIGNOFF_FLAGS=--release`. Its record is the
`runs/signoff.csv` of that commit, written by run signoff-7.

## RTL freeze

The RTL is frozen at commit 6019d1e. Since then only the check block of `rtl/bsync.sv` has
changed (commit c6aba8b): a counter that only assertions read, which times every search to its
first refinement read. Synthesis removes it, and the netlist is byte for byte the frozen one.
The outline is frozen with the RTL (die 2,248.32 x 1,417.50 um, `die_area_um2` 3,186,993.6,
within the locked goal of 3,187,000; see the specification, Frozen outline).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, slow and fast | 8.51 ns, 0.25 ns uncertainty, 5% derate | worst +0.302 ns (`func`, `capture` and `mbist` slow), TNS 0 | release-3 |
| hold, every mode, slow and fast | 0.05 ns uncertainty | worst +0.089 ns (`capture` fast); the flag register's D +0.190 ns | release-3, own ECO report |
| clock skew and insertion | 0.6 ns and 3.0 ns at every corner | `core_clk` 0.391 ns and 2.266 ns slow, 0.172 ns and 0.982 ns fast, over 7,513 sinks with the flag register | own clock check, release-3 |
| static IR drop | 17.28 mV (1.44%) at workload power | 3.54 mV (0.30%) on VSS, 3.25 mV on VDD, fed at the ten north pins, with sign-off charging every macro at least its traced power | release-3 |
| electromigration | half the LEF's DC limit at 1.25 times workload power | passes; worst Via4 at 90.9%, Via1 76.0%, Metal1 55.5% of the limit, at sign-off's power with every macro charged at least its traced power | own EM check, release-3 |
| workload power | sustained run's overlap window | 90.48 mW by sign-off, of which 12.43 mW macros; 83.90 mW with the macros at their traced power | release-3, macro power trace |
| memory BIST | passes in simulation on the final netlist | passes in gate simulation, with all other bench runs (24 of 24) | release-3 |
| search to refinement | at most 9 cycles | 8 in every search, and 9 in the first search of `test=slow_input`, whose first read waits a cycle for an input write; asserted in the RTL | release-3 bench |
| header latency | 16,455 cycles at 16 lanes (specification, Header latency) | 16,455, held by the bench | release-3 bench |
| input held flag, layout revision | interface note, from release 1.2 | set, read, cleared, kept over a ring reset, cleared by a core reset; `ID` 0x42535902 | release-3 bench (eco variant) |
| scan | 8 chains within 5%, by placement | 951 to 952 flops, 2 lockup latches, shift passes through all; the flag register on chain 0, the 153 free spare registers off the chains | own scan shift simulation, release-3 |
| scan enable timing | settles in the launch-on-capture window | worst slack 25.18 ns at the slow corner, over 7,618 pins with the flag register's | own scan_en check, release-3 |
| four-state reset | no control output unknown after reset | none, on the ECO netlist and the patched RTL; every free spare register known from time zero | own reset simulation, release-3 |
| DRC, LVS, antennas | clean | 0 markers of the main rules, clean, 0 on both layouts; extra rules: no marker in five of their six groups on either layout, the latch-up group timed out on both (no verdict) | release-3, drc-extra-4, drc-extra-5 |
| equivalence | final netlist equal to synthesis and to the RTL | ECO netlist to the patched RTL resynthesized proved; to the patched RTL 24,243 of 24,762 points proved and 519 on random cycles | release-3 |
| metal-only ECO | no cell added, removed, resized or moved; base layers, ports, pins and outline frozen | 0, 0, 0, 0; frozen 6 of 6; 38 nets rerouted | release-3 |
| crossings | every crossing has a scheme | 13 of 13 | release-3 |
| coverage | 90% of lines and branches | 100% and 100%, five reasoned exclusions | release-3 |
| mutants | 85% and 70% | 93.3% and 85% | release-3 |
| throughput | at most 8.0 cycles per symbol | 8.0 | release-3 bench |
| search chaining | burst interval at most 16,384 cycles | 16,384 | release-3 bench |
| size | about 31,000 cells planned, ceiling 62,000 | 59,170 synthesized (59,150 for the patched RTL), 68,206 placed after scan, spares, tree and repair | release-3 |
| outline | 1.6:1 at 53% starting utilization, die at most 3,187,000 um2 | 2,229.12 x 1,394.82 um core, 1.598:1; die 3,186,993.6 um2 | release-3 |
| timing models | agree with the block within 10 ps or 0.1% of the port's clock period | functional 320 figures (84 ports) and shift 380 figures (95 ports), all within tolerance | own comparison, release-3 |
| spare cells | 1 to 2% of the cells, every register within 200 um of a cluster (specification, Spare cells) | 77 clusters of 17 cells, 1.9% of the placed cells; 13 used by the ECO, every register within 200.0 um of a cluster with a free NAND | own spare reach check, release-3 |

The kit's extra DRC rules are left out of the routine and release runs at this size, as the
command does, and run with `make drc-extra` (`DRC_VARIANT=eco` for the ECO layout). On the
release 1.1 layout (drc-extra-4) five of their six groups found no marker and sign-off called
time-out on the latch-up group (LU.c, LU.c1) at 180 minutes, so the check gave no verdict; the
kit deck's own log shows that group ending with no error just after. On the release 1.2 layout
(drc-extra-5) the same five groups found no marker, and sign-off called time-out on the latch-up
group again at 180 minutes (ERROR, no verdict). On a candidate with the first spare cluster and decap (drc-extra-2,
commit 43a178c) sign-off's drc check passed with the main and the extra rules, with no marker,
and on the release 1.0 layout too (drc-extra-1).

## Status

The block is signed off at release 1.2: the release run reached SIGNOFF PASS for the release 1.1
layout and for the ECO layout with nothing pending, the ECO's goals held, and every own check
passed on the ECO layout (clocks, electromigration, the grid with the traced macro power, scan
enable timing, scan shift, four-state reset, floorplan and scan with the used spares, the spares'
reach, the ECO report, and the timing models against the block). Sign-off's power, IR and EM
figures now rest on the traced macro power. The kit's extra DRC rules gave no verdict on either
layout (above). The run records give the details, and `runs/README.rst` lists every run.

## Building and testing

The test command is

    make ci

which runs the reference model's own checks, the bench, the first refinement read's wait at
16, 20 and 24 lanes (`make bench-wait`), coverage and the mutants through sign-off, synthesis
and placement, the equivalence proof of the placed netlist, the early
sign-off run on the placed DEF and the floorplan check, and ends with a count of passed and
failed checks. `.ci/run` installs what it needs and calls it.

`make signoff` builds the release 1.1 layout from a clean checkout to GDS, applies the release
1.2 ECO to it (`make eco-layout`, with `make eco-sources` and `make eco-synth` for the patched
RTL), and runs the whole sign-off on both, one after the other: `signoff run signoff/bsync.toml
-D variant=base` on the release 1.1 layout and `-D variant=eco` on the ECO layout, every mode at
the slow and fast corners with extracted parasitics. Then `make own-checks` runs our own checks
on the ECO layout, with its used-spare list: clock skew and insertion (`make check-clocks`),
electromigration (`make check-em`), the grid solved again with the traced macro power (`make
macro-ir`), scan enable timing (`make check-scan-enable`), the scan shift and four-state
simulations (`make scan-sim`, `make reset-sim`), the floorplan check, the reach of the spare
cells (`make spare-reach`) and the ECO report (`make eco-report`). It builds the abstract and
the functional timing models of the ECO layout before the runs, because the eco variant holds
the copies in `views/` to them, and after them the other hand-off views (`make views`), their
comparison with the block (`make views-compare`) and the power reports (`make reports`).
`SIGNOFF_FLAGS=--record` writes both variants' rows of `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that record.
Each own check has a `-negative` target that shows it failing on a faulty input, and an own
check that fails is open only when `tb/pending` lists it under its name.

Outside sign-off, `make eco-bench`, `make eco-coverage` and `make eco-mutants` run sign-off's
bench, coverage and mutants on the patched sources, `make eco-picture` draws the ECO's wiring,
`make bench-lanes` runs every bench run on the RTL at 20 and 24 lanes,
`make bench-header-negative` shows the bench failing a header one cycle over its bound,
`make bench-wait-negative` shows the wait check failing on a run without the wait,
`make macro-power` counts and prices the macros' accesses in the workload window, `make drc-extra` runs sign-off's drc check with the kit's extra rules, and `make density`
measures the layers' density for the integration notes. `make decap-drc` fills a copy of the
routed layout with decap cells and runs sign-off's drc and routing checks on it, `make decap-em`
solves the sign-off layout's grid with and without decap against our EM rule, and
`make supply-capacitance` estimates the block's own capacitance between VDD and VSS
([run record](runs/decap_drc.rst)).

Single stages are `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make eco`,
`make gds` and `make picture`. Stages rerun when the content of their inputs changes. Build
results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off, and the tools that
`tools/` names; `tools/README.rst` gives their versions and which tool runs each step. The
process kit is IHP SG13G2 in `$PDK_ROOT` and the layout flow is OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes, power notes, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, netlist benches, and the list of open items (`tb/pending`) |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC of the modes `func`, `shift`, `capture`, `mbist` and of the flow |
| `flow/` | layout flow configuration, floorplan generation, hooks, the ECO stages and the view scripts |
| `eco/` | the release 1.2 patches of the RTL and the bench, applied to a copy |
| `designs/` | the design description of the patched sources |
| `scripts/` | our own checks (floorplan and scan, clocks, electromigration, scan enable timing, spare reach, views) and report writers |
| `mk/` | make files of the views, the power reports, the scan enable check and the extra bench runs |
| `views/` | the committed abstract and timing models, generated by `make views-copy` |
| `tests/faults/` | the planted fault that every whole sign-off run applies |
| `signoff/` | sign-off configuration (shared part, base and eco variants) and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and their records |
