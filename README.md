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
gates and the spare groups (orange) of layout route18, drawn by
`make picture-route`.

**Status: release 2.0, signed off at commit 75cbf18.** Release 2.0 is the 160 MHz grade on new
base layers, with register map revision 0x02 in the RTL, and the same layout
signed off as the 140 MHz part. The layout is route18, built by `make final`
at 8 threads. From a clean clone of commit 75cbf18 with an empty build
folder, `make signoff` (run signoff11) rebuilt route18 and gave SIGNOFF PASS
for rngcorr_160 and for rngcorr, 31 checks each, DRC and LVS clean; every
own check passed and the hand-off views' check found nothing, so the command
exited 0. `make release` in the same clone (run release05) then gave SIGNOFF
PASS with the release bars for both configurations, nothing open. The
pending list is empty.

The layout is the one that the first sign-off of release 2.0 (commit
d8486c8, runs signoff10 and release04) built and passed; there the views
check still failed on two setup arcs of the typical models. Commit 75cbf18
times the check's reference as the models are characterized (section
Hand-off views) and makes shared procedures of two repeated pieces of the
flow; its route-fix, balance and final stages give route18's DEFs and
netlist byte for byte and its GDS shape for shape.

Release 1.2 is commit 4832aba (layout eco01, runs signoff08 and release03),
register map revision 0x02 as a metal-only change on release 1.1; it is
rebuilt from that commit as the section below says. Release 1.1 is commit
5e2e093 (layout route10, runs signoff07 and release02) and release 1.0 is
commit 2c8c7ad (layout route06, runs signoff05 and release01).

## Targets and measured results

Every figure is route18's: sign-off's from run signoff11 (both
configurations, from a clean checkout of 75cbf18), which equal those of
signoff10 and of the recording runs rec160c and rec140c, and the own checks'
and the flow's reports of the same layout.

| Target | Limit | 160 MHz grade (6.25 ns) | 140 MHz part (7.14 ns) | Run | State |
|---|---|---|---|---|---|
| Setup, all corners, both modes, 5% derate | 0 ns | +0.381 ns (func, slow; port B of the sample buffer) | +1.245 ns (func, slow) | signoff11 | met |
| Hold, all corners, both modes | 0 ns | +0.036 ns (fast) | +0.036 ns (fast) | signoff11 | met |
| clk_core insertion, skew (sign-off) | 3.0 ns, 0.6 ns | 2.590 ns mean at the port registers, skew 0.252 ns, clock slew 90 ps | same layout | signoff11 | met |
| clk_core spread over flops and SRAM pins (flow, no derate) | 0.5 ns planned | flops 0.194 / 0.095 ns, all sinks 0.417 / 0.188 ns (slow / fast) | same layout | route18 balance report | met |
| SRAM clock lead over the DOUT flops | 0.25 ns planned | banks 0.279 to 0.313 ns (banks 1 and 6: 0.185, 0.184), sample buffer 0.262, code bank 0.197 ns | same layout | route18 tree report | three pins short, reads met |
| Slack before routing | +0.3 ns | +0.370 ns at the tree stage (propagated clocks, OCV, uncertainty) | \- | route18 | met |
| Router's hold padding after detailed routing | few or none | 0 ends (262 in release 1.1) | \- | route18 | met |
| Core reset network | planned tree | 1,200 buffers, depth 4 to 6, recovery +3.306 / +4.865 ns, removal +1.200 / +0.494 ns | same layout | route18 reset-network check | met |
| Block cycles, replays, phases, correlators | at most 3,413 (160) and 2,987 (140); 10; 9.8 a correlator; 48 to 80 | 2,566; 10; 476.3 (9.923); 48 | 2,566; 10; 476.3; 48 | signoff11 | met |
| Symbol-aided path | at most 10 cycles | 7 cycles | 7 cycles | unit bench, own check | met |
| Cells | planned 44,000 (sign-off allows 66,000) | 45,106 synthesized, 54,564 placed | same layout | signoff11 | met |
| Outline | die area 2,968,000 to 2,969,500 um2 | 2,181.60 x 1,360.80 um = 2,968,721 um2 | same | signoff11 | met |
| Static IR drop | 3% per rail | 0.081% (0.97 mV), straps 100.8 um apart | 0.071% (0.85 mV) | signoff11 | met |
| Power, sign-off's workload (typical corner) | recorded | 47.5 mW, 16.5 mW of it in the clock | 43.3 mW, 14.9 mW in the clock | signoff11 | recorded |
| Coverage | 90% lines and branches | 99.2%, 98.8% | same RTL | signoff11 | met |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30, 14 of 20 | 28 of 30, 14 of 20 (the bench at 7.14 ns also catches the dump gate's inverted clock) | signoff11 | met, survivors listed |
| DRC, LVS | no marker, every pin | DRC 3 of 3 (main and extra rules), LVS 12 of 12 | same layout | signoff11 | met |
| Spare cells | every cell within 300 um of a group, a leaf with two free loads in reach | 53 groups, 249.2 um, fewest free loads 2 | same | route18 final stage | met |
| Sign-off, both configurations | SIGNOFF PASS from a clean checkout | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | signoff11 | closed |
| Own checks | scan shift, X after reset, clock tree, trunk plan, latency, reset networks | all pass | same layout | signoff11 | closed |
| Hand-off views | built and checked | built; every setup and hold arc of the six models within 0.1 ps of the routed timing, clock to output within 5.1 ps, no finding | same views | signoff11 | closed |
| Power by operating state (typical corner, gate-level activity) | measured | search 57.4 mW, tracking 23.5 mW (72.8 mW with the gates held open), idle 23.2 mW, scan shift 29.6 mW | search 54.1 mW | signoff11 | recorded |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | release05 | closed |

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
CI run took 13 to 17 minutes, 6 to 11 of them in the mutants check, and the code-ring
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
at the same corner and mode. The models characterize an input's setup with
every other data input at the cells' slew limit (2.507 ns), the worst slew
that the chip may drive, and its hold with them at zero; where inputs meet in
a gate the slower slew carries on. The check times its reference the same
way. On route18 (run signoff11) every setup and hold arc of the six models
then agrees with the routed timing within 0.1 ps, clock to output within
+5.1 / -3.4 ps (pessimistic both ways), insertion delay exactly, and the least
period within 6.7 ps. Against flat timing with every input sharp, the models'
setup on the address decode (ahb_haddr[7] to [9]) is up to 17.6 ps higher at
slow, 14.1 ps at typical and 9.0 ps at fast, which is margin on the chip's
side; signoff10 read that difference as a finding.

## Open items and known weaknesses

- The first global route of this block stands within a track of its adjusted
  capacity beside the trunk's hub, in the dump strip and between the bands,
  and small changes before routing move a gcell or two over it
  (runs/route11_160mhz_layouts.rst). The last structural findings were
  therefore mended on the routed layout by the route-fix stage
  (flow/route_fix.tcl) rather than in placement.
- The clock pins of the code bank and of banks 1 and 6 lead their DOUT flops
  by 0.184 to 0.197 ns, short of the 0.25 ns aimed at, since their buffer
  chains are shared above the first stage; their reads keep +0.44 and
  +0.48 ns at 6.25 ns, more than the sample buffer's +0.38 ns.
- Hold at the fast corner is +0.036 ns at sign-off, on an SRAM data input of
  bank 6; the flow's own timing gives +0.052 ns there.
- Nine mutants survive in the 160 MHz configuration (27 of 30 and 14 of 20
  caught, the bars 26 and 14) and eight in the 140 MHz one (28 of 30). The
  draw moved with the RTL: besides the unreached ones of release 1.1, it now
  holds the dump gate's clock inverted at its cell (the dump logic and its
  bank then run half a cycle early; the bench catches it at 7.14 ns, and at
  6.25 ns it reaches no port in a simulation without delays) and two in the
  tracking loop's arm sequence and stage 2. The top testbench is locked, and
  the unit benches do not count in the draw; the design review lists them.
- BUS_ERROR is set one cycle after the refused address phase, so the event
  and a clearing write never fall in one cycle at the ports; the unit bench of
  the bridge traces BUS_ERROR around ERROR responses and clearing writes, and
  tests the event-wins rule in one cycle on CORE_RESET, whose event can be
  placed on an exact edge.
- The stream writer stamps the time into the GDS.
- The report of the planned reset trees at placement (flow/reset_tree.tcl)
  walks each reset network as the reset-network check (flow/reset_report.tcl)
  does on the routed layout; they count different things and stay two walks.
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
