# bsync

`bsync` is the burst synchronizer of one diversity channel of a multi-h CPM telemetry
demodulator. It takes 8-bit complex samples at two samples per symbol on an AXI4-Stream,
stores each capture in a banked SRAM buffer, searches its start for the sync pattern with a
bank of correlator lanes, and reads it back through an interpolator, an eight-state trellis and
a timing loop to send the burst's decisions on a second AXI4-Stream. A register ring configures
it and a TAP runs the memory BIST. It is one flat block in IHP SG13G2 at 135.1 MHz (7.40 ns)
with 11 SRAM macros.

The same RTL and synthesized netlist are laid out twice. `base` is the layout of release 3.0
(die 2,248.32 x 1,417.50 um). `compact` (release 4.0) places the same netlist in a die of at most
2,549,000 um2 at 1.6:1, with the same floorplan rules.

<img src="doc/layout/routed.png" width="400" alt="base layout after routing">
<img src="doc/layout/compact.png" width="400" alt="compact layout after routing">

The first picture is the base layout after routing. The eight buffer banks face each other in
two rows on the south edge, the reference store is in the north-west corner and the output
queue pair at the east pins. The second is the compact layout.

## Targets

| target | specification | base (release 3.0 layout, run release-6) | compact (release 4.0 layout, run release-7) |
|---|---|---|---|
| setup, every mode and corner | 7.40 ns, 0.25 ns uncertainty, 5% derate | +0.235 ns, TNS 0 | +0.340 ns, TNS 0 |
| hold | 0.05 ns uncertainty | +0.141 ns | +0.130 ns |
| clock skew, insertion | 0.6 ns, 3.0 ns | 0.382 ns, 2.304 ns | 0.530 ns, 2.558 ns |
| static IR drop | 17.28 mV | 3.11 mV, peak cycle 6.11 mV of 21.6 mV at 1.25x | 3.33 mV, peak cycle 5.55 mV of 21.6 mV at 1.25x |
| electromigration | half the DC limit at 1.25x | 77.8% (Metal1), goal 80% | 73.3% (Via1 to Via3), goal 80% |
| workload power | sustained window, goal 85.0 mW | 80.41 mW, 72.53 mW at traced macro power | 79.41 mW |
| memory BIST | passes on the netlist | passes | passes |
| search to refinement | at most 9 cycles | 8, and 9 after an input write | the same RTL and bench |
| header latency | 16,455 cycles | 16,455 | the same RTL and bench |
| function of release 2.0 | bench, lockstep | equal | the same netlist |
| scan | 8 chains within 5% | 952 to 953 flops | 952 to 953 flops |
| scan enable timing | launch-on-capture window | +25.15 ns | +25.23 ns |
| four-state reset | no unknown control output | none | none |
| DRC, LVS, antennas | clean | clean, extra rules too | clean, extra rules and stricter antenna deck too |
| equivalence | netlist to synthesis and RTL | proved, 508 points on random cycles | proved, 514 points on random cycles |
| crossings | every crossing has a scheme | 13 of 13 | 13 of 13 |
| coverage | 90% lines and branches | 100%, 100% | passes on the same RTL |
| mutants | 85% and 70% | 93.3%, 90% | 93.3%, 90% |
| throughput | at most 8.0 cycles a symbol | 8.0 | 8.0 |
| search chaining | at most 16,384 cycles | 16,384 | 16,384 |
| size | at most 62,000 cells | 52,566 synthesized, 63,196 placed | 52,566 synthesized, 62,480 placed |
| die | 1.6:1, base 3,187,000 um2, compact 2,549,000 um2 | 3,186,993.6 um2, core 1.598:1 | 2,544,351.3 um2, core 1.600:1 |
| timing models | within 10 ps or 0.1% | 700 of 700 figures | 700 of 700 figures |
| spare cells | every register within 200 um | 198.4 um | 197.3 um |

The full figures, the checks that give them and their runs are in
[doc/checks.rst](doc/checks.rst).

## Status

Release 4.0 is signed off at commit 6ff695c by run release-7. In a clean clone,
`make signoff SIGNOFF_FLAGS=--release` built both layouts from the RTL and reached SIGNOFF PASS
for `bsync-compact` and `bsync-base` with nothing pending, the compact goals met (die
2,544,351.3 um2, 79.41 mW, setup +0.340 ns, hold +0.130 ns), and every own check passed on each
layout. The base layout is release 3.0's (commit 39a6a07, run release-6) byte for byte, its GDS
dates aside, and stays signed off as such. The compact figures above are release-7's, the peak
cycle signoff-17's on the same layout. Only a run that ends in SIGNOFF PASS, with every own check
passed, signs the block off.

## Building and testing

The test command is

    make ci

which runs the checks of CI and ends with a count of passed and failed checks. CI calls it
through `.ci/run`. It runs the model's checks, the bench, lockstep, coverage and mutants on the
RTL, and places both layouts, proves each placed netlist equal to the RTL and runs sign-off's
early checks and our floorplan check on each; it took 10 to 12 minutes on this machine (runs
ci-7 and ci-8). `make signoff` builds both layouts from a clean checkout to GDS, runs the whole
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
