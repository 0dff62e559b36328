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

![The routed clock of release 2.4](runs/route28.png)

The clk_core trunk (red), the leaf wires (grey-blue), the seventeen regional
gates (blue), the fifteen unit gates (purple), the fifteen group gates
(green) and the spare groups (orange) of layout route28, drawn by
`make picture-route`.

**Status: release 2.4, signed off and released at commit f659752 (runs signoff17 and release10).**
Release 2.4 is release 2.3's block with every RTL file holding one module:
the reset synchronizer of the core-side crossing registers,
`reset_sync_shared`, stands in rtl/reset_sync_shared.sv, and both design
descriptions list that file. The logic is release 2.3's.

From a clean clone of commit f659752 with an empty build folder, `make
signoff` (run signoff17, 1 hour 18 minutes) rebuilt layout route28: the
synthesized netlist and the routed DEF and netlist are release 2.3's byte
for byte, and the GDS differs only in the dates that the stream writer
stamps into it. It gave SIGNOFF PASS for rngcorr_160 and for rngcorr, 31
checks each, with every figure of release 2.3's run signoff16; every own
check passed, the hand-off views' check found nothing, and `make
power-states` met every power target of 12.0, 10.0 and 57.4 mW. `make
release` in the same clone (run release10, 20 minutes) rebuilt no stage
and gave SIGNOFF PASS with the release bars for both configurations, 31
checks each, with nothing open. signoff/pending holds no sign-off item. It
lists the project's own three misses below with their figures, under keys
that name no sign-off check. The commits after f659752 change documents and
records only. The targets that release 2.4 still misses (the routing
margin, four SRAM clock leads, and release 2.2's 3% bound on tracking and
idle power) are listed in the table below.

The logic of release 2.4 is that of release 2.3, which mended three faults
of release 2.2's RTL on route28, with release 2.2's outline, pins, macros,
grades, register map and flow. A START that reached the core while an older
START's reference mark or block was crossing could take that mark or block,
so the search ran aligned to the wrong sample: the core now compares the
START tag in the cycle in which it uses a block or a mark, and the mark
lasts one cycle. rst_smp_n alone and hresetn alone cleared core-side
crossing registers at any point of a clk_core cycle, while registers that
only the core reset clears read them, so the track could run on after the
block reported idle and a bus reset could issue a START or STOP that nobody
wrote: both now clear the core side on a clk_core edge (doc/plan.rst,
section Resets). Commands and core reads take one clk_core cycle more than
in release 2.2. The unit benches block_start_tag_tb and
block_reset_split_tb and the reset reach check (`make reset-reach`) fail on
release 2.2's RTL and pass on release 2.3's (runs/route28_reset_crossings.rst).

Earlier releases stay buildable from their commits:

- Release 2.3 is commit 1365922 (layout route28, runs signoff16 and
  release09), the START tags and the two resets mended, with
  reset_sync_shared in rtl/reset_sync.sv beside reset_sync.
- Release 2.2 is commit c10ba2a (layout route23, runs signoff15 and
  release08), the layout flow at sign-off's parasitic corners (doc/plan.rst,
  section Release 2.2: the flow at sign-off's corners).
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

Every figure is route28's: sign-off's from run signoff17 (both
configurations, from a clean checkout of f659752), and the own checks',
the power bench's and the flow's reports of the same layout. Power is at the
typical corner. The flow's figures are its routed reports, which run corr04
sets beside sign-off's. The power and routing-margin limits are those of
release 2.2's plan.

| Target | Limit | 160 MHz grade (6.25 ns) | 140 MHz part (7.14 ns) | Run | State |
|---|---|---|---|---|---|
| START tags, rst_smp_n alone, hresetn alone | the interface specification, sections Samples and the reference sample, Search and Resets | block_start_tag_tb and block_reset_split_tb pass (each fails on release 2.2's RTL); the reset reach check finds nothing (245 findings on release 2.2's RTL) | same benches at 7.14 ns | unit benches, `make reset-reach` | met |
| Setup, all corners, both modes, 5% derate | at least +0.30 ns at 6.25 ns | +0.363 ns (func, slow; the replay reader's read word from port B of the sample buffer) | +1.226 ns (func, slow) | signoff17 | met |
| Hold, all corners, both modes | at least +0.050 ns | +0.075 ns (fast; an SRAM address input of bank 3) | +0.075 ns | signoff17 | met |
| Flow's routed timing against sign-off's, worst setup at slow, worst hold at fast and at slow, functional and shift | within 20 ps | within 1 ps on every worst slack | same | corr04 | met |
| Flow against sign-off, each of the 100 worst endpoints of each check | within 20 ps | within 1 ps | same | corr04 | met |
| Nets over the fanout limit of 8 that a stage leaves | none | none after any stage; the route-fix stage routes no net | same layout | route28, signoff17 electrical | met |
| First global route, gcells at capacity at the hub, strip and pair gaps | none (one track of margin) | 23 at capacity, none over (route23: 15) | same layout | route28 (`make route-margin`) | not met |
| SRAM clock lead over the DOUT flops, per pin, routed, slow with maximum RC | 0.25 ns within 0.02 ns | 0.216 to 0.241 ns; six pins within it, four 0.020 to 0.034 ns short, where a further size would break sign-off's clock-slew limit | same layout | route28 balance stage | not met at four pins |
| clk_core spread of all sinks, both corners | at most 0.5 ns | 0.362 / 0.166 ns (flops 0.241 / 0.104 ns) | same layout | route28 balance stage | met |
| Tracking power, regional gates closed | at most 12.0 mW, within 3% of 5.86 mW | 6.14 mW (+4.8%; release 2.2 5.96 mW) | \- | signoff17 (power by state) | 12.0 mW met, within 3% not met |
| Idle power after reset | at most 10.0 mW, within 3% of 5.31 mW | 5.57 mW (+4.9%; release 2.2 5.41 mW) | \- | signoff17 (power by state) | 10.0 mW met, within 3% not met |
| Search power | within 3% of 37.80 / 36.91 mW | 37.98 mW (+0.5%) | 37.06 mW (+0.4%) | signoff17 (power by state) | met |
| Sign-off's workload power | within 3% of 21.9 / 21.0 mW | 22.26 mW (+1.6%), 7.9 mW of it in the clock | 20.73 mW (-1.3%) | signoff17 | met |
| Tracking with the regional gates held open, scan shift | recorded | 52.19 mW, 29.41 mW | \- | signoff17 (power by state) | recorded |
| Placed cells | at most 55,000 | 54,922 | same layout | route28 | met |
| clk_core insertion, skew (sign-off) | 3.0 ns, 0.6 ns | 2.306 ns mean at the port registers, port skew 0.079 ns, clock slew 121 ps at typical | same layout | signoff17 | met |
| clk_core insertion and spread over every flop and SRAM pin, own check (no derate) | 3.0 ns; 0.6 ns, 0.5 ns planned | 2.087 to 2.448 ns, spread 0.362 ns (slow); 0.917 to 1.083 ns, 0.166 ns (fast) | same layout | signoff17 own checks | met |
| clk_smp insertion and skew, own check (no derate) | at most 2.7 ns, 0.5 ns | 0.719 to 0.865 ns, skew 0.146 ns (slow); 0.304 to 0.372 ns, 0.069 ns (fast) | same layout | signoff17 own checks | met |
| hclk insertion and skew, own check (no derate) | at most 2.7 ns, 0.5 ns | 0.495 to 0.520 ns, skew 0.025 ns (slow); 0.210 to 0.223 ns, 0.013 ns (fast) | same layout | signoff17 own checks | met |
| Flops behind the seventeen regional gates | at least 60% | 64.8% (5,642 of 8,709); 96.7% behind any gate | same layout | trunk plan | met |
| Gate enables, setup and hold against their own gate clock | 0 ns | worst setup +1.156 ns at slow (band gate 0), worst hold +0.482 ns at fast (the track loop's capture group gate), both modes | same layout | trunk plan | met |
| Core reset network | planned tree | 1,205 buffers, 1,204 of them the planned tree and one a repair buffer (the root drives the tree and a branch for its ten data loads), depth 4 to 6, recovery +2.852 / +4.710 ns, removal +1.684 / +0.659 ns | same layout | signoff17 reset-network check | met, one repair buffer |
| Block cycles, replays, phases, correlators | at most 3,413 (160) and 2,987 (140); 10; 9.8 a correlator; 48 to 80 | 2,566; 10; 476.3 (9.923); 48 | 2,566; 10; 476.3; 48 | signoff17 | met |
| Symbol-aided path | at most 10 cycles | 7 cycles | 7 cycles | own check | met |
| Cells | planned 44,000 (sign-off allows 66,000) | 45,189 synthesized | same | signoff17 | met |
| Outline | die area 2,968,000 to 2,969,500 um2 | 2,181.60 x 1,360.80 um = 2,968,721 um2 | same | signoff17 | met |
| Static IR drop | 3% per rail | 0.053% VDD, 0.071% VSS | 0.046% VDD, 0.062% VSS | signoff17 | met |
| Coverage | 90% lines and branches | 99.3%, 99.0% | same RTL | signoff17 | met |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | signoff17 | met, survivors listed |
| DRC, LVS | no marker, every pin | DRC 3 of 3 (main and extra rules), LVS 12 of 12 | same layout | signoff17 | met |
| Spare cells | every cell within 300 um of a group, a leaf with two free loads in reach | 52 groups, 264.8 um, fewest free loads 2 | same | route28 final stage | met |
| Sign-off, both configurations | SIGNOFF PASS from a clean checkout | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | signoff17 | closed |
| Own checks | scan shift, X after reset, clock tree, trunk plan, latency, reset networks | all pass | same layout | signoff17 | closed |
| Hand-off views | built and checked | built; no finding in the views check | same views | signoff17 | closed |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 checks, nothing open | SIGNOFF PASS, 31 checks, nothing open | release10 | closed |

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
It runs the unit benches, the reset reach check and the model's tests, checks that design_160.json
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
| `make reset-reach` | the reset reach check of the RTL, in build/reset_reach |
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

- The first global route keeps no track of margin in 23 gcells of the areas
  that `make route-margin` counts on route28, against the target of none: 11
  on Metal2 and 2 on Metal4 in the gap between pairs 0 and 1, 5 on Metal2
  between pairs 2 and 3, 3 on Metal2 in the result gap and 2 on Metal2 in
  the strip. No gcell is over capacity, and route20 had 487 by the same
  count. Release 2.2's two attempts at the margin (route23 left 15) were not
  followed by a third.
- Tracking and idle power are 6.14 and 5.57 mW, within their 12.0 and
  10.0 mW targets but 4.8% and 4.9% above release 2.1's, where release 2.2's
  plan asked for 3%. They are 3.0% above release 2.2's: most of it is
  route28's clock network (clk_core's always-running part and a larger
  clk_smp tree), not the RTL change (doc/integration.rst, section Release
  2.3). No layout was made to take it back.
- The flow reads up to 161 ps less setup than sign-off on some port and scan
  paths of shift_slow among sign-off's 200 worst (none among the 100 worst
  on route28). The SDC's port budgets take their reference register when the
  SDC is read, over every scene loaded, and the flow loads four scenes in one
  session where sign-off times one (runs/corr02_route22.rst).
- The synthesis script cuts the reset pins' paths for synthesis alone,
  because the synthesis tool's layout estimate does not carry the case
  analysis on test_mode through the scan-shift bypass of the reset
  synchronizers and took a path from hresetn as the worst of clk_core
  (tools/README.rst). Layout and sign-off time those paths with the SDC as
  written. The synthesized netlist has 218 cells more than release 2.2's
  for a change of eight flops, which we take for the mapping's spread
  (runs/route28_reset_crossings.rst).
- The reset benches are zero-delay: they model a late reset path by holding
  one register for an edge. The bound of rst_smp_n and hresetn into clk_core
  to one period, which keeps the core's clear within an edge of a toggle
  that the other side cleared, is timed by the SDC and not simulated with
  delays. The hclk-side held data of a command loads on flags that hresetn
  can only clear; the bench does not model the glitch of a state decode that
  this avoids.
- The new benches' limits: block_start_tag_tb writes no two STARTs back to
  back (the bus task leaves an idle cycle), and where its first part fails
  on release 2.2's RTL depends on the harness's clock phases; it covers one
  dwell of one sweep at N = 48 without AUTO_TRACK. block_reset_split_tb does
  not count records or res_epoch pulses in the 16 cycles after a fall, and
  its REF_SAMPLE check cannot see mutant 13 after a multiple of four STARTs.
- core_up in hclk takes the core-up reset synchronizer's output with one
  flop, so that a core reset is seen before any echo that it clears. It is
  the one register that the reset reach check allows: it is the only reader
  of that output, so no two registers can take the fall at different edges,
  but the flop itself has less than a cycle to settle.
- Synthesis maps with the kit's cell Liberty (revision 0.1.4), while the flow
  and sign-off time with the flow scripts' copy (0.1.3); the netlist was kept.
- Hold at the fast corner is +0.075 ns, 5 ps above the flow's aim (the target
  is +0.050 ns).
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
- Six mutants survive the draws of both configurations: four of release
  2.0's, which the design review argues cannot reach a port; the dump
  start's end_now term, which shows only when STOP reaches the core in the
  one cycle that triggers a dump and which mutant_stop_dump_tb catches; and
  the first stage of the clk_core synchronizer of rst_smp_n stuck at 1, which
  shows as a REF_SAMPLE change after rst_smp_n alone and which
  block_reset_split_tb catches. The top testbench is locked, and unit benches
  do not count in the draw.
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
