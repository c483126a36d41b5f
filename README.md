# bsync

`bsync` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. It takes 8-bit complex samples at two samples per symbol on an AXI4-Stream,
stores each capture in a banked SRAM buffer, searches its start for the sync pattern with a
bank of correlator lanes, and reads it back through an interpolator, an eight-state trellis and
a timing loop to send the burst's decisions on a second AXI4-Stream. A register ring configures
it and a TAP runs the memory BIST. It is one flat block in IHP SG13G2 at 135.1 MHz (7.40 ns)
with 11 SRAM macros.

The same RTL and synthesized netlist are laid out twice. `base` keeps the die of release 3.0
(2,248.32 x 1,417.50 um). `compact` places the same netlist in a die of at most 2,549,000 um2 at
1.6:1, with the same floorplan rules. Release 4.1 lays both out anew from the RTL with the core
reset repairs.

<img src="doc/layout/routed.png" width="400" alt="base layout after routing">
<img src="doc/layout/compact.png" width="400" alt="compact layout after routing">

The first picture is the base layout after routing. The eight buffer banks face each other in
two rows on the south edge, the reference store is in the north-west corner and the output
queue pair at the east pins. The second is the compact layout.

## Targets

| target | specification | base (release 4.1, runs signoff-19 and release-9) | compact (release 4.1, runs release-8 and release-9) |
|---|---|---|---|
| setup, every mode and corner | 7.40 ns, 0.25 ns uncertainty, 5% derate | +0.225 ns, TNS 0 | +0.225 ns, TNS 0 |
| hold | 0.05 ns uncertainty | +0.141 ns | +0.132 ns |
| clock skew, insertion | 0.6 ns, 3.0 ns | 0.411 ns, 2.495 ns | 0.439 ns, 2.507 ns |
| static IR drop | 17.28 mV | 3.17 mV | 3.48 mV |
| electromigration | half the DC limit at 1.25x | 92.9% (Metal1), **goal 80% missed** | 90.0% (Via1 to Via3), **goal 80% missed** |
| workload power | sustained window, goal 85.0 mW | 81.45 mW | 80.49 mW |
| memory BIST | passes on the netlist | passes | passes |
| search to refinement | at most 9 cycles | 8, and 9 after an input write | the same RTL and bench |
| header latency | 16,455 cycles | 16,455 for a detected capture of 639 samples or more | the same RTL and bench |
| scan | 8 chains within 5% | passes (sign-off's structure check) | passes |
| scan enable timing | launch-on-capture window | +25.73 ns | +25.42 ns |
| four-state reset | no unknown control output | none | none |
| DRC, LVS, antennas | clean | clean; the kit's extra rules have no verdict | clean, extra rules too |
| equivalence | netlist to synthesis and RTL | proved | proved |
| crossings | every crossing has a scheme | 14 of 14 | 14 of 14 |
| coverage | 90% lines and branches | 100%, 100% | the same RTL |
| mutants | 85% and 70% | 93.3%, 90% | 93.3%, 90% |
| throughput | at most 8.0 cycles a symbol | 8.0 | 8.0 |
| search chaining | at most 16,384 cycles | 16,384 | 16,384 |
| size | at most 62,000 cells | 52,580 synthesized, 63,124 placed | 52,580 synthesized, 63,038 placed |
| die | 1.6:1, base 3,187,000 um2, compact 2,549,000 um2 | 3,186,993.6 um2, core 1.598:1 | 2,544,351.3 um2, core 1.600:1 |
| timing models | within 10 ps or 0.1% | pass | pass |
| spare cells | every register within 200 um | 195.1 um | 197.8 um |

The full figures, the checks that give them and their runs are in
[doc/checks.rst](doc/checks.rst).

## Status

Release 4.1 is commit 763008c, judged by run release-8 in a clean clone with
`make signoff SIGNOFF_FLAGS=--release`, which built both layouts from the RTL.
`bsync-compact` reached SIGNOFF PASS with the release bars and nothing pending. Base's sign-off
run in that clone was killed for lack of memory and was run again alone on the same build and
reached SIGNOFF PASS with 31 checks ([runs/release_4_1.rst](runs/release_4_1.rst)). The record runs signoff-18 and
signoff-19 reached SIGNOFF PASS on the same layouts, and run release-9 repeated release-8 in a clean
clone of the same commit, built the same DEFs and reached SIGNOFF PASS for both. Every own check
passed on each layout except `check-em`: nothing is over the specification's electromigration
limit, but the release's goal of 80% of it is missed (92.9% base, 90.0% compact). The miss stands
in `tb/pending`, and release 4.1 is not signed off in full by the rule of
[doc/releases.rst](doc/releases.rst). Release 4.0 (commit 6ff695c, run release-7) has the
core reset faults that release 4.1 repairs. `make base-identity` holds base to release 3.0's
layout and passes only at 6ff695c. Only a run that ends in SIGNOFF PASS, with every own check
passed, signs the block off.

## Building and testing

The test command is

    make ci

which runs the checks of CI and ends with a count of passed and failed checks. CI calls it
through `.ci/run`. It runs the model's checks, the bench, lockstep, coverage and mutants on the
RTL, and places both layouts, proves each placed netlist equal to the RTL and runs sign-off's
early checks and our floorplan check on each; it took 10 to 26 minutes on this machine (runs
ci-7, ci-8, ci-10 and ci-11). `make signoff` builds both layouts from a clean checkout to GDS, runs the whole
sign-off of each and then our own checks on each layout (about an hour on this machine).

The project needs the installed `signoff` command, which is its sign-off, and the tools that
`tools/` names. The process kit is IHP SG13G2 in `$PDK_ROOT` and the layout flow is
OpenROAD-flow-scripts in `$FLOW_HOME`. The tools and which one runs each step are in
[tools/README.rst](tools/README.rst).

- [doc/checks.rst](doc/checks.rst): targets, stages, CI, own and outside checks, what each needs
  and what is open
- [doc/releases.rst](doc/releases.rst): every release and how to rebuild it
- [runs/README.rst](runs/README.rst): every run and its record
- [doc/spec.rst](doc/spec.rst), [doc/interface.rst](doc/interface.rst),
  [doc/integration.rst](doc/integration.rst), [doc/power.rst](doc/power.rst): specification,
  interface, integration and power notes
