# Herneshaw-RNG ranging correlator

`rngcorr` is the ranging correlator of a ground-station telemetry receiver,
built for IHP SG13G2 at 140 MHz. It takes 8-bit I/Q samples at 12 Msps,
searches the 2^18 - 1 chip ranging code over 2,048 half-chip hypotheses with
48 correlators replaying each 256-sample block ten times, hands the strongest
phase to an early-prompt-late delay-lock loop aided by Manchester II symbol
timing, and sends peak and code-epoch records on a 64-bit valid/ready port.
Software reaches it through an AHB-Lite subordinate. It holds ten SRAMs and
seventeen regional clock gates, and is laid out flat as one level.

![Placed layout](runs/place02.png)

The placed layout (run place02): sample buffer and code bank in the
north-west, the eight accumulator banks in mirrored pairs on the east edge,
the array and control between them. The routed layout is in
runs/route01.png.

**Status: not signed off.** The RTL is frozen at 7d0fb71. The second whole
sign-off run (signoff02, layout of commit 5e88835) passed 27 checks, DRC and
LVS among them, and failed structure, equiv and rtl on one cause, a tie net
that kept a scan port's name. Commit 62b7ac9 mends it, and those three checks
pass alone on the rebuilt layout, but no whole run has been made on it, so
SIGNOFF PASS has not been seen. runs/ has the records.

## Targets and measured results

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV | 7.14 ns | +0.812 ns worst slack (sign-off slack check) | 5e88835, signoff02 | closed |
| Hold, both corners | 0 ns | +0.043 ns worst (fast) | 5e88835, signoff02 | closed |
| Both modes, slow and fast | func and shift timed | 42 of 42 slack items | 5e88835, signoff02 | closed |
| clk_core insertion, skew (slow) | 3.0 ns, 0.6 ns | 1.877 ns, 0.272 ns over all sinks and gated regions | 7d0fb71, route02 | closed |
| clk_smp insertion, skew | 2.7 ns, 0.5 ns | 0.883 ns, 0.146 ns | 7d0fb71, route02 | closed |
| hclk insertion, skew | 2.7 ns, 0.5 ns | 0.495 ns, 0.006 ns | 7d0fb71, route02 | closed |
| Gated clk_core flops | at least 60% | 64.1% | bf8782a, place02 netlist | closed |
| Block cycles | at most 2,987 | 2,566 | 7d0fb71, bench check | closed |
| Replays per block | 10 | 10 | 7d0fb71, bench check | closed |
| Phases per block | 20,480 / W | 476.3 | 7d0fb71, bench check | closed |
| Correlators | 48 to 80 | 48 | 1e8dbd9, syn01 | closed |
| Symbol-aided path | at most 10 cycles | 6 cycles | 7d0fb71, latency script | closed |
| Cells | planned 44,000, corrected from the estimate of about 30,000 (sign-off allows 66,000) | 44,065 synthesized, 17,790 of them in the six slices (doc/plan.rst, Rates and sizes) | 7d0fb71, route02 netlist | closed |
| Outline | 1.6:1 at 52% | die 2,181.60 x 1,360.80 um (1.603:1), 52.0% | 7d0fb71, route02 | closed |
| Static IR drop | 3% per rail | passes (feed points at the chip's TopMetal2 crossings) | 5e88835, signoff02 | closed |
| Coverage | 90% lines and branches | 99.1%, 98.8% | 7d0fb71, coverage check | closed |
| Mutants | 26 of 30, 14 of 20 | passes | 7d0fb71, mutants check | closed |
| DRC, LVS | no marker, every pin | DRC 3 of 3, LVS 12 of 12 items pass | 5e88835, signoff02 | closed on route03 |
| Structure, equivalence | sign-off checks | fail on a tie net named scan_out[0]; pass alone after the fix | 5e88835, signoff02; 62b7ac9, route04 | fixed, whole run on route04 not made |
| Power, workload | recorded | 35.8 mW | 5e88835, signoff02 | recorded |
| Sign-off | SIGNOFF PASS | not yet | | open |

## Using the repository

`make test` is the test command. `.ci/run` installs what it needs and calls
`make ci`, which runs the unit benches, the model's tests, the sign-off
command's lock, design, bench, coverage and mutants checks, synthesis,
equivalence of the synthesized and placed netlists with the RTL, placement,
the placed-design and floorplan checks, the early sign-off run on the placed
layout and the long code-ring bench case. From a clean clone it takes about
11 minutes.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place` | floorplan and placement in build/pnr |
| `make final` | clock tree, routing, fill and GDS in build/pnr |
| `make bench` | the top-level testbench, every run |
| `make unit` | unit benches |
| `make own-checks` | scan shift, X after reset, clock tree, trunk plan, latency |
| `make signoff` | rebuilds to GDS, then the sign-off command and the own checks |

The project needs the `signoff` command (the sign-off checks), Verilator,
OpenROAD, KLayout and Python 3 with pytest, and four team tools for
synthesis, layout, simulation and equivalence, listed with their versions
and steps in tools/README.rst. Everything builds under build/.

## Open items

- The hand-off views other than GDS (LEF abstract, Liberty for both corners,
  SPEF and the netlist as a release set) are not written by the flow yet.
- The array is placed as one mass; the four bands of the plan are not
  imposed. Global routing shows 198 gcells over its reduced capacity at the
  sample pins beside the code bank, which detailed routing resolves.

## Documents

- doc/interface.rst: ports, registers and behaviour
- doc/plan.rst: the plan of the block, its floorplan and clocking
- doc/design_review.rst: review cases and their tests
- doc/integration.rst: notes for the chip integrator
- doc/trunk_plan.rst: the clock trunk plan, generated from the layout
- runs/: run table and records
