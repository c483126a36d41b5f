# bsync

`bsync` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. It takes 8-bit complex samples at two samples per symbol on an AXI4-Stream,
stores each capture in a banked SRAM buffer, searches the start of the capture for the sync
pattern with a bank of correlator lanes, and reads the capture back through an interpolator,
an eight-state trellis and a timing loop to send the burst's decisions on a second
AXI4-Stream. A register ring configures it and a TAP runs the memory BIST. It is one flat
block in IHP SG13G2 at 117.5 MHz with 11 SRAM macros.

<img src="doc/layout/routed.png" width="480" alt="bsync after routing">

The picture is the routed design of release 1.0: the eight buffer banks in two facing rows on
the south edge, the reference store in the north-west corner and the output queue pair at the
east pins.

## Release 1.0

Release 1.0 is commit a95a4d3, judged by run release-1: `make signoff SIGNOFF_FLAGS=--release`
in a clean clone of that commit built the block from the RTL to GDS, reached SIGNOFF PASS with
nothing pending in sign-off's own checks, and then ran our own checks, built the hand-off
views and wrote the power reports on the same layout ([run record](runs/release_1_0.rst)).
The commits after it add `make density`, `make drc-extra`, `make decap-drc` and
`make supply-capacitance`, reword the open item in
`tb/pending` and change documents and run records; none changes what the layout or sign-off
reads. The figures in the table below are release-1's; they equal those of signoff-7, the run
that wrote `runs/signoff.csv`, on the same layout.

Open in the release:

- The timing models' comparison with the block (`make views-compare`) misses its 10 ps
  tolerance at one figure: the slow-corner hold model of `m_axis_tready` asks 14.9 ps more than
  the block, so the model is pessimistic there. Every other figure agrees within 9.4 ps. It is
  listed in `tb/pending`.
- Metal density is not checked, since the block has no metal fill; the chip's fill must bring
  each layer to the kit's density (see the integration notes).
- The RTL equivalence check proves 24,227 of 24,759 compare points; the other 532 (the
  correlator lanes' products) agree on 20,000 random cycles and are not proved.

## RTL freeze

The RTL is frozen at commit 6019d1e. Since then only the check block of `rtl/bsync.sv` has
changed (commit c6aba8b): a counter that only assertions read, which times every search to its
first refinement read. Synthesis removes it, and the netlist is byte for byte the frozen one.
The outline is frozen with the RTL (die 2,248.32 x 1,417.50 um, `die_area_um2` 3,186,993.6,
within the locked goal of 3,187,000; see the specification, Frozen outline).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, slow and fast | 8.51 ns, 0.25 ns uncertainty, 5% derate | worst +0.452 ns (`func`, `capture` and `mbist` slow), TNS 0 | release-1 |
| hold, every mode, slow and fast | 0.05 ns uncertainty | worst +0.125 ns (every mode, fast) | release-1 |
| clock skew and insertion | 0.6 ns and 3.0 ns at every corner | `core_clk` 0.351 ns and 2.274 ns slow, 0.156 ns and 0.991 ns fast | own clock check, release-1 |
| static IR drop | 17.28 mV (1.44%) at workload power | 3.08 mV (0.26%) on VSS, 2.78 mV on VDD, fed at the ten north pins | release-1 |
| electromigration | half the LEF's DC limit at 1.25 times workload power | passes; worst Via4 at 75.0%, Metal1 at 73.9%, Via1 to Via3 at 62.0% of the limit | own EM check, release-1 |
| workload power | sustained run's overlap window | 78.96 mW | release-1 |
| memory BIST | passes in simulation on the final netlist | passes in gate simulation, with all other bench runs (24 of 24) | release-1 |
| search to refinement | at most 9 cycles | 8 in every search of every bench run, asserted in the RTL | release-1 bench |
| header latency | 16,455 cycles at 16 lanes (specification, Header latency) | 16,455, held by the bench | release-1 bench |
| scan | 8 chains within 5%, by placement | 951 to 952 flops, 2 lockup latches, shift passes through all | own scan shift simulation, release-1 |
| scan enable timing | settles in the launch-on-capture window | worst slack 25.27 ns at the slow corner | own scan_en check, release-1 |
| four-state reset | no control output unknown after reset | none, on the netlist and the RTL | own reset simulation, release-1 |
| DRC, LVS, antennas | clean | 0 markers of the main rules, clean, 0; extra rules 0 markers | release-1, drc-extra-1 |
| equivalence | final netlist equal to synthesis and to the RTL | netlist to synthesis proved; RTL to netlist 24,227 of 24,759 points proved and 532 on random cycles | release-1 |
| crossings | every crossing has a scheme | 13 of 13 | release-1 |
| coverage | 90% of lines and branches | 100% and 100%, five reasoned exclusions | release-1 |
| mutants | 85% and 70% | 93.3% and 85% | release-1 |
| throughput | at most 8.0 cycles per symbol | 8.0 | release-1 bench |
| search chaining | burst interval at most 16,384 cycles | 16,384 | release-1 bench |
| size | about 31,000 cells planned, ceiling 62,000 | 59,170 synthesized, 66,692 placed after scan, tree and repair | release-1 |
| outline | 1.6:1 at 53% starting utilization, die at most 3,187,000 um2 | 2,229.12 x 1,394.82 um core, 1.598:1; die 3,186,993.6 um2 | release-1 |
| timing models | agree with the block | within 9.4 ps but one figure at 14.9 ps (open, above) | own comparison, release-1 |

The kit's extra DRC rules are left out of the routine and release runs at this size, as the
command does. They ran once on the release layout, in a run of its own (drc-extra-1,
`make drc-extra`, 3.0 hours): sign-off's drc check passed with the main and the extra rules,
with no marker.

## Status

The block is signed off at release 1.0: the release run reached SIGNOFF PASS, every own
sign-off check (clocks, electromigration, scan enable timing, scan shift, four-state reset,
floorplan and scan) passed on its layout, and the kit's extra DRC rules found no marker on it. The one open item above concerns the accuracy of a
hand-off model, not the block. The run records give the details, and `runs/README.rst` lists
every run.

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
(`make check-clocks`), electromigration (`make check-em`), scan enable timing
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
`make bench-wait` holds `test=slow_input` to the one-cycle wait of its first refinement read at
16, 20 and 24 lanes (`make bench-wait-negative` shows it failing on a run without the wait),
`make drc-extra` runs sign-off's drc check with the kit's extra rules, and `make density`
measures the layers' density for the integration notes. `make decap-drc` fills a copy of the
routed layout with decap cells and runs sign-off's drc and routing checks on it, and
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
