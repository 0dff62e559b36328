# Herneshaw-RNG ranging correlator

`rngcorr` is the ranging correlator of a ground-station telemetry receiver,
built for IHP SG13G2 at 160 MHz and signed off on the same layout as the
140 MHz part. It takes 8-bit I/Q samples at 12 Msps, searches the 2^18 - 1
chip ranging code over 2,048 half-chip hypotheses with 48 correlators
replaying each 256-sample block ten times, hands the strongest phase to an
early-prompt-late delay-lock loop aided by Manchester II symbol timing, and
sends peak and code-epoch records on a 64-bit valid/ready port. Software
reaches it through an AHB-Lite subordinate (register map revision 0x02). It
holds ten SRAMs and seventeen regional clock gates behind a planned clock
trunk, and is laid out flat as one level.

![The routed clock of the 160 MHz layout](runs/route18.png)

The clk_core trunk (red), the leaf wires (grey-blue), the seventeen regional
gates and the spare groups (orange) of layout route15, drawn by
`make picture-route`; route16 differs from it in five nets.

**Status: release 2.0 in progress, not signed off.** Release 2.0 is the
160 MHz grade on new base layers, with register map revision 0x02 in the RTL.
The layout of the current commit is route16. The whole sign-off run of the
layout before it (route15, run signoff09, a clean clone of commit 0c0d216)
failed one check in the 160 MHz configuration, parasitics, on two nets of
scan_in[8] that the route-fix stage left unwired; route16 wires them, and
sign-off's parasitics, electrical, slack and routing checks pass on it (run
q16). `make signoff` and `make release` have not been run on route16, so
nothing of release 2.0 is signed off and the targets below are measured, not
released. The planned reset trees were tried and not taken (see the open
items).

Release 1.2 is commit 4832aba (layout eco01, runs signoff08 and release03),
register map revision 0x02 as a metal-only change on release 1.1; it is
rebuilt from that commit as the section below says. Release 1.1 is commit
5e2e093 (layout route10, runs signoff07 and release02) and release 1.0 is
commit 2c8c7ad (layout route06, runs signoff05 and release01).

## Targets and measured results

The 160 MHz figures are sign-off's on route14 (runs rec160 and rec140,
``--record`` without the decks, mutants and gate-level runs) and route15
(signoff09), whose timing, power and area equal route16's to within a few ps
and one cell; q16 is the partial run on route16. Nothing here is released.

| Target | Limit | 160 MHz grade (6.25 ns) | 140 MHz part (7.14 ns) | Run | State |
|---|---|---|---|---|---|
| Setup, all corners, both modes, 5% derate | 0 ns | +0.384 ns (func, slow) | +1.248 ns (func, slow) | rec160, rec140, q16 | met, not released |
| Hold, all corners, both modes | 0 ns | +0.027 ns (fast) | +0.027 ns (fast) | rec160, rec140 | met, not released |
| clk_core insertion, skew (sign-off) | 3.0 ns, 0.6 ns | 2.599 ns mean at the port registers, skew 0.245 ns, clock slew 89 ps | same layout | rec160 | met |
| clk_core spread over flops and SRAM pins | 0.5 ns planned, 0.6 ns limit | flops 0.223 / 0.075 ns, all sinks 0.409 / 0.198 ns (slow / fast) | same layout | route14 balance report | met |
| SRAM clock lead over the DOUT flops | 0.25 ns planned | banks 0.27 to 0.31 ns, sample buffer 0.26 ns, code bank 0.22 ns | same layout | route14 tree report | code bank 0.03 ns short |
| Placed slack before routing | +0.3 ns | +0.368 ns at the tree stage (propagated clocks, OCV, uncertainty) | \- | route14 | met |
| Router's hold padding after detailed routing | few or none | 0 ends (262 in release 1.1) | \- | route14 | met |
| Core reset network | planned tree | repair's network, depth 16, recovery +1.386 / +4.135 ns, removal +0.855 / +0.311 ns | \- | route15 own check | tree not taken (open) |
| Block cycles, replays, phases, correlators | at most 3,413 (160) and 2,987 (140); 10; 9.8 a correlator; 48 to 80 | 2,566; 10; 476.3 (9.923); 48 | 2,566; 10; 476.3; 48 | rec160, rec140 | met |
| Symbol-aided path | at most 10 cycles | 7 cycles | 7 cycles | unit bench, own check | met |
| Cells | planned 44,000 (sign-off allows 66,000) | 45,106 synthesized, 54,837 placed | same layout | rec160 | met |
| Outline | die area 2,968,000 to 2,969,500 um2 | 2,181.60 x 1,360.80 um = 2,968,721 um2 | same | rec160 | met |
| Static IR drop | 3% per rail | 0.083% (0.99 mV), straps 100.8 um apart | \- | rec160 | met |
| Power, sign-off's workload | recorded | 47.5 mW at the typical corner, 16.5 mW in the clock | 43.3 mW | rec160, rec140 | recorded |
| Spare cells | every group within 300 um, two free loads on a leaf in reach | 53 groups; fewest free loads 2 | same | route14 final stage | met |
| Sign-off checks | SIGNOFF PASS, both configurations | route15: every check so far passed but parasitics (two scan_in[8] nets); route16: parasitics, electrical, slack, routing pass | not yet run on route15/16 in full | signoff09, q16 | open |
| Release bars | `signoff run --release`, nothing open | not run | not run | \- | open |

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
at the same corner and mode. On route10 (release 1.1) the largest
differences were +11.1 ps of setup (the model is pessimistic there), +5.0 ps
of clock to output and 0.0 ps of insertion delay. The views of the 160 MHz
layout have not been built and checked on route16 yet.

## Open items and known weaknesses

- The planned reset trees were not taken: built after placement they cut the
  core reset's network to 1,202 buffers at depth 4 to 6, but every trial left
  one or two gcells over capacity at the first global route
  (runs/reset02_planned_tree.rst). The released layout keeps the network that
  repair builds, 16 buffers deep at most, which meets recovery (+1.386 ns) and
  removal (+0.311 ns) at both corners at 6.25 ns.
- The first global route of this block stands within a track of its adjusted
  capacity beside the trunk's hub and in the dump strip, and small changes
  before routing move one or two gcells over it (runs/route11_160mhz_layouts.rst).
  For that reason the last two structural findings were mended on the routed
  layout by the route-fix stage (flow/route_fix.tcl) rather than in placement.
- The code bank's clock pin leads its DOUT flops by 0.221 ns, short of the
  0.25 ns aimed at, since its buffer chain is shared above the first stage;
  its read is not the latest path.
- BUS_ERROR is set one cycle after the refused address phase, so the event
  and a clearing write never fall in one cycle at the ports; the unit bench of
  the bridge traces BUS_ERROR around ERROR responses and clearing writes, and
  tests the event-wins rule in one cycle on CORE_RESET, whose event can be
  placed on an exact edge.
- The stream writer stamps the time into the GDS.
- The power bench repeats the top testbench's AHB tasks; the top testbench is
  locked, so no shared include was made.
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
