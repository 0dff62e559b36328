# Herneshaw-RNG ranging correlator

`rngcorr` is the ranging correlator of a ground-station telemetry receiver,
built for IHP SG13G2 at 140 MHz. It takes 8-bit I/Q samples at 12 Msps,
searches the 2^18 - 1 chip ranging code over 2,048 half-chip hypotheses with
48 correlators replaying each 256-sample block ten times, hands the strongest
phase to an early-prompt-late delay-lock loop aided by Manchester II symbol
timing, and sends peak and code-epoch records on a 64-bit valid/ready port.
Software reaches it through an AHB-Lite subordinate. It holds ten SRAMs and
seventeen regional clock gates behind a planned clock trunk, and is laid out
flat as one level.

![Routed clock of the block](runs/route06.png)

The routed layout of run route06, drawn by `make picture-route`: the
clk_core trunk (red) from the pin at the south-west corner to the hub in the
middle of the array and on to the regional gates (blue) and the ungated taps,
over the leaf clock wires (grey). The sample buffer and the code bank stand in
the north-west, the eight accumulator banks in mirrored pairs on the east
edge.

**Status: release 1.0, signed off.** Release 1.0 is the layout and views of
commit 2c8c7ad (layout route06, RTL frozen at 7d0fb71). From a clean checkout
of that commit `make signoff` gave SIGNOFF PASS (run signoff05, 31 checks),
every own check passed and the views check found nothing, and `make release`
(`signoff run --release`) passed with nothing open (run release01). Later
commits change documents only. runs/ has the records.

## Targets and measured results

Every figure comes from the layout of run route06 (flow of commit 0b0dc23,
RTL frozen at 7d0fb71). Sign-off figures are those of run signoff05, the
sign-off command on that layout from a clean checkout of commit 2c8c7ad; the
trunk plan and own-check figures are from the same build.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, all corners, both modes, 5% derate | 0 ns | +1.097 ns worst (func, slow); 42 of 42 slack items | signoff05 | closed |
| Hold, all corners, both modes | 0 ns | +0.042 ns worst (fast) | signoff05 | closed |
| clk_core insertion, skew | 3.0 ns, 0.6 ns | sign-off: skew 0.178 ns, arrival at the port registers 2.335 ns mean at slow (1.038 ns at fast), clock slew 94 ps; trunk plan: insertion 1.488 to 1.934 ns at slow, all-sink spread 0.446 ns slow and 0.186 ns fast | signoff05, route06 | closed |
| clk_smp insertion, skew | 2.7 ns, 0.5 ns | 1.015 ns at the port registers (sign-off, slow); 0.598 to 0.758 ns, spread 0.159 ns (trunk plan, slow) | signoff05, route06 | closed |
| hclk insertion, skew | 2.7 ns, 0.5 ns | 0.489 ns at the port registers (sign-off, slow); 0.389 to 0.395 ns (trunk plan, slow) | signoff05, route06 | closed |
| Planned clk_core trunk | built by script, taps balanced | 44 trunk buffers, 29 taps at nine stages, checked within 20 um of plan in both modes at both corners | route06, trunk plan check | closed |
| Regional gate enables | slack | at least +5.25 ns setup (slow), +0.34 ns hold (fast) | route06, trunk plan | closed |
| Gated clk_core flops | at least 60% | 65.2% | route06, trunk plan | closed |
| Global route | no overflow | 0 gcells over capacity (171 in route04) | route06 | closed |
| Block cycles | at most 2,987 | 2,566 | signoff05, bench check | closed |
| Replays per block | 10 | 10 | signoff05, bench check | closed |
| Phases per block | 20,480 / W | 476.3 | signoff05, bench check | closed |
| Correlators | 48 to 80 | 48 | signoff05, bench check | closed |
| Symbol-aided path | at most 10 cycles | 6 cycles | route06 build, latency script | closed |
| Cells | planned 44,000 (sign-off allows 66,000) | 44,055 synthesized, as sign-off counts them (doc/plan.rst, Rates and sizes) | signoff05 | closed |
| Outline | die area 2,968,000 to 2,969,500 um2 | 2,181.60 x 1,360.80 um = 2,968,757 um2 (1.603:1), cells and macros 55.1% of the core after routing | signoff05 | closed |
| Static IR drop | 3% per rail | 0.036% (0.43 mV), static with ideal supplies at 602 VDD and 546 VSS feed points (feed points at the chip's TopMetal2 crossings) | signoff05 | closed |
| Power, workload run | recorded | 41.4 mW, of it 14.1 mW in the clock | signoff05 | recorded |
| Coverage | 90% lines and branches | 99.1%, 98.8% | signoff05 | closed |
| Mutants | bars 26 of 30 and 14 of 20 | 28 of 30 (all), 14 of 20 (control) | signoff05 | closed, eight survivors listed |
| DRC, LVS | no marker, every pin | DRC 3 of 3 (main and extra rules), LVS 12 of 12 | signoff05 | closed |
| Structure, equivalence, RTL, gate-level simulation | sign-off checks | pass | signoff05 | closed |
| Own checks | scan shift, X after reset, clock tree, trunk plan, latency | all pass; ten chains flushed | route06 build | closed |
| Hand-off views | built and checked | 0 findings; models within 5 ps + 0.5% of routed timing | route06 build | closed |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 checks (DRC main rules at release size) | release01 | closed |

## Using the repository

`make test` is the test command. `.ci/run` installs what it needs and calls
`make ci`, which runs the unit benches, the model's tests, the sign-off
command's lock, design, bench, coverage and mutants checks, synthesis,
equivalence of the synthesized and placed netlists with the RTL, placement,
the placed-design and floorplan checks, the early sign-off run on the placed
layout and the long code-ring bench case. From a clean clone it takes about
12 minutes.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place` | floorplan and placement in build/pnr |
| `make final` | clock trunk and trees, routing, fill and GDS in build/pnr |
| `make bench` | the top-level testbench, every run |
| `make unit` | unit benches |
| `make own-checks` | scan shift, X after reset, clock tree, trunk plan check, latency |
| `make views` | hand-off views in build/views, checked against the layout |
| `make signoff` | rebuilds to GDS, then the sign-off command, the own checks and the views |
| `make release` | the sign-off command with the release bars, on the same layout |
| `make trunk-plan PLAN_RUN=NAME` | writes doc/trunk_plan.rst from the routed database |
| `make picture-route` | the routed clock picture, build/pnr/final_clock.png |

From a clean checkout `make signoff` takes about an hour on 8 threads, most of
it in the DRC deck's extra rules. The project needs the `signoff` command (the
sign-off checks), Verilator, OpenROAD, KLayout and Python 3 with pytest, and
four team tools for synthesis, layout, simulation and equivalence, listed with
their versions and steps in tools/README.rst. Everything builds under build/.

## Hand-off views

`make views` writes the views that the chip needs into build/views/ from the
signed-off database and checks each of them against the layout
(flow/check_views.py). They are built, never committed. The integration notes
(doc/integration.rst) describe them and the figures that the chip takes from
them.

| File | Content |
|---|---|
| rngcorr.gds | The layout as signed off, cells and SRAMs merged |
| rngcorr.lef | Abstract: outline, the 199 signal pins, VDD and VSS as the TopMetal1 straps and ring, obstructions on Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 |
| rngcorr.v, rngcorr_pg.v | Routed netlist with scan, without and with supply connections |
| rngcorr_rcmax.spef, _rcnom, _rcmin | Parasitics of every routed net at three RC corners |
| rngcorr_func.sdc, rngcorr_shift.sdc | The block's constraints of each mode, written flat |
| rngcorr_MODE_CORNER.lib | Timing model per mode (func, shift) and corner (slow, typical, fast) |

The flow's extraction rules are nominal only, as sign-off notes too. rcnom is
the flow's extraction, and rcmax and rcmin are the same parasitics with the
capacitance scaled by 1.12 and 0.88, the factors that sign-off applies at the
slow and fast corners. Each model is written in a session of its own with only
its corner loaded, from the SDC without set_driving_cell. The check compares
the LEF with the DEF and the GDS, and every model arc with the routed timing
at the same corner and mode. On route06 the largest differences were +14.4 ps
of setup on the AHB address inputs (the model is pessimistic there), +5.0 ps
of clock to output and 0.0 ps of insertion delay.

## Open items and known weaknesses

- Eight mutants survive. The design review (section Mutants the testbench
  cannot reach) argues why no input reaches seven of them. The eighth, bit 27
  of STAT_UPDATES, needs about 2.8 million replays; forcing the counter kills
  it on the RTL, but the testbench must not reach inside the design, and the
  mutant runs use a flattened netlist. The control draw sits exactly on its
  bar of 14 of 20.
- The replay tap lands 0.2 to 0.3 ns ahead of the other taps on the extracted
  layout, since its run is the longest and the trunk's padding is set on the
  placement's estimate. The all-sink spread (0.446 ns) stays inside 0.6 ns.
- The SRAM clock pins are clocked 0.15 to 0.2 ns ahead of their flops on
  purpose; padding them cost about 60 more hold cells and a global-route
  overflow.
- The RC corners of the SPEF and Liberty views rest on the nominal extraction
  scaled, and the IR figure on ideal supplies at assumed feed points.
- The goal bench_phases_per_block has no bound in the locked limits.

## Documents

- doc/interface.rst: ports, registers and behaviour
- doc/plan.rst: the plan of the block, its floorplan, clocking and trunk
- doc/design_review.rst: review cases and their tests, and the unreached mutants
- doc/integration.rst: notes for the chip integrator
- doc/trunk_plan.rst: the clock trunk plan, generated from the layout
- runs/: run table and records
