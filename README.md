# bsync

`bsync` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. It takes 8-bit complex samples at two samples per symbol on an AXI4-Stream,
stores each capture in a banked SRAM buffer, searches the start of the capture for the sync
pattern with a bank of correlator lanes, and reads the capture back through an interpolator,
an eight-state trellis and a timing loop to send the burst's decisions on a second
AXI4-Stream. A register ring configures it and a TAP runs the memory BIST. It is one flat
block in IHP SG13G2 at 117.5 MHz with 11 SRAM macros.

<img src="doc/layout/placed.png" width="480" alt="bsync after detailed placement">

The picture is the placed design of run place-3: the eight buffer banks in two facing rows on
the south edge, the reference store in the north-west corner and the output queue pair at the
east pins.

## Targets

Layout figures are from run place-3 at commit 6019d1e, whose RTL is unchanged since, and bench
figures from commit b9b13cf. The layout stops at detailed placement in this milestone, so
everything after it is still open.

| target | specification | measured | run |
|---|---|---|---|
| setup at the slow corner, `func` | 8.51 ns, 0.25 ns uncertainty, 5% derate | worst slack +0.82 ns, TNS 0, ideal clocks, placement parasitics | place-3 ([record](runs/refinement_pipeline.rst)) |
| hold in every mode | met at slow and fast | not judged: -0.54 ns at the bank inputs before hold repair | place-3 |
| throughput | at most 8.0 cycles per symbol | 8.0 | bench `test=sustained` |
| search chaining | burst interval at most 16,384 cycles | 16,384 | bench `test=sustained` |
| size | about 31,000 cells planned, locked ceiling 62,000 | 59,170 cells, 7,662 registers, 11 macros, `LANES` = 16 | place-3 synthesis ([record](runs/trial_netlist.rst)) |
| outline | 1.6:1 at 53% starting utilization | 2229.12 x 1394.82 um core, 1.598:1, 52.9% | place-3 |
| scan | 8 chains within 5%, ordered by placement | 8 chains of 951 to 952 flops | place-3 |
| equivalence | placed netlist equal to the RTL | equivalent, `scan_en` held at 0 | place-3 |
| constraints | limits of the specification | early sign-off run: lock, constrained, exceptions and sdc pass | place-3 |
| clock skew and insertion | 0.6 ns, 3.0 ns | not measured, no clock tree yet | |
| static IR drop | 17.28 mV (1.44%) at workload power | not measured | |
| electromigration | half the LEF's DC limit at 1.25 times workload power | not measured | |
| memory BIST | passes in simulation on the final netlist | passes on the RTL only (`test=mbist`) | bench |

The bench passes all twelve runs in sign-off (`signoff run signoff/bsync.toml --only
lock,design,bench`), and the mutants check passes its bars (28 of 30 over all modules, 16 of
20 in control logic) with six survivors that no port can show ([record](runs/bench_and_mutants.rst)).

## Status

The design is not signed off. Closed in this milestone: the specification, the interface, the
review table, the reference model and cases, the full RTL at 16 lanes, the testbench, the
constraints of the four modes, and the flow through detailed placement on the designed
floorplan with scan chains stitched.

Open: the clock tree, routing, GDS and the whole sign-off run in every mode, hold repair, IR
drop and electromigration, the scan shift and four-state simulations, MBIST on the netlist,
coverage, and the frozen outline. The grid's Metal1 to Metal4 via stacks are near their
electromigration limit at the assumed workload power (see the specification, section Power
grid). The synthesized size is nearly twice the plan's estimate.

## Building and testing

The test command is

    make ci

which runs the reference model's own checks, the bench and the mutants through sign-off,
synthesis and placement, the equivalence proof of the placed netlist, the early sign-off run on
the placed DEF and the floorplan check, and ends with a count of passed and failed checks.
`.ci/run` installs what it needs and calls it. Single stages are `make synth`, `make place`,
`make picture`, `make equiv`, `make early`, `make bench` and `make mutants`. Stages rerun when the
content of their inputs changes. Build results go to `build/`.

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
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and their records |
