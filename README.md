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

![Routed clock of the block with the spare cells](runs/route10.png)

The routed layout of run route10, drawn by `make picture-route`: the
clk_core trunk (red) from the pin at the south-west corner to the hub in the
middle of the array and on to the regional gates (blue) and the ungated taps,
over the leaf clock wires (grey), and the 49 groups of spare cells (orange).
The sample buffer and the code bank stand in the north-west, the eight
accumulator banks in mirrored pairs on the east edge.

**Status: release 1.1, signed off.** Release 1.1 is the layout and views of
commit 5e2e093 (layout route10, RTL frozen at 7d0fb71). It adds spare cells
for metal-only fixes, the trunk balanced on the routed layout, the reset
network measured and described, and the power of each operating state. From
a clean checkout of that commit `make signoff` gave SIGNOFF PASS (run
signoff07, 31 checks), every own check passed, the views check found nothing
and the power of every state was measured, and `make release` (`signoff run
--release`) passed with nothing open (run release02). Later commits change
documents only. runs/ has the records.

Release 1.0 is commit 2c8c7ad (layout route06, runs signoff05 and
release01). It was signed off against the earlier copy of the locked limits,
which had no bound on phases per block; the current copy adds the goal
phases_per_correlator (at least 9.8), which release 1.1 meets.

## Targets and measured results

Every figure comes from the layout of run route10 (flow of commit cad8209,
RTL frozen at 7d0fb71), rebuilt unchanged from a clean checkout of commit
5e2e093. Sign-off figures are those of run signoff07, the sign-off command on
that build; the trunk plan, own-check, power and spare figures are from the
same build.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, all corners, both modes, 5% derate | 0 ns | +0.825 ns worst (func, slow); 42 of 42 slack items | signoff07 | closed |
| Hold, all corners, both modes | 0 ns | +0.077 ns worst (fast) | signoff07 | closed |
| clk_core insertion, skew | 3.0 ns, 0.6 ns | sign-off: skew 0.162 ns, arrival at the port registers 2.328 ns mean at slow (1.040 ns at fast), clock slew 92 ps; trunk plan: insertion 1.996 to 2.309 ns at slow | signoff07, route10 | closed |
| Planned clk_core spread (all sinks, over the flops) | 0.3 ns slow, 0.15 ns fast | flops 0.228 ns slow, 0.072 ns fast; all sinks 0.314 ns slow, 0.125 ns fast, of which the early SRAM clock pins add 0.086 ns at slow (doc/plan.rst, The trunk) | route10, trunk plan and balance stage | closed over the flops; all sinks 14 ps over 0.3 ns at slow, within 0.6 ns |
| clk_smp insertion, skew | 2.7 ns, 0.5 ns | 0.616 ns at the port registers (sign-off, slow); 0.487 to 0.603 ns, spread 0.116 ns (trunk plan, slow) | signoff07, route10 | closed |
| hclk insertion, skew | 2.7 ns, 0.5 ns | 0.487 ns at the port registers (sign-off, slow); 0.472 to 0.477 ns (trunk plan, slow) | signoff07, route10 | closed |
| Planned clk_core trunk | built by script, taps balanced | 44 trunk buffers, 29 taps, 83 padding stages (one moved by the balance stage on the routed layout), checked within 20 um of plan in both modes at both corners | route10, trunk plan check | closed |
| Regional gate enables | slack | at least +4.84 ns setup (slow), +0.48 ns hold (fast) | route10, trunk plan | closed |
| Gated clk_core flops | at least 60% | 65.2% | route10, trunk plan | closed |
| Spare cells | about 1.5 to 2% of the cells, every region, every cell near a group | 49 groups, 882 cells (2.0% of 44,055); every region at or over its planned count; largest distance from a cell to a group 282.5 um against 300 um | route10, spare check | closed |
| Core reset network | recovery and removal met | 7,865 flops, 3 to 27 buffers deep; recovery +1.790 ns slow, removal +0.345 ns fast (doc/plan.rst, The reset network) | signoff07 build, reset-network script | closed, repaired network kept |
| Global route | no overflow | 0 gcells over capacity | route10 | closed |
| Block cycles | at most 2,987 | 2,566 | signoff07, bench check | closed |
| Replays per block | 10 | 10 | signoff07, bench check | closed |
| Phases per block, per correlator | 20,480 / W; at least 9.8 a correlator | 476.3; 9.923 | signoff07, bench check and goals | closed |
| Correlators | 48 to 80 | 48 | signoff07, bench check | closed |
| Symbol-aided path | at most 10 cycles | 6 cycles | signoff07 build, latency script | closed |
| Cells | planned 44,000 (sign-off allows 66,000) | 44,055 synthesized, as sign-off counts them (doc/plan.rst, Rates and sizes); 55,045 placed with trees, repairs and spares | signoff07 | closed |
| Outline | die area 2,968,000 to 2,969,500 um2 | 2,181.60 x 1,360.80 um = 2,968,721 um2 (1.603:1), cells and macros 56.1% of the core after routing (55.1% in release 1.0) | signoff07 | closed |
| Static IR drop | 3% per rail | 0.042% (0.51 mV), static with ideal supplies at 602 VDD and 546 VSS feed points (feed points at the chip's TopMetal2 crossings) | signoff07 | closed |
| Power, sign-off's workload run | recorded | 41.6 mW at the typical corner, of it 14.2 mW in the clock: the average of the bench's whole workload run (search, hand-over, tracking and readback), not one state | signoff07 | recorded |
| Power by operating state (typical corner) | measured | search 52.8 mW, tracking 19.6 mW (61.6 mW with the gates held open, so the gates save 42.0 mW), idle 19.3 mW, scan shift 28.7 mW; slow corner in doc/integration.rst | signoff07 build, power-states script | recorded |
| Coverage | 90% lines and branches | 99.1%, 98.8% | signoff07 | closed |
| Mutants | bars 26 of 30 and 14 of 20 | 28 of 30 (all), 14 of 20 (control) | signoff07 | closed, eight survivors listed |
| DRC, LVS | no marker, every pin | DRC 3 of 3 (main and extra rules), LVS 12 of 12 | signoff07 | closed |
| Structure, equivalence, RTL, gate-level simulation, crossings | sign-off checks, spares in | pass | signoff07 | closed |
| Own checks | scan shift, X after reset, clock tree, trunk plan, latency, reset networks | all pass; ten chains flushed | signoff07 build | closed |
| Hand-off views | built and checked | 0 findings; models within 5 ps + 0.5% of routed timing | signoff07 build | closed |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 checks (DRC main rules at release size) | release02 | closed |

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
| `make balance` | the trunk's padding set again on the routed layout, build/pnr/4_balance.odb |
| `make own-checks` | scan shift, X after reset, clock tree, trunk plan check, latency, reset networks |
| `make reset-network` | the reset networks of the routed layout, in build/own/reset_network |
| `make power-states` | power of each operating state from gate-level activity, in build/power |
| `make spare-inventory` | writes doc/spare_cells.rst from the routed database |
| `make views` | hand-off views in build/views, checked against the layout |
| `make signoff` | rebuilds to GDS, then the sign-off command, the own checks, the views and the power of each state |
| `make release` | the sign-off command with the release bars, on the same layout |
| `make trunk-plan PLAN_RUN=NAME` | writes doc/trunk_plan.rst from the routed database |
| `make picture-route` | the routed clock picture with the spare groups, build/pnr/final_clock.png |

From a clean checkout `make signoff` takes about 75 minutes on 8 threads, most
of it in the DRC deck's extra rules. The project needs the `signoff` command (the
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
at the same corner and mode. On route10 the largest differences were +11.1 ps
of setup (the model is pessimistic there), +5.0 ps of clock to output and
0.0 ps of insertion delay.

## Open items and known weaknesses

- Eight mutants survive. The design review (section Mutants the testbench
  cannot reach) argues why no input reaches seven of them. The eighth, bit 27
  of STAT_UPDATES, needs about 2.8 million replays; forcing the counter kills
  it on the RTL, but the testbench must not reach inside the design, and the
  mutant runs use a flattened netlist. The control draw sits exactly on its
  bar of 14 of 20.
- Over all clk_core sinks the spread is 0.314 ns at slow, 14 ps over the
  plan's 0.3 ns; the flops meet it. The SRAM clock pins are clocked 0.15 to
  0.2 ns ahead of their flops on purpose, for the hold of the SRAM inputs, and
  whole padding stages (0.13 ns at slow) cannot close the last 14 ps.
- The trunk plan and clock-tree check of release 1.0 were timed without wire
  parasitics, so its trunk-plan figures (0.446 ns of spread) were too small;
  with the wires route06 spreads 0.356 ns. Release 1.1's figures read the
  wires.
- The spare cells and the reroute cost 0.25 ns of setup in the flow's timing
  (+0.936 to +0.686 ns) and 270 hold cells, nearly all padded by the router's
  own hold repair after detailed routing; runs/route10_spares_and_balance.rst
  gives the paths.
- The core reset's network is the one that repair builds, 27 buffers deep at
  most; a planned tree was tried and overflowed global routing, and the
  repaired network meets recovery and removal with margin.
- The RC corners of the SPEF and Liberty views and the slow-corner power rest
  on the nominal extraction scaled, the IR figure on ideal supplies at assumed
  feed points, and the power by state on zero-delay activity (no glitch power)
  with the SRAMs' Liberty tables.

## Documents

- doc/interface.rst: ports, registers and behaviour
- doc/plan.rst: the plan of the block, its floorplan, clocking and trunk
- doc/design_review.rst: review cases and their tests, and the unreached mutants
- doc/integration.rst: notes for the chip integrator
- doc/trunk_plan.rst: the clock trunk plan, generated from the layout
- doc/spare_cells.rst: the spare-cell inventory, generated from the layout
- runs/: run table and records
