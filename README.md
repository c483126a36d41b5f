# bsync

`bsync` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. It takes 8-bit complex samples at two samples per symbol on an AXI4-Stream,
stores each capture in a banked SRAM buffer, searches the start of the capture for the sync
pattern with a bank of correlator lanes, and reads the capture back through an interpolator,
an eight-state trellis and a timing loop to send the burst's decisions on a second
AXI4-Stream. A register ring configures it and a TAP runs the memory BIST. It is one flat
block in IHP SG13G2 at 135.1 MHz (release 3.0) with 11 SRAM macros.

<img src="doc/layout/routed.png" width="480" alt="bsync after routing">

The picture is the routed layout of release 3.0: the eight buffer banks in two facing rows on
the south edge, the reference store in the north-west corner and the output queue pair at the
east pins.

## Targets

The measured figures are those of release 3.0, from run release-6 and our own checks on its
layout. Release 2.0's are in the release notes.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, slow and fast | 7.40 ns, 0.25 ns uncertainty, 5% derate | worst +0.235 ns (an SRAM read, `capture` slow), TNS 0; goal at least +0.10 ns | release-6 |
| hold, every mode, slow and fast | 0.05 ns uncertainty | worst +0.141 ns (`capture`, fast corner); goal at least +0.10 ns | release-6 |
| clock skew and insertion | 0.6 ns and 3.0 ns at every corner | `core_clk` 0.382 ns and 2.304 ns slow, 0.181 ns and 1.005 ns fast, over 7,518 sinks behind 71 clock gates | own clock check, release-6 |
| static IR drop | 17.28 mV (1.44%) at workload power | 3.11 mV (0.26%) on VSS, 2.82 mV on VDD, fed at the ten north pins, with sign-off charging every macro at least its traced power; the busiest cycle of the window draws 1.223 times the mean and 6.11 mV at 1.25 times its power, against 21.6 mV | release-6, `make peak-ir` on it |
| electromigration | half the LEF's DC limit at 1.25 times workload power | passes, worst Metal1 at 77.8%, Via1 to Via3 74.7%, Via4 50.6% of the limit; goal at most 80% | own EM check, release-6 |
| workload power | sustained run's overlap window | 80.41 mW by sign-off (70.53 mW in release 2.0 at 8.51 ns), of which 14.61 mW macros, and 72.53 mW with the macros at their traced power; goal at most 85.0 mW | release-6, macro power trace |
| memory BIST | passes in simulation on the final netlist | passes in gate simulation at 7.40 ns, with all other bench runs (24 of 24) | release-6 |
| search to refinement | at most 9 cycles | 8 in every search, and 9 in the first search of `test=slow_input`, whose first read waits a cycle for an input write, asserted in the RTL | release-6 bench |
| header latency | 16,455 cycles at 16 lanes (specification, Header latency) | 16,455, held by the bench | release-6 bench |
| function of release 2.0 | the locked bench, and release 2.0's RTL | every bench run passes; every output and the 597 common registers equal to release 2.0's RTL in every cycle of every run | release-6 bench, `make lockstep` |
| scan | 8 chains within 5%, by placement | 952 to 953 flops, 2 lockup latches, shift passes through all, every clock gate opened by `scan_en`, the 154 spare registers off the chains | own scan shift simulation, release-6 |
| scan enable timing | settles in the launch-on-capture window | worst slack 25.15 ns at the slow corner, over 7,691 pins with the clock gates' | own scan_en check, release-6 |
| four-state reset | no control output unknown after reset | none, on the final netlist and the RTL | own reset simulation, release-6 |
| DRC, LVS, antennas | clean | 0 markers of the main rules, clean, 0; on the release GDS the kit's extra rules 0 markers and the stricter antenna deck 0 markers | release-6, drc-extra-11, antenna-strict-5 |
| equivalence | final netlist equal to synthesis and to the RTL | proved to synthesis; to the RTL 24,269 of 24,777 points proved and 508 on random cycles | release-6 |
| crossings | every crossing has a scheme | 13 of 13 | release-6 |
| coverage | 90% of lines and branches | 100% and 100%, five reasoned exclusions | release-6 |
| mutants | 85% and 70% | 93.3% and 90%, the survivors of release 2.0 (11, 21, 100, 104) | release-6 |
| throughput | at most 8.0 cycles per symbol | 8.0 | release-6 bench |
| search chaining | burst interval at most 16,384 cycles | 16,384 | release-6 bench |
| size | about 31,000 cells planned, ceiling 62,000 | 52,566 synthesized, 63,196 placed after scan, spares, tree and repair | release-6 |
| outline | 1.6:1 at 53% starting utilization, die at most 3,187,000 um2 | frozen: 2,229.12 x 1,394.82 um core, 1.598:1, die 3,186,993.6 um2 (51.0% of the core for this netlist); the abstract keeps release 2.0's outline, pins and supply ports | release-6, own floorplan and abstract checks |
| timing models | agree with the block within 10 ps or 0.1% of the port's clock period | functional 320 figures (84 ports) and shift 380 figures (95 ports), all within tolerance | own comparison, release-6 |
| spare cells | 1 to 2% of the cells, every register within 200 um of a cluster (specification, Spare cells) | 77 clusters of 17 cells, every register within 198.4 um of a cluster with a free NAND; 96.5% of the register D pins keep the farthest trial's 0.686 ns | own spare reach check, release-6 |

The kit's extra DRC rules are left out of the routine and release runs at this size, as the
command does, and run with `make drc-extra`, which doubles sign-off's time-outs for them.
On release 3.0 both outside checks ran on the release run's own GDS (SHA-256
`e5c3f8aa1f96e92b91652e37cad37975ec7338deb7e1806c437b402d5c84d466`): the stricter antenna deck gave 0 markers (antenna-strict-5) and
the extra rules passed with no marker in any of their six groups, in 10,047 s (drc-extra-11). Release 2.0's layout passed
the extra rules with no marker in six groups (drc-extra-8).

## Status

The block is signed off at release 3.0, commit 39a6a07, judged by run release-6: in a clean
clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` built the block from
the RTL to GDS at 7.40 ns and reached SIGNOFF PASS with nothing pending (31 checks passed, the
record's 19 figures within 2%, the release's three goals met), and every own check passed on the
same layout (clocks, electromigration with its 80% goal, the grid with the traced macro power,
scan enable timing, scan shift, four-state reset, floorplan and scan, the spares' reach, the
views and their comparison with the block, the abstract against release 2.0's, the power
reports). Run signoff-13 wrote the record. Release 2.0 (commit f0e1bd1, run release-4) stays
signed off at 117.5 MHz and buildable from its commit; a part at 117.5 MHz can also take release
3.0. The release notes (doc/releases.rst) give every release, what it changed and how to rebuild
it, and `runs/README.rst` lists every run.

Only a run that ends in SIGNOFF PASS, with every own check passed, signs the block off. The RTL
of release 3.0 is frozen at commit c3d7e59, with no logic change from release 2.0's
(specification, RTL freeze).

At the head:

- `tb/pending` is empty, so no own check is open.
- Sign-off's own power analysis weighs each SRAM macro's read and write states as if the
  enables that define them were independent, and gives the macros far less than the bench and
  their Liberty do (power notes, Macro power). Its power check has no bound that this misses,
  so no pending row can hold it. `[power] macro_mw` in `signoff/bsync.toml` therefore charges
  every instance at least its traced power (1.3 mW for each 512x32 and 0.7 mW for each 256x32
  instance, traced again at 7.40 ns), which overstates the macros by 7.95 mW, since it is one
  figure a master. Sign-off's power, IR and EM figures rest on it and are not estimates.
  `make macro-power` fails if an instance is charged less than its traced power, and
  `make macro-ir`, part of `make signoff`, solves the grid again with the traced macro power and
  holds it to the IR limit and our EM rule.
- Metal density is not checked, since the block has no metal fill. The chip's fill must bring
  each layer to the kit's density (integration notes). The block has no decap, and
  `flow/config.mk` says why.
- The outline is frozen (die 2,248.32 x 1,417.50 um, `die_area_um2` 3,186,993.6, within the
  locked goal of 3,187,000, specification, Frozen outline), and the floorplan takes it from the
  freeze's cell area whatever the netlist's own area.

## Building and testing

The test command is

    make ci

which runs every check in `CI_CHECKS` of the Makefile, each even after an earlier one fails,
and ends with a count of passed and failed checks. `.ci/run` installs what it needs and calls
it.

| target | check |
|---|---|
| `model-check` | the reference model's own checks |
| `bench` | sign-off's lock, design and bench checks on the RTL |
| `lockstep` | every bench run on the RTL beside release 2.0's RTL (commit f0e1bd1), with all outputs and the common registers compared every cycle ([runs/lockstep.rst](runs/lockstep.rst)) |
| `bench-wait` | the first refinement read's one-cycle wait at 16, 20 and 24 lanes |
| `bench-flag-negative` | the bench must fail on a register file whose clear of `STATUS[4]` lacks its data bit |
| `gate-duty` | every clock gate's enable duty in the sustained run's power window, on the RTL ([doc/power/gate_duty.txt](doc/power/gate_duty.txt)); `gate-duty-negative` shows it failing on faulty runs |
| `coverage`, `mutants` | sign-off's coverage and mutants |
| `abstract-compat-committed` | the committed abstract against release 2.0's (commit f0e1bd1): outline, pin names, directions, layers, shapes and the ten supply ports; `abstract-compat-negative` shows it failing on a moved, a renamed and a missing pin and a wider outline |
| `place` | synthesis and placement |
| `equiv` | equivalence of the placed netlist with the RTL |
| `early` | sign-off's early run on the placed DEF |
| `check-floorplan` | the floorplan and scan targets on the placed design |

`make signoff` builds the block from a clean checkout to GDS and runs the whole sign-off
(`signoff run signoff/bsync.toml`, every mode at the slow and fast corners with extracted
parasitics). Then `make own-checks` runs our own checks on the same layout: clock skew and
insertion (`make check-clocks`), electromigration (`make check-em`), the grid solved again with
the traced macro power (`make macro-ir`), scan enable timing (`make check-scan-enable`), the
scan shift and four-state simulations (`make scan-sim`, `make reset-sim`), the floorplan check,
the reach of the spare cells (`make spare-reach`) and the abstract against release 2.0's
(`make abstract-compat`). `make own-checks` also runs alone. The
abstract and the functional timing models are built before the run, because sign-off holds the
copies in `views/` to them, and after it the other hand-off views (`make views`), their
comparison with the block (`make views-compare`) and the power reports (`make reports`).
`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars and compares the figures with that record. Each own check has a `-negative` target
that shows it failing on a faulty input, and an own check that fails is open only when
`tb/pending` lists it under its name.

Outside sign-off, `make drc-extra` runs sign-off's drc check with the kit's extra rules,
`make peak-ir` solves the grid at the busiest windows of the workload on the final netlist
(`make peak-ir-negative` shows it failing on faulty inputs), `make slack-classes` sorts a
sign-off run's endpoints by path class (specification, Speed grade),
`make antenna-strict` runs the kit's antenna deck read the stricter way (a diode counts only on
the layers that already join it; `make antenna-strict-negative` shows it failing on a copy
without the router's repair diodes), `make spare-clock` gives each spare cluster's distance to
the nearest gated and ungated clock leaf with two free loads (`make spare-clock-negative` shows
it failing on a wrong gate master),
`make bench-lanes` runs every bench run on the RTL at 20 and 24 lanes,
`make bench-header-negative` shows the bench failing a header one cycle over its bound,
`make bench-wait-negative` shows the wait check failing on a run without the wait,
`make lockstep-negative` shows the lockstep check failing on a detection count fault that the bench passes,
`make macro-power` counts and prices the macros' accesses in the workload window,
`make path-stages` reads one setup path of a built layout stage by stage, `make wire-rc` fits the
routed nets' wire capacitance and resistance against extraction, and `make density`
measures the layers' density for the integration notes. `make decap-drc` fills a copy of the
routed layout with decap cells and runs sign-off's drc and routing checks on it,
`make decap-em` solves the sign-off layout's grid with and without decap against our EM rule,
and `make supply-capacitance` estimates the block's own capacitance between VDD and VSS
([run record](runs/decap_drc.rst)).

Single stages are `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make eco`
(the timing repair on the extracted routed database), `make gds` and `make picture`. Stages
rerun when the content of their inputs changes. Build results go to `build/`.

The project needs the installed `signoff` command, which is its sign-off, and the tools that
`tools/` names. `tools/README.rst` gives their versions and which tool runs each step. The
process kit is IHP SG13G2 in `$PDK_ROOT` and the layout flow is OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | specification: function, burst timing, floorplan, power grid, clock tree, port budgets, spare cells and sizes |
| `doc/interface.rst` | ports, registers and the outcomes where requests meet |
| `doc/integration.rst` | integration notes: pins, clocks, resets, supply, fill, scan and test, spare cells, hand-off views and timing models |
| `doc/power.rst` | power notes: workload, macro power, power recovery, IR drop and electromigration |
| `doc/design_review.rst` | review table of the plan and its later changes |
| `doc/releases.rst` | release notes, and how to rebuild each release |
| `doc/eco.rst` | the ECO plan of release 1.2 |
| `runs/README.rst` | the table of runs and their records |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the documents above and the layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, netlist benches, and the list of open items (`tb/pending`) |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `tests/faults/` | the planted fault that every whole sign-off run applies |
| `constraints/` | SDC of the modes `func`, `shift`, `capture`, `mbist` and of the flow |
| `flow/` | layout flow configuration, floorplan generation, hooks, the repair stage and the view scripts |
| `scripts/` | our own checks (floorplan and scan, clocks, electromigration, scan enable timing, spare reach, views) and report writers |
| `mk/` | make files of the views, the power reports, the scan enable check, extra DRC, decap, macro power, peak window IR, path stages, slack classes, the abstract comparison, clock gate duty, lockstep and the extra bench runs |
| `views/` | the committed abstract and timing models, generated by `make views-copy` |
| `signoff/` | sign-off configuration (shared part and base variant) and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and their records |
