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

![The routed clock of release 2.2](runs/route23.png)

The clk_core trunk (red), the leaf wires (grey-blue), the seventeen regional
gates (blue), the fifteen unit gates (purple), the fifteen group gates
(green) and the spare groups (orange) of layout route23, drawn by
`make picture-route`.

**Status: release 2.2, signed off and released at commit c10ba2a.**
Release 2.2 makes the layout flow time and repair at the
parasitic corners that sign-off uses, on new base layers with the function,
outline, pins, macros, grades and power of release 2.1. The layout is
route23, built by `make final` at 8 threads. From a clean clone of commit
c10ba2a with an empty build folder, `make signoff` (run signoff15) rebuilt
route23 and gave SIGNOFF PASS for rngcorr_160 and for rngcorr, 31 checks
each; every own check passed, the hand-off views' check found nothing, and
`make power-states` met every power target. `make release` in the same
clone (run release08) then gave SIGNOFF PASS with the release bars for both
configurations, 31 checks each, with nothing open. An earlier whole run on
route22 (signoff14, commit 2dfa4c3) failed sign-off's clock-slew check at
the typical corner, which route23 mends (runs/signoff15_release22.rst). The
pending list is empty. The commits after c10ba2a change documents and
records only. The flow's own targets that release 2.2 still misses (the
routing margin, six SRAM clock leads and one correlated endpoint) are listed
in the table below.

Release 2.1 signed off with +0.142 ns of setup at 6.25 ns while the flow's
own report read +0.361 ns. The flow timed both corners with nominal
parasitics and the kit's newer cell Liberty, and sign-off scales the
capacitance by 1.12 at slow and 0.88 at fast and reads the flow scripts'
Liberty (runs/corr01_route20.rst). Every stage now takes sign-off's corners
from one definition in flow/kit.tcl, extracts with the extractor that
sign-off runs, and repairs to +0.30 ns of setup and +0.070 ns of hold, so
the flow's routed figures are sign-off's (runs/corr02_route22.rst) and setup
at 6.25 ns is +0.373 ns. The fanout limit is now kept where the clock and
reset trees are built, and the routing margin was worked at its cause
(doc/plan.rst, section Release 2.2: the flow at sign-off's corners).

Earlier releases stay buildable from their commits:

- Release 2.1 is commit cf64f5a (layout route20, runs signoff13 and
  release07), the unit and group clock gates that lowered the power of
  tracking and idle.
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

Every figure is route23's: sign-off's from run signoff15 (both
configurations, from a clean checkout of c10ba2a), and the own checks',
the power bench's and the flow's reports of the same layout. Power is at the
typical corner. The flow's figures are its routed reports, which run corr03
sets beside sign-off's.

| Target | Limit | 160 MHz grade (6.25 ns) | 140 MHz part (7.14 ns) | Run | State |
|---|---|---|---|---|---|
| Setup, all corners, both modes, 5% derate | at least +0.30 ns at 6.25 ns (release 2.1: +0.142) | +0.373 ns (func, slow; the replay reader's read word from port B of the sample buffer) | +1.236 ns (func, slow) | signoff15 | met |
| Hold, all corners, both modes | at least +0.050 ns | +0.071 ns (fast; an SRAM address input of bank 5) | +0.071 ns | signoff15 | met |
| Flow's routed timing against sign-off's, worst setup at slow, worst hold at fast and at slow, functional and shift | within 20 ps (release 2.1: 0.22 ns apart) | within 1 ps on every worst slack | same | corr03 | met |
| Flow against sign-off, each of the 100 worst endpoints of each check | within 20 ps | within 4 ps, but one shift-mode output (res_data[53]) 150 ps low in the flow | same | corr03 | not met at one endpoint |
| Nets over the fanout limit of 8 that a stage leaves | none (release 2.1: 2, mended by an ECO) | none after any stage; the route-fix stage routes no net | same layout | route23, signoff15 electrical | met |
| First global route, gcells at capacity at the hub, strip and pair gaps | none (one track of margin) | 15 at capacity, none over (route20: 487 by the same count) | same layout | route23 (`make route-margin`) | not met after two attempts |
| SRAM clock lead over the DOUT flops, per pin, routed, slow with maximum RC | 0.25 ns within 0.02 ns | 0.207 to 0.242 ns; four pins within it, six 0.023 to 0.043 ns short, where a further size would break sign-off's clock-slew limit | same layout | route23 balance stage | not met at six pins |
| clk_core spread of all sinks, both corners | at most 0.5 ns | 0.345 / 0.173 ns (flops 0.184 / 0.101 ns) | same layout | route23 balance stage | met |
| Tracking power, regional gates closed | at most 12.0 mW, within 3% of 5.86 mW | 5.96 mW (+1.7%) | \- | signoff15 (power by state) | met |
| Idle power after reset | at most 10.0 mW, within 3% of 5.31 mW | 5.41 mW (+1.9%) | \- | signoff15 (power by state) | met |
| Search power | within 3% of 37.80 / 36.91 mW | 38.25 mW (+1.2%) | 37.34 mW (+1.2%) | signoff15 (power by state) | met |
| Sign-off's workload power | within 3% of 21.9 / 21.0 mW | 22.27 mW (+1.6%), 7.9 mW of it in the clock | 21.31 mW (+1.5%) | signoff15 | met |
| Tracking with the regional gates held open, scan shift | recorded | 52.80 mW, 29.42 mW | \- | signoff15 (power by state) | recorded |
| Placed cells | at most 55,000 | 54,595 | same layout | route23 | met |
| clk_core insertion, skew (sign-off) | 3.0 ns, 0.6 ns | 2.194 ns mean at the port registers, port skew 0.074 ns, clock slew 125 ps at typical | same layout | signoff15 | met |
| clk_core insertion and spread over every flop and SRAM pin, own check (no derate) | 3.0 ns; 0.6 ns, 0.5 ns planned | 1.943 to 2.288 ns, spread 0.345 ns (slow); 0.868 to 1.041 ns, 0.173 ns (fast) | same layout | signoff15 own checks | met |
| Flops behind the seventeen regional gates | at least 60% | 64.8% (5,642 of 8,703); 96.7% behind any gate | same layout | trunk plan | met |
| Gate enables, setup and hold against their own gate clock | 0 ns | worst setup +1.188 ns at slow (the band gates), worst hold +0.523 ns at fast (dump gate 4), both modes | same layout | trunk plan | met |
| Core reset network | planned tree | 1,205 buffers, all of the planned tree (the root drives the tree and a branch for its ten data loads), depth 4 to 6, recovery +3.052 / +4.832 ns, removal +1.611 / +0.622 ns | same layout | signoff15 reset-network check | met |
| Block cycles, replays, phases, correlators | at most 3,413 (160) and 2,987 (140); 10; 9.8 a correlator; 48 to 80 | 2,566; 10; 476.3 (9.923); 48 | 2,566; 10; 476.3; 48 | signoff15 | met |
| Symbol-aided path | at most 10 cycles | 7 cycles | 7 cycles | own check | met |
| Cells | planned 44,000 (sign-off allows 66,000) | 44,971 synthesized | same | signoff15 | met |
| Outline | die area 2,968,000 to 2,969,500 um2 | 2,181.60 x 1,360.80 um = 2,968,721 um2 | same | signoff15 | met |
| Static IR drop | 3% per rail | 0.042% VDD, 0.058% VSS | 0.037% VDD, 0.051% VSS | signoff15 | met |
| Coverage | 90% lines and branches | 99.3%, 99.0% | same RTL | signoff15 | met |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | signoff15 | met, survivors listed |
| DRC, LVS | no marker, every pin | DRC 3 of 3 (main and extra rules), LVS 12 of 12 | same layout | signoff15 | met |
| Spare cells | every cell within 300 um of a group, a leaf with two free loads in reach | 55 groups, 266.1 um, fewest free loads 2 | same | route23 final stage | met |
| Sign-off, both configurations | SIGNOFF PASS from a clean checkout | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | signoff15 | closed |
| Own checks | scan shift, X after reset, clock tree, trunk plan, latency, reset networks | all pass | same layout | signoff15 | closed |
| Hand-off views | built and checked | built; no finding in the views check | same views | signoff15 | closed |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 checks, nothing open | SIGNOFF PASS, 31 checks, nothing open | release08 | closed |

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
| `make route-margin` | the first global route of the tree stage's database, with the gcells left without a track at the hub, in the strip and in the pair gaps |
| `make correlate` | the flow's routed timing of every endpoint beside sign-off's output of the same layout (build/signoff by default), both configurations, in build/correlate |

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

The kit's extraction rules for the flow are nominal only, as sign-off notes
too. rcnom is the flow's extraction, OpenROAD's extractor with the LEF's cut
resistances as sign-off runs it, and rcmax and rcmin are the same parasitics
with the capacitance scaled by 1.12 and 0.88, the factors that sign-off
applies at the slow and fast corners. The models read the flow scripts' copy
of the cell Liberty, which sign-off reads. Each model is written in a session of its own with only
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

- The first global route keeps no track of margin in 15 gcells of the areas
  that `make route-margin` counts, against the target of none: 9 on Metal2
  and 2 on Metal4 in the gap between pairs 0 and 1 (at the code bank's
  south-east corner and where the peak search's reduction crosses between
  the pairs), 2 on Metal4 between pairs 2 and 3, and one each in the hub and
  the strip. No gcell is over capacity, and route20 had 487 by the same count.
  This was the second attempt at the margin (runs/route23_corners_margin.rst);
  no third was made.
- Of the 100 worst endpoints of each check, one differs from sign-off by more
  than 20 ps: the output res_data[53] in scan shift, which the flow reads
  150 ps low in both configurations. The SDC's port budgets take their
  reference register when the SDC is read, over every scene loaded, and the
  flow loads four scenes in one session where sign-off times one. Outside the
  200 worst, differences up to 0.22 ns remain on ports, scan and some control
  paths with 0.7 ns of setup or more; they were not traced
  (runs/corr02_route22.rst).
- Synthesis maps with the kit's cell Liberty (revision 0.1.4), while the flow
  and sign-off time with the flow scripts' copy (0.1.3); the netlist was kept.
- Hold at the fast corner is +0.070 ns, exactly the flow's aim (the target is
  +0.050 ns).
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
- The unit benches share one harness, but the three gates_* benches each
  still carry the gate monitor that they bind into every clock gate, and the
  power bench shares only the block's instance and port signals, since its
  clocks and bus task are written for the zero-delay netlist. The top
  testbench is locked and keeps its own.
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
