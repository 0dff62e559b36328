# Herneshaw-RNG ranging correlator

`rngcorr` is the ranging correlator of a ground-station telemetry receiver,
built for IHP SG13G2 at 140 MHz. It takes 8-bit I/Q samples at 12 Msps,
searches the 2^18 - 1 chip ranging code over 2,048 half-chip hypotheses with
48 correlators replaying each 256-sample block ten times, hands the strongest
phase to an early-prompt-late delay-lock loop aided by Manchester II symbol
timing, and sends peak and code-epoch records on a 64-bit valid/ready port.
Software reaches it through an AHB-Lite subordinate. It holds ten SRAMs and
seventeen regional clock gates.

![Placed layout](runs/place02.png)

The placed layout at run place02: sample buffer and code bank in the
north-west, the eight accumulator banks in mirrored pairs on the east edge,
the array and control between them.

**Status: not signed off.** The design is placed; clock tree, routing, GDS
and a whole sign-off run are the next work. The RTL is not frozen.

## Targets and measured results

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| clk_core period, slow corner, 5% OCV | 7.14 ns | +0.834 ns worst slack at placement, ideal clocks | bf8782a, place02 | open until routed |
| Cells | about 30,000 (sign-off allows 1.5 x 60,000) | 43,584 at N = 48 | bf8782a, place02 | open: 45% over the estimate |
| Correlators | 48 to 80 | 48 | 1e8dbd9, syn01 | closed |
| Outline | 1.6:1 at 52% | 2,166.24 x 1,353.24 um die, 1.601:1, 52.0% | bf8782a, place02 | closed at placement |
| Region utilization (R4) | under 70% | 47.7% worst (array and dump strip) | bf8782a, place02 | closed at placement |
| Block cycles | at most 2,987 | not measured yet | | open |
| Replays per block | 10 | not measured yet | | open |
| clk_core insertion, skew | 3.0 ns, 0.6 ns | no tree yet | | open |
| clk_smp, hclk insertion, skew | 2.7 ns, 0.5 ns | no tree yet | | open |
| Gated clk_core flops | at least 60% | not measured yet | | open |
| Symbol-aided path | at most 10 cycles | 6 cycles (unit bench) | 9b7eb66 | closed in RTL |
| Static IR drop | 3% per rail | not run | | open |
| Sign-off | SIGNOFF PASS | not run | | open |

## Using the repository

`make test` is the test command; `.ci/run` installs what it needs and calls
`make ci`, which runs the unit benches, the model's tests, the sign-off
command's lock, design and bench checks, synthesis, equivalence of the
synthesized and placed netlists with the RTL, placement, the placed-design
and floorplan checks and the early sign-off run on the placed layout.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place` | floorplan and placement in build/pnr |
| `make bench` | the top-level testbench, every run |
| `make unit` | unit benches |
| `make signoff` | the whole sign-off run |

The project needs the `signoff` command (the sign-off checks), Verilator,
OpenROAD and KLayout, and four team tools for synthesis, layout, simulation
and equivalence, listed with their versions in tools/README.rst. Everything
builds under build/.

## Documents

- doc/plan.rst: the plan of the block, its floorplan and clocking
- doc/interface.rst: ports, registers and behaviour
- doc/design_review.rst: review cases and their tests
- doc/integration.rst: notes for the chip integrator
- runs/: run table and records
