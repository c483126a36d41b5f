# bsync

`bsync` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. It takes 8-bit complex samples at two samples per symbol on an AXI4-Stream,
stores each capture in a banked SRAM buffer, searches the start of the capture for the sync
pattern with a bank of correlator lanes, and reads the capture back through an interpolator,
an eight-state trellis and a timing loop to send the burst's decisions on a second
AXI4-Stream. A register ring configures it and a TAP runs the memory BIST. It is one flat
block in IHP SG13G2 at 117.5 MHz with 11 SRAM macros.

<img src="doc/layout/routed.png" width="480" alt="bsync after routing">

The picture is the routed design of run signoff-6: the eight buffer banks in two facing rows on
the south edge, the reference store in the north-west corner and the output queue pair at the
east pins.

## RTL freeze

The RTL is frozen at commit 6019d1e: nothing under `rtl/` has changed since, and the first full
pass through layout and sign-off called for no RTL change. The outline is frozen with it (die
2,248.32 x 1,417.50 um, `die_area_um2` 3,186,993.6; see the specification, Frozen outline).
Coverage runs in CI from the freeze on.

## Targets

Each figure is the first one measured against its target on the frozen design, from the run
named beside it. signoff-6 is `make signoff` in a clean checkout: at commit fbfa301 it built
the block to GDS and reached SIGNOFF PASS, and at commit 48b6359, in the same checkout and on
the same layout, it ran the sign-off again and then our own checks ([run record](runs/first_pass.rst)).

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, slow and fast | 8.51 ns, 0.25 ns uncertainty, 5% derate | worst +0.362 ns (`func`, `capture` and `mbist` slow), TNS 0 | signoff-6 |
| hold, every mode, slow and fast | 0.05 ns uncertainty | worst +0.028 ns (`func` and `mbist` fast) | signoff-6 |
| clock skew and insertion | 0.6 ns and 3.0 ns at every corner | `core_clk` 0.371 ns and 2.327 ns slow, 0.200 ns and 1.059 ns fast | own clock check, signoff-6 |
| static IR drop | 17.28 mV (1.44%) at workload power | 2.83 mV (0.24%) on VSS, 2.52 mV on VDD, fed at the ten north pins | signoff-6 |
| electromigration | half the LEF's DC limit at 1.25 times workload power | passes; worst Via4 at 83.6%, Via1 to Via3 at 82.2%, Metal1 at 73.6% of the limit | own EM check, signoff-6 |
| workload power | sustained run's overlap window | 79.89 mW | signoff-6 |
| memory BIST | passes in simulation on the final netlist | passes in gate simulation, with all other bench runs | signoff-6 |
| scan | 8 chains within 5%, by placement | 951 to 952 flops, 2 lockup latches, shift passes through all | own scan shift simulation, signoff-6 |
| four-state reset | no control output unknown after reset | none, on the netlist and the RTL | own reset simulation, signoff-6 |
| DRC, LVS, antennas | clean | 0 markers of the main rules, clean, 0 | signoff-6 |
| equivalence | final netlist equal to synthesis and to the RTL | proved (515 of 24,759 points on random cycles) | signoff-6 |
| crossings | every crossing has a scheme | 13 of 13 | signoff-6 |
| coverage | 90% of lines and branches | 100% and 100%, five reasoned exclusions | signoff-6 |
| mutants | 85% and 70% | 93.3% and 80% | signoff-6 |
| throughput | at most 8.0 cycles per symbol | 8.0 | signoff-6 bench |
| search chaining | burst interval at most 16,384 cycles | 16,384 | signoff-6 bench |
| size | about 31,000 cells planned, ceiling 62,000 | 59,170 synthesized, 67,347 placed after scan, tree and repair | signoff-6 |
| outline | 1.6:1 at 53% starting utilization | 2,229.12 x 1,394.82 um core, 1.598:1, 52.9% (58.6% final) | signoff-6 |

## Status

signoff-6 reached SIGNOFF PASS, and our own clock, electromigration, scan, reset and floorplan
checks passed on its layout. `runs/signoff.csv` records its figures. Not judged in it:

- the kit's extra DRC rules, which `signoff/bsync.toml` leaves out because they run for hours on
  this die (on an earlier layout they ran 2.6 hours and found only the NW.b1 markers fixed since),
- metal density, since the flow adds no metal fill,
- a `--release` run, which has not been made.

Thin margins: hold at the fast corner is +0.028 ns, and the worst vias are at 84% of our
electromigration limit. The synthesized size is nearly twice the plan's estimate, the header
latency of review finding R14 is printed by the bench and not bounded, and six mutants survive
without a port-level effect. The run records give the details.

## Building and testing

The test command is

    make ci

which runs the reference model's own checks, the bench, coverage and the mutants through
sign-off, synthesis and placement, the equivalence proof of the placed netlist, the early
sign-off run on the placed DEF and the floorplan check, and ends with a count of passed and
failed checks. `.ci/run` installs what it needs and calls it.

`make signoff` builds the block from a clean checkout to GDS and runs the whole sign-off
(`signoff run signoff/bsync.toml`, every mode at the slow and fast corners with extracted
parasitics), then our own checks on the same layout: clock skew and insertion
(`make check-clocks`), electromigration (`make check-em`), the scan shift and four-state
simulations (`make scan-sim`, `make reset-sim`) and the floorplan check. Each own check has a
`-negative` target that shows it failing on a faulty input.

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
| `doc/` | specification, interface, review table, integration notes, layout picture |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its list of failing runs (`tb/pending`, empty) |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC of the modes `func`, `shift`, `capture`, `mbist` and of the flow |
| `flow/` | layout flow configuration, floorplan generation and hooks |
| `scripts/` | our own checks: floorplan and scan, clocks, electromigration, scan chain and fault helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and their records |
