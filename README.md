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
trunk, with thirty more gates that stop whole units and register groups
while they have nothing to do, and is laid out flat as one level.

![The routed clock of release 2.1](runs/route20.png)

The clk_core trunk (red), the leaf wires (grey-blue), the seventeen regional
gates (blue), the fifteen unit gates (purple), the fifteen group gates
(green) and the spare groups (orange) of layout route20, drawn by
`make picture-route`.

**Status: release 2.1, signed off at commit cf64f5a.** Release 2.1 lowers the
power of tracking and idle on new base layers, with the function, outline,
pins, macros and grades of release 2.0. The layout is route20, built by
`make final` at 8 threads. From a clean clone of commit cf64f5a with an empty
build folder, `make signoff` (run signoff13) rebuilt route20 and gave
SIGNOFF PASS for rngcorr_160 and for rngcorr, 31 checks each; every own
check passed, the hand-off views' check found nothing, and `make
power-states` met every power target. `make release` in the same clone (run
release07) then gave SIGNOFF PASS with the release bars for both
configurations, nothing open. The pending list is empty. The commits after
cf64f5a change documents and records only.

In tracking the block now draws 5.9 mW at 160 MHz and the typical corner
(23.5 mW in release 2.0), and 5.3 mW in idle (23.2 mW). The power record of
release 2.0's layout (runs/power02_tracking_idle.rst) showed that 19.4 of
tracking's 23.5 mW went to flops on always-running leaves and their leaf
buffers. Of the 8,703 clk_core flops, 8,418 now sit behind a gate (5,642, or
64.8%, behind the seventeen regional ones), and the padding that balances
the trunk stands below each gate, where it stops with it (doc/plan.rst,
section Release 2.1: power in tracking and idle).

Earlier releases stay buildable from their commits:

- Release 2.0 is commit 75cbf18 (layout route18, runs signoff11 and
  release05), the 160 MHz grade with revision 0x02 in the RTL.
- Release 1.2 is commit 4832aba (layout eco01, runs signoff08 and release03),
  register map revision 0x02 as a metal-only change on release 1.1; it is
  rebuilt from that commit as the section below says.
- Release 1.1 is commit 5e2e093 (layout route10, runs signoff07 and
  release02).
- Release 1.0 is commit 2c8c7ad (layout route06, runs signoff05 and
  release01).

## Targets and measured results

Every figure is route20's: sign-off's from run signoff13 (both
configurations, from a clean checkout of cf64f5a), which equal those of the
recording runs where they overlap, and the own checks', the power bench's
and the flow's reports of the same layout. Power is at the typical corner.

| Target | Limit | 160 MHz grade (6.25 ns) | 140 MHz part (7.14 ns) | Run | State |
|---|---|---|---|---|---|
| Tracking power, regional gates closed | at most 12.0 mW | 5.86 mW (release 2.0: 23.5) | \- | signoff13 (power by state) | met |
| Idle power after reset | at most 10.0 mW | 5.31 mW (release 2.0: 23.2) | \- | signoff13 (power by state) | met |
| Search power | no higher than 57.4 mW | 37.80 mW | 36.91 mW (release 2.0: 54.1) | signoff13 (power by state) | met |
| Sign-off's workload power | no higher than release 2.0 (47.5 / 43.3 mW) | 21.9 mW, 7.6 mW of it in the clock | 21.0 mW | signoff13 | met |
| Tracking with the regional gates held open, scan shift | recorded | 52.93 mW, 29.87 mW | \- | signoff13 (power by state) | recorded |
| Placed cells | at most 54,564 | 54,514 | same layout | signoff13 | met |
| Setup, all corners, both modes, 5% derate | 0 ns | +0.142 ns (func, slow; dump_rmw 4's step copy into its magnitude register) | +1.005 ns (func, slow) | signoff13 | met |
| Hold, all corners, both modes | 0 ns | +0.060 ns (fast; an SRAM data input of bank 2) | +0.060 ns (fast; an SRAM data input of bank 2) | signoff13 | met |
| clk_core insertion, skew (sign-off) | 3.0 ns, 0.6 ns | 2.365 ns mean at the port registers, port skew 0.107 ns, clock slew 96 ps | same layout | signoff13 | met |
| clk_core insertion and spread over every flop and SRAM pin, own check (no derate) | 3.0 ns; 0.6 ns, 0.5 ns planned | 1.995 to 2.397 ns, spread 0.402 ns (slow); 0.877 to 1.050 ns, 0.173 ns (fast); flops 0.236 / 0.102 ns | same layout | signoff13 own checks | met |
| Flops behind the seventeen regional gates | at least 60% | 64.8% (5,642 of 8,703); 96.7% behind any gate | same layout | trunk plan | met |
| Gate enables, setup and hold against their own gate clock | 0 ns | worst setup +0.771 ns at slow, worst hold +0.497 ns at fast, both modes | same layout | trunk plan | met |
| SRAM clock lead over the DOUT flops | 0.25 ns planned | 0.202 to 0.222 ns at all ten pins | same layout | route20 tree report | all ten pins 0.02 to 0.05 ns short, reads met |
| Slack before routing | +0.3 ns | +0.356 ns at the tree stage | \- | route20 | met |
| Router's hold padding after detailed routing | few or none | 0 ends | \- | route20 | met |
| Global route margin at the hub, strip and between the bands | one track | no gcell over capacity; 77, 77 and 282 gcells filled to capacity on their busiest layer | \- | route19 record | not met |
| Core reset network | planned tree | 1,204 buffers (two of them the fanout ECO's and a repair's), depth 4 to 6, recovery +2.758 / +4.640 ns, removal +1.628 / +0.646 ns | same layout | signoff13 reset-network check | met |
| Block cycles, replays, phases, correlators | at most 3,413 (160) and 2,987 (140); 10; 9.8 a correlator; 48 to 80 | 2,566; 10; 476.3 (9.923); 48 | 2,566; 10; 476.3; 48 | signoff13 | met |
| Symbol-aided path | at most 10 cycles | 7 cycles | 7 cycles | own check | met |
| Cells | planned 44,000 (sign-off allows 66,000) | 44,971 synthesized | same | signoff13 | met |
| Outline | die area 2,968,000 to 2,969,500 um2 | 2,181.60 x 1,360.80 um = 2,968,721 um2 | same | signoff13 | met |
| Static IR drop | 3% per rail | 0.045% VDD, 0.054% VSS | 0.041% VDD, 0.048% VSS | signoff13 | met |
| Coverage | 90% lines and branches | 99.3%, 99.0% | same RTL | signoff13 | met |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | signoff13 | met, survivors listed |
| DRC, LVS | no marker, every pin | DRC 3 of 3 (main and extra rules), LVS 12 of 12 | same layout | signoff13 | met |
| Spare cells | every cell within 300 um of a group, a leaf with two free loads in reach | 54 groups, 245.7 um, fewest free loads 2 | same | route20 final stage | met |
| Sign-off, both configurations | SIGNOFF PASS from a clean checkout | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | signoff13 | closed |
| Own checks | scan shift, X after reset, clock tree, trunk plan, latency, reset networks | all pass | same layout | signoff13 | closed |
| Hand-off views | built and checked | built; no finding in the views check | same views | signoff13 | closed |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | release07 | closed |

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
CI run took about 17 minutes, 8 of them in the mutants check, and the code-ring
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
| `make power-states` | power of each operating state at 160 MHz in build/power, judged against the release targets, and of the search workload at 140 MHz in build/power/140, from gate-level activity; the power bench also counts every gate's edges |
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

- The first global route keeps no track of margin at the hub, in the dump
  strip and between the bands, which release 2.1 was to provide: it routes
  with no gcell over its adjusted capacity, but 77, 77 and 282 gcells there
  stand at capacity on their busiest layer (43, 41 and 176 in release 2.0),
  and a placement that moved one tap's gates put one gcell a track over
  (runs/route19_power_recovery.rst). The crossing nets are the array's, the
  middle pairs' `dump_rmw` nets and the peak search's reduction; the cause
  was not traced further.
- Two nets of the routed layout pass the Liberty's fanout limit of 8 as the
  tree and placement stages leave them, and the route-fix stage mends them as
  an ECO (flow/route_fix.tcl): the south-west control tap, whose buffer took
  nine group gates, and the core reset's root, which feeds the planned tree
  and nine data loads of the gates that stay open through a reset. The tree
  stage's assignment of group gates to taps and the reset tree's data loads
  do not yet respect the limit themselves.
- Sign-off's setup slack at 6.25 ns fell from +0.381 to +0.142 ns, on
  `dump_rmw`'s step copy into its magnitude register: the copy is now
  clocked by its rmw gate and the register by the dump gate, and their trees
  differ at the slow corner with maximum RC, where the flow's nominal
  extraction reads +0.361 ns. The margin was not worked back.
- Every SRAM clock pin leads its DOUT flops by 0.202 to 0.228 ns, short of the
  0.25 ns aimed at, since taking a stage off would leave it 0.1 ns long.
- Some spare groups' nearest clock leaves are gated (the band groups on the
  dump and band gates' leaves, two control groups on group gates' leaves); a
  spare flop hung there runs only while that gate is open, and a metal fix
  must pick an ungated leaf for logic that needs every edge.
- After a search that ends by itself (CONTINUOUS 0), `search_ctrl` leaves its
  replaying flag set and the plan group's gate passes one edge every 256
  cycles in idle; release 2.0 behaves the same on the free clock (design
  review, case P8).
- The track loop's capture group takes every sample in every state, so its
  gate passes one edge per sample in idle too; it holds the sample and its
  count, which the locked behaviour loads on every sample.
- Five mutants survive in each draw of the 160 MHz configuration: four of
  release 2.0's, which the design review argues cannot reach a port, and the
  dump start's end_now term, which shows only when STOP reaches the core in
  the one cycle that triggers a dump. The unit bench mutant_stop_dump_tb
  catches it; the top testbench is locked, and unit benches do not count in
  the draw.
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
