# bsync

`bsync` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. It takes 8-bit complex samples at two samples per symbol on an AXI4-Stream,
stores each capture in a banked SRAM buffer, searches the start of the capture for the sync
pattern with a bank of correlator lanes, and reads the capture back through an interpolator,
an eight-state trellis and a timing loop to send the burst's decisions on a second
AXI4-Stream. A register ring configures it and a TAP runs the memory BIST. It is one flat
block in IHP SG13G2 at 117.5 MHz with 11 SRAM macros.

<img src="doc/layout/routed.png" width="480" alt="bsync after routing">

The picture is the routed design of release 1.1: the eight buffer banks in two facing rows on
the south edge, the reference store in the north-west corner and the output queue pair at the
east pins.

## Release 1.1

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
  independent, which they are not. Sign-off's power, IR and EM figures are therefore estimates,
  and `make macro-ir`, part of `make signoff`, solves the grid again with the traced macro power.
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
| setup, every mode, slow and fast | 8.51 ns, 0.25 ns uncertainty, 5% derate | worst +0.302 ns (`func`, `capture` and `mbist` slow), TNS 0 | release-2 |
| hold, every mode, slow and fast | 0.05 ns uncertainty | worst +0.089 ns (`capture` fast) | release-2 |
| clock skew and insertion | 0.6 ns and 3.0 ns at every corner | `core_clk` 0.391 ns and 2.266 ns slow, 0.172 ns and 0.984 ns fast | own clock check, release-2 |
| static IR drop | 17.28 mV (1.44%) at workload power | 3.14 mV (0.26%) on VSS, 2.90 mV on VDD, fed at the ten north pins; 3.21 mV with the traced macro power (estimates) | release-2, own grid solution |
| electromigration | half the LEF's DC limit at 1.25 times workload power | passes; worst Via4 at 75.3%, Via1 68.9%, Metal1 52.1% of the limit; Via4 85.1% with the traced macro power (estimates) | own EM checks, release-2 |
| workload power | sustained run's overlap window | 79.87 mW by sign-off, 83.90 mW with the traced macro power | release-2, macro power trace |
| memory BIST | passes in simulation on the final netlist | passes in gate simulation, with all other bench runs (24 of 24) | release-2 |
| search to refinement | at most 9 cycles | 8 in every search, and 9 in the first search of `test=slow_input`, whose first read waits a cycle for an input write; asserted in the RTL | release-2 bench |
| header latency | 16,455 cycles at 16 lanes (specification, Header latency) | 16,455, held by the bench | release-2 bench |
| scan | 8 chains within 5%, by placement | 951 to 952 flops, 2 lockup latches, shift passes through all; the 154 spare registers are off the chains | own scan shift simulation, release-2 |
| scan enable timing | settles in the launch-on-capture window | worst slack 25.18 ns at the slow corner | own scan_en check, release-2 |
| four-state reset | no control output unknown after reset | none, on the netlist and the RTL; every spare register known from time zero | own reset simulation, release-2 |
| DRC, LVS, antennas | clean | 0 markers of the main rules, clean, 0; extra rules not finished on this layout (drc-extra-3); 0 markers on a candidate with the first spare cluster (drc-extra-2) | release-2, drc-extra-3 |
| equivalence | final netlist equal to synthesis and to the RTL | netlist to synthesis proved; RTL to netlist 24,246 of 24,759 points proved and 513 on random cycles | release-2 |
| crossings | every crossing has a scheme | 13 of 13 | release-2 |
| coverage | 90% of lines and branches | 100% and 100%, five reasoned exclusions | release-2 |
| mutants | 85% and 70% | 93.3% and 85% | release-2 |
| throughput | at most 8.0 cycles per symbol | 8.0 | release-2 bench |
| search chaining | burst interval at most 16,384 cycles | 16,384 | release-2 bench |
| size | about 31,000 cells planned, ceiling 62,000 | 59,170 synthesized, 68,206 placed after scan, spares, tree and repair | release-2 |
| outline | 1.6:1 at 53% starting utilization, die at most 3,187,000 um2 | 2,229.12 x 1,394.82 um core, 1.598:1; die 3,186,993.6 um2 | release-2 |
| timing models | agree with the block within 10 ps or 0.1% of the port's clock period | functional 320 figures and shift 380 figures, all within tolerance | own comparison, release-2 |
| spare cells | 1 to 2% of the cells, every register within 200 um of a cluster (specification, Spare cells) | 77 clusters of 17 cells, 1.9% of the placed cells, farthest register 198.5 um | own spare reach check, release-2 |

The kit's extra DRC rules are left out of the routine and release runs at this size, as the
command does. They ran on the release 1.1 layout in a run of its own (drc-extra-3,
`make drc-extra`): that run had not finished when this
release was recorded. On a candidate with the first spare cluster and decap (drc-extra-2,
commit 43a178c) sign-off's drc check passed with the main and the extra rules, with no marker,
in 43 minutes, and on the release 1.0 layout too (drc-extra-1).

## Status

The block is signed off at release 1.1: the release run reached SIGNOFF PASS with nothing
pending, and every own check passed on its layout (clocks, electromigration, the grid with the
traced macro power, scan enable timing, scan shift, four-state reset, floorplan and scan, the
spares' reach, and the timing models against the block). The kit's extra DRC rules passed on a candidate
layout with an earlier spare cluster and on release 1.0, but their run on the release 1.1
layout did not finish. Sign-off's power, IR and
EM figures are estimates, because its macro power is low (above). The run records give the
details, and `runs/README.rst` lists every run.

## Building and testing

The test command is

    make ci

which runs the reference model's own checks, the bench, the first refinement read's wait at
16, 20 and 24 lanes (`make bench-wait`), coverage and the mutants through sign-off, synthesis
and placement, the equivalence proof of the placed netlist, the early
sign-off run on the placed DEF and the floorplan check, and ends with a count of passed and
failed checks. `.ci/run` installs what it needs and calls it.

`make signoff` builds the block from a clean checkout to GDS and runs the whole sign-off
(`signoff run signoff/bsync.toml`, every mode at the slow and fast corners with extracted
parasitics), then our own checks on the same layout: clock skew and insertion
(`make check-clocks`), electromigration (`make check-em`), the grid solved again with the
traced macro power (`make macro-ir`), scan enable timing
(`make check-scan-enable`), the scan shift and four-state simulations (`make scan-sim`,
`make reset-sim`), the floorplan check and the reach of the spare cells (`make spare-reach`).
It builds the abstract and the functional timing models before the run, because sign-off
holds the copies in `views/` to them, and after it the
other hand-off views (`make views`), their comparison with the block (`make views-compare`) and
the power reports (`make reports`). `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that record.
Each own check has a `-negative` target that shows it failing on a faulty input, and an own
check that fails is open only when `tb/pending` lists it under its name.

Outside sign-off, `make bench-lanes` runs every bench run on the RTL at 20 and 24 lanes,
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
| `flow/` | layout flow configuration, floorplan generation, hooks, the ECO stage and the view scripts |
| `scripts/` | our own checks (floorplan and scan, clocks, electromigration, scan enable timing, spare reach, views) and report writers |
| `mk/` | make files of the views, the power reports, the scan enable check and the extra bench runs |
| `views/` | the committed abstract and timing models, generated by `make views-copy` |
| `tests/faults/` | the planted fault that every whole sign-off run applies |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and their records |
