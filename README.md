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

![The patch of release 1.2 in the bus region](runs/eco01.png)

Release 1.2's change in the bus region, drawn by `make eco-picture` from the
patched layout of run eco01: the nets that the patch routed again (red) over
the cells (grey outlines), the spare cells in use (filled orange), the four
stubs that join old wiring (blue) and the hclk wires (grey-blue). Release
1.1's whole layout, with the clk_core trunk and the 49 spare groups, is
drawn in runs/route10.png.

**Status: release 1.2, signed off.** Release 1.2 is register map revision
0x02 (reserved addresses answer ERROR, IRQ_STATUS[6] BUS_ERROR, ID version
0x02), made as a metal-only change on release 1.1's layout: commit 4832aba,
layout eco01. The RTL, testbench and flow of release 1.1 are unchanged, and
the change's sources are patches in eco/rev02. From a clean checkout of that
commit `make signoff` rebuilt release 1.1's layout, found it equal to release
1.1's build, signed it off again, applied the patch and signed the patched
layout off in its own configuration: SIGNOFF PASS for both (31 checks, and 32 with the
frozen check for the patched layout; run signoff08),
every own check, the views check and the power of every state passed for
both, and `make release` passed with nothing open for both (run release03).
The change needs five masks, Metal1, Via1, Metal2, Via2 and Metal3; the base
layers, Cont, Metal4 and above and their vias are release 1.1's, which the
frozen check holds. Later commits change documents, except two that
restructure the patch applier, the scratch route and the picture scripts
(6119e32, 6ce0c23); their patched netlists, DEF, scratch route and pictures
were checked equal byte for byte to those of the release build. runs/ has
the records.

Release 1.1 is commit 5e2e093 (layout route10, runs signoff07 and release02):
spare cells, the trunk balanced on the routed layout, the reset network and
the power of each operating state. Release 1.0 is commit 2c8c7ad (layout
route06, runs signoff05 and release01), signed off against the earlier copy
of the locked limits.

## Targets and measured results

Every figure is release 1.2's, from run signoff08 at commit 4832aba: the
sign-off command's figures for the patched layout (configuration
rngcorr-rev02), and the own checks, power and spare figures of the same
build. Figures that the change cannot move (the trunk, the reset network, the
outline) are the patched layout's too, and match release 1.1's.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Metal only | no cell added, removed, resized or moved; base layers kept | 0, 0, 0, 0; base layers, pins, outline and clock tree kept (two spare flops join hclk); 47 nets routed again | signoff08, frozen check | closed |
| Held masks | Metal4 and above, their vias, Cont | unchanged; changed: Metal1, Via1, Metal2, Via2, Metal3 | signoff08, frozen check; eco01 | closed |
| Release 1.1's layout rebuilt | equal to the released build | DEF and GDS checksums equal (GDS with its dates cleared) | signoff08 build, make eco-base | closed |
| Revision 0x02 | the three changes, tested on RTL and netlists | bench 12 of 12 runs (with bus_error), gate-level runs on both netlists, unit bench 1,148 checks; equiv and rtl of the patched layout against the patched RTL | signoff08 | closed |
| Setup, all corners, both modes, 5% derate | 0 ns | +0.825 ns worst (func, slow); the patch's worst path +4.160 ns in the flow's timing | signoff08, eco01 | closed |
| Hold, all corners, both modes | 0 ns | +0.077 ns worst (fast); the spare flops +0.238 ns | signoff08, eco01 | closed |
| AHB-Lite port budgets | input 9 ns, output 10 ns | met, the reserved-address decode included (about 1.1 ns less slack at the transfer state) | signoff08, slack check; eco01 | closed |
| clk_core insertion, skew | 3.0 ns, 0.6 ns | skew 0.162 ns, arrival at the port registers 2.328 ns mean at slow, clock slew 92 ps | signoff08 | closed |
| hclk insertion, skew | 2.7 ns, 0.5 ns | 0.489 ns at the port registers (sign-off, slow); 321 sinks at 0.374 to 0.512 ns, skew 0.137 ns (flow's report, slow) | signoff08, eco01 | closed |
| clk_smp insertion, skew | 2.7 ns, 0.5 ns | unchanged from release 1.1: 0.616 ns at the port registers (slow) | signoff08 | closed |
| Planned clk_core spread (all sinks, over the flops) | 0.3 ns slow, 0.15 ns fast | flops 0.228 ns slow, 0.072 ns fast; all sinks 0.314 ns slow (the early SRAM pins add 0.086 ns) | route10, unchanged by the patch | closed over the flops; all sinks 14 ps over 0.3 ns at slow, within 0.6 ns |
| Spare cells | every other spare whole and tied | 18 used as the patch lists them, 668 whole and tied; 47 complete groups left (none in the bus region, which keeps 10 single spares) | signoff08 build, spare check of the patched layout | closed |
| Block cycles, replays, phases, correlators | at most 2,987; 10; at least 9.8 a correlator; 48 to 80 | 2,566; 10; 476.3 (9.923 a correlator); 48 | signoff08 | closed |
| Symbol-aided path | at most 10 cycles | 6 cycles | signoff08 build | closed |
| Cells | planned 44,000 (sign-off allows 66,000) | 44,031 in the patched RTL's synthesis; 55,045 placed, as in release 1.1 | signoff08 | closed |
| Outline | die area 2,968,000 to 2,969,500 um2 | 2,181.60 x 1,360.80 um = 2,968,721 um2 (1.603:1) | signoff08 | closed |
| Static IR drop | 3% per rail | 0.042% (0.51 mV), ideal supplies at 602 VDD and 546 VSS feed points | signoff08 | closed |
| Power, sign-off's workload run | recorded | 41.6 mW at the typical corner, 14.3 mW of it in the clock | signoff08 | recorded |
| Power by operating state (typical corner) | measured | search 52.8 mW, tracking 19.6 mW (61.6 mW with the gates held open), idle 19.3 mW, scan shift 28.7 mW, each within 0.01 mW of release 1.1 | signoff08 build | recorded |
| Coverage | 90% lines and branches | 99.1%, 98.8% | signoff08 | closed |
| Mutants | bars 26 of 30 and 14 of 20 | 28 of 30 (all), 14 of 20 (control), the same eight survivors as release 1.1 | signoff08 | closed, survivors listed |
| DRC, LVS | no marker, every pin | DRC 3 of 3 (main and extra rules), LVS 12 of 12 | signoff08 | closed |
| Structure, equivalence, RTL, gate-level simulation, crossings | sign-off checks | pass | signoff08 | closed |
| Own checks | scan shift, X after reset, clock tree, trunk plan, latency, reset networks | all pass on the patched layout (its own trunk plan, doc/trunk_plan_rev02.rst) | signoff08 build | closed |
| Hand-off views | built and checked | 0 findings on the patched layout's views | signoff08 build | closed |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS for release 1.1's layout and the patched one | release03 | closed |

## Using the repository

One layout serves two configurations. The flow builds it for the 160 MHz
grade, reading the functional SDC at its own clk_core period of 6.25 ns.
signoff/rngcorr_160.toml signs it off at 6.25 ns and signoff/rngcorr.toml,
the 140 MHz part, at 7.14 ns. Each configuration sets CORE_PERIOD_NS for its
modes, from which the SDC takes the period and every bound derived from it,
and names its own design description (design_160.json and design.json), whose
first clock gives the bench its period. What the two share stands in
signoff/rngcorr_common.toml. Both read one pending list, signoff/pending.

`make ci` is the test command. `.ci/run` installs what it needs and calls it.
It runs the unit benches and the model's tests, checks that design_160.json
is design.json with clk_core at 6.25 ns, and runs the sign-off command's lock,
design and bench checks in both configurations (the bench at 6.25 ns and at
7.14 ns), with coverage and mutants once, in the 160 MHz configuration. It
then synthesizes and places the block at 6.25 ns, proves the synthesized and
placed netlists equal to the RTL, runs the placed-design and floorplan checks
and the early sign-off run of both configurations on the placed layout, and
ends with the long code-ring bench case at both periods. On four threads a
CI run took 17 minutes, 11 of them in the mutants check, and the code-ring
case takes about 11 seconds at each period.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place` | floorplan and placement in build/pnr |
| `make final` | clock trunk and trees, routing, fill and GDS in build/pnr |
| `make bench` | the top-level testbench, every run, at 7.14 ns |
| `make bench-ring` | the code-ring case past 240 blocks, at 6.25 ns and 7.14 ns |
| `make unit` | unit benches |
| `make check-designs` | design.json and design_160.json against the locked clk_core periods and against each other |
| `make early` | the early sign-off run of both configurations on the placed layout |
| `make balance` | the trunk's padding set again on the routed layout, build/pnr/4_balance.odb |
| `make own-checks` | scan shift, X after reset, clock tree, trunk plan check, latency, reset networks |
| `make reset-network` | the reset networks of the routed layout, in build/own/reset_network |
| `make power-states` | power of each operating state at 160 MHz in build/power, and of the search workload at 140 MHz in build/power/140, from gate-level activity |
| `make spare-inventory` | writes doc/spare_cells.rst from the routed database |
| `make views` | hand-off views in build/views, checked against the layout |
| `make signoff` | rebuilds to GDS, then the sign-off command for rngcorr_160 and for rngcorr in turn (build/signoff/rngcorr_160, build/signoff/rngcorr), the own checks, the views and the power of each state |
| `make release` | the sign-off command with the release bars for both configurations, on the same layout |
| `make trunk-plan PLAN_RUN=NAME` | writes doc/trunk_plan.rst from the routed database |
| `make picture-route` | the routed clock picture with the spare groups, build/pnr/final_clock.png |

Release 1.2 is rebuilt from its own commit: `git checkout 4832aba` and
`make signoff` rebuild release 1.1's layout, apply the metal-only patch and
sign both layouts off, as run signoff08 did. The patch, its sign-off
configuration and its make rules left the tree after that release. The
scripts of the metal-only flow (flow/eco_*.tcl, flow/eco_splice.py,
flow/eco_design.py, flow/layout_sums.py and flow/picture_eco.py) stay here
for the next metal-only change.

Release 1.2's two sign-off runs took about three hours on 8 threads, most of
it in the DRC deck's extra rules, and `make signoff` again runs the whole
command twice, once for each configuration. The project needs the `signoff`
command (the sign-off checks), Verilator, OpenROAD, KLayout and Python 3 with
pytest, and four team tools for synthesis, layout, simulation and equivalence,
listed with their versions and steps in tools/README.rst. Everything builds
under build/.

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
| rngcorr_func_160.sdc, rngcorr_func_140.sdc, rngcorr_shift.sdc | The block's constraints written flat: the functional mode with clk_core at 6.25 ns and at 7.14 ns, and scan shift |
| rngcorr_MODE_CORNER.lib | Timing model per mode (func, shift) and corner (slow, typical, fast), written at 6.25 ns; the check holds every arc to the routed timing under both functional SDC files, except the least period, which includes the 160 MHz grade's setup uncertainty |

The flow's extraction rules are nominal only, as sign-off notes too. rcnom is
the flow's extraction, and rcmax and rcmin are the same parasitics with the
capacitance scaled by 1.12 and 0.88, the factors that sign-off applies at the
slow and fast corners. Each model is written in a session of its own with only
its corner loaded, from the SDC without set_driving_cell. The check compares
the LEF with the DEF and the GDS, and every model arc with the routed timing
at the same corner and mode. On route10 the largest differences were +11.1 ps
of setup (the model is pessimistic there), +5.0 ps of clock to output and
0.0 ps of insertion delay. Release 1.2's views come from the patched layout
(`make eco-views`, build/eco/views) and are checked the same way; on eco01 the
largest differences were +12.6 ps of setup, +5.0 ps of clock to output and
0.0 ps of insertion delay.

## Open items and known weaknesses

- Release 1.2's netlist patch was written by hand against the synthesized
  netlist's existing decodes, which were found by simulating the bus logic's
  nets; sign-off's equivalence of the patched layout with the patched RTL is
  its proof. It names synthesized nets, so it holds only for this synthesis.
- BUS_ERROR is set one cycle after the refused address phase, so the event
  and a clearing write never fall in one cycle; the specification's rule that
  the event wins cannot be seen at the ports, and its order inside the
  register is not tested.
- IRQ_ENABLE[6] stands on an upper hclk net, since every leaf net but one was
  full, and is clocked about 0.12 ns early at slow; hclk skew rose from 0.005
  to 0.137 ns, within 0.5 ns. The two new flops are in no scan chain.
- The bus region has no complete spare group left; a next fix there uses its
  10 single spares or the control groups 250 um north.
- The stream writer stamps the time into the GDS, so the base check compares
  the GDS with its dates cleared.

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
- doc/spare_cells.rst: the spare-cell inventory of release 1.1, generated from the layout
- doc/spare_cells_rev02.rst, doc/trunk_plan_rev02.rst: the same for the patched layout of release 1.2
- runs/: run table and records
