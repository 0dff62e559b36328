Herneshaw-RNG integration notes
===============================

``rngcorr`` is delivered as one flat hard block with ten SRAM macros inside.
These notes give what the chip needs to place, clock, power and time it. The
ports and their behaviour are in the interface specification, and the reasons
behind the figures below are in the design plan. Release 2.4 is release
2.3's layout, built again from RTL that holds one module to a file (first
section). Release 2.3 mends three faults of release 2.2's RTL on a new
layout, and the second section gives what it changes. Release 2.2 is the
layout before it, made with the flow at sign-off's parasitic corners (third
section), and release 2.1 lowered the power of tracking and idle (fourth
section). Release 2.0, with the same outline, pins and macros, was signed
off as the 160 MHz grade and as the 140 MHz part. What release 2.0 changed
for the chip is in the fifth section, whose figures come from its layout,
run route18, and its sign-off runs. Every figure names the run it comes
from. In the sections after those, run route10 is the layout of release
1.1, and signoff07 is the sign-off run on it. Release 1.2 is route10 with a
metal-only change (run eco01), and every figure that the change does not
move is route10's.

Release 2.4, one module to a file
---------------------------------

Release 2.4 is release 2.3's block and layout, run route28, built again from
RTL in which every file holds one module, and signed off in run signoff17
and released in run release10 at commit f659752, as the 160 MHz grade and as
the 140 MHz part in the same two configurations. Its logic is release
2.3's. The synthesized netlist, the routed DEF and netlist, the feed points
and the hand-off views' LEF, Liberty, netlists and SDC files are release
2.3's byte for byte. The GDS and the SPEF files differ from release 2.3's
only in the dates that their writers stamp into their headers. Sign-off gave
every figure of section Release 2.3, so the ports, registers, timing, power,
clocks and feed points there hold for release 2.4 as they stand.

Release 2.3, START tags and the resets
--------------------------------------

Release 2.3 is a new layout (run route28, signed off in run signoff16 and
released in run release09 at commit 1365922) of release 2.2's block with three faults of its RTL mended,
signed off again as the 160 MHz grade and as the 140 MHz part in the same two
configurations. The outline, pins, macros, power grid and feed points, port
budgets, modes, register map and reset pins are release 2.2's.

================================  =======================  =====================
Figure                            Release 2.2 (route23)    Release 2.3 (route28)
================================  =======================  =====================
Setup at 6.25 ns, slow            +0.373 ns                +0.363 ns
Setup at 7.14 ns, slow            +1.236 ns                +1.226 ns
Hold, every corner and mode       +0.071 ns                +0.075 ns
Sign-off's workload power         22.3 / 21.3 mW           22.3 / 20.7 mW
Tracking, regional gates closed   5.96 mW                  6.14 mW
Idle after reset                  5.41 mW                  5.57 mW
Search                            38.25 mW                 37.98 mW
Search at 140 MHz                 37.34 mW                 37.06 mW
Tracking, regional gates open     52.80 mW                 52.19 mW
Scan shift, 25 MHz                29.42 mW                 29.41 mW
================================  =======================  =====================

What changes for the chip:

- A START now always aligns its search to its own reference sample, and a
  bus reset or a sample-side reset alone acts at one clk_core edge in the
  core (interface specification, sections Samples and the reference sample
  and Resets).
- The core takes a command or a core register read one clk_core cycle later,
  so a core access can wait one hclk cycle more (interface specification,
  section AHB-Lite subordinate).
- The clk_core insertion delay grows by about 0.11 ns, as the table below
  gives, and the chip balances clk_core against it as before (section
  Clocks). The clk_smp and hclk insertion delays in section Clocks are
  route28's.
- rst_smp_n and hresetn now also enter a synchronizer in clk_core as data.
  The constraints bound them into clk_core to one clk_core period from the
  pin, as before, and the chip has to apply the same bound.
- Every hand-off view is built again from the new layout and checked against
  it, with no finding (section Hand-off views).

clk_core insertion delay of release 2.3, from the pin to every flop and SRAM
clock pin, read as for release 2.0:

==================  ======================  ===========================  ===========================
Corner              Port registers, mean    Models, earliest             Models, latest
==================  ======================  ===========================  ===========================
Slow, 1.08 V 125 C  2.31 ns                 2.03 ns                      2.39 ns
Typical             1.48 ns                 1.30 ns                      1.55 ns
Fast, 1.32 V -40 C  1.02 ns                 0.90 ns                      1.07 ns
==================  ======================  ===========================  ===========================

The port-register figures are sign-off's mean arrival at the registers
behind the clk_core ports, with its 5% derate (run signoff16). The model
figures are min_clock_tree_path and max_clock_tree_path of the clk_core pin
in the functional models of route28, at the smallest input slew. On the
extracted wires without derate the flops spread over 0.241 ns at slow and
0.104 ns at fast, and all sinks over 0.362 and 0.166 ns (balance stage of
route28).

Tracking and idle draw 0.17 and 0.16 mW more than in release 2.2, 3.0% each.
In tracking 0.09 mW of it is in clk_core's always-running clock network,
0.04 mW in clk_smp's tree, whose insertion grew from 0.70 to 0.87 ns at slow,
and 0.04 mW in registers (power bench on route23 and route28 at typical).

Release 2.2, the flow at sign-off's corners
-------------------------------------------

Release 2.2 is a new layout of release 2.1's block (run route23, signed off
in run signoff15 and released in run release08 at commit c10ba2a), signed off again as the 160 MHz grade
and as the 140 MHz part in the same two configurations. The layout flow now
times and repairs at the parasitic corners that sign-off uses, so the
block's timing is sign-off's from the first stage on, and the setup margin at
6.25 ns is back above 0.3 ns. Nothing changes at the ports. The function,
register map, outline, pins, macros, power grid and feed points, constraints,
port budgets, modes and resets are release 2.1's.

================================  =======================  =====================
Figure                            Release 2.1 (route20)    Release 2.2 (route23)
================================  =======================  =====================
Setup at 6.25 ns, slow            +0.142 ns                +0.373 ns
Setup at 7.14 ns, slow            +1.005 ns                +1.236 ns
Hold, every corner and mode       +0.060 ns                +0.071 ns
Sign-off's workload power         21.9 / 21.0 mW           22.3 / 21.3 mW
Tracking, regional gates closed   5.86 mW                  5.96 mW
Idle after reset                  5.31 mW                  5.41 mW
Search                            37.80 mW                 38.25 mW
Search at 140 MHz                 36.91 mW                 37.34 mW
Tracking, regional gates open     52.93 mW                 52.80 mW
Scan shift, 25 MHz                29.87 mW                 29.42 mW
================================  =======================  =====================

What changes for the chip:

- The clk_core insertion delay changes with the new tree, as the table below
  gives, and the chip balances clk_core against it as before (section
  Clocks).
- Every hand-off view is built again from the new layout and checked
  against it (section Hand-off views). The parasitic views keep their
  meaning: rngcorr_rcmax.spef and rngcorr_rcmin.spef are the nominal
  extraction with capacitance scaled by 1.12 and 0.88, and the nominal
  extraction is now OpenROAD's, the one that sign-off runs. The timing
  models read the flow scripts' copy of the cell Liberty, as sign-off does.
- The scan chains are traced again on the new layout and shift without a
  wrong bit (scan-shift check).

clk_core insertion delay of release 2.2, from the pin to every flop and SRAM
clock pin, read as for release 2.0:

==================  ======================  ===========================  ===========================
Corner              Port registers, mean    Models, earliest             Models, latest
==================  ======================  ===========================  ===========================
Slow, 1.08 V 125 C  2.19 ns                 1.89 ns                      2.23 ns
Typical             1.41 ns                 1.22 ns                      1.44 ns
Fast, 1.32 V -40 C  0.97 ns                 0.85 ns                      1.02 ns
==================  ======================  ===========================  ===========================

The port-register figures are sign-off's mean arrival at the registers
behind the clk_core ports, with its 5% derate (run signoff15). The model
figures are min_clock_tree_path and max_clock_tree_path of the clk_core pin
in the functional models of route23, at the smallest input slew, and the
views check found nothing on them. On the extracted wires without derate
the flops spread over 0.184 ns at slow and 0.101 ns at fast, and all sinks
over 0.345 and 0.173 ns (balance stage of route23).

Release 2.1, power in tracking and idle
---------------------------------------

Release 2.1 is a new layout of release 2.0's block (run route20, signed off in runs signoff13 and release07),
signed off again as the 160 MHz grade and as the 140 MHz part in the same
two configurations. Clock gates inside the block now stop whole units and
register groups while they have nothing to do, so that far fewer flops see
clk_core in tracking and idle. Nothing changes at the ports. Every port and
register behaves as in release 2.0, cycle for cycle, and the register map
stays revision 0x02 (interface specification, section Revisions). The
outline, the pins, the macros, the power grid and its feed points, the
constraints, the port budgets, the modes and the resets are release 2.0's.

The power of each operating state, measured as in section Power by operating
state, at 160 MHz and the typical corner unless noted, in mW:

===================================  =====================  ====================  ============
State                                Release 2.0 (route18)  Release 2.1           Target
===================================  =====================  ====================  ============
Search                               57.4                   37.8                  at most 57.4
Tracking, regional gates closed      23.5                   5.9                   at most 12.0
Tracking, regional gates held open   72.8                   52.9
Idle after reset                     23.2                   5.3                   at most 10.0
Scan shift, 25 MHz                   29.6                   29.8
Search at 140 MHz                    54.1                   36.9
Sign-off's workload power            47.5                   21.9                  no higher
===================================  =====================  ====================  ============

The power bench now also counts the edges that each gate passes in every
state and fails a state in which a gate passes an edge that the state's
events do not call for. With the regional gates held open, the peak search's
gate opens too, because its enable follows the dump gates' retiming flops,
whose nets the force sets.

What changes for the chip:

- The clk_core insertion delay changes with the gates and the padding below
  them, as the table below gives. The chip balances clk_core against it as
  before (section Clocks).
- scan_en holds all 47 clock gates of the block open in scan shift, the
  seventeen regional gates and the 30 new ones. The scan chains are traced
  again on the new layout (chain 0 holds 1,087 flops and chains 1 to 7 hold 1,088 each, 8,703 on
  clk_core, chain 8 holds 183 and chain 9 321, and each shifts without a
  wrong bit in the scan-shift check).
- Every hand-off view is built again from the new layout and checked
  against it (section Hand-off views). The abstract keeps release 2.0's
  outline, pins and straps, and the constraints are unchanged.

clk_core insertion delay of release 2.1, from the pin to every flop and SRAM
clock pin, read as for release 2.0 in the next section:

==================  ======================  ===========================  ===========================
Corner              Port registers, mean    Models, earliest             Models, latest
==================  ======================  ===========================  ===========================
Slow, 1.08 V 125 C  2.37 ns                 1.94 ns                      2.41 ns
Typical             1.52 ns                 1.21 ns                      1.50 ns
Fast, 1.32 V -40 C  1.05 ns                 0.81 ns                      1.00 ns
==================  ======================  ===========================  ===========================

The port-register figures are sign-off's mean arrival at the registers
behind the clk_core ports, with its 5% derate (run signoff13). The model
figures are min_clock_tree_path and max_clock_tree_path of the clk_core pin
in the functional models of route20, at the smallest input slew, and the
views check found nothing on them.

On the extracted wires without derate, the flops spread over 0.236 ns at
slow and 0.102 ns at fast, and all sinks over 0.402 and 0.173 ns, in the
balance stage's report on the extracted wires of route20.

Release 2.0 and the 160 MHz grade
---------------------------------

Release 2.0 is one layout, built with clk_core at 6.25 ns. It is delivered in
two grades that differ only in the clk_core period that the chip may run:

============================  ==============  ======================================
Grade                         clk_core        Sign-off configuration
============================  ==============  ======================================
160 MHz grade                 6.25 ns         signoff/rngcorr_160.toml
140 MHz part                  7.14 ns         signoff/rngcorr.toml
============================  ==============  ======================================

Constraints. The functional constraints (constraints/rngcorr_func.sdc) take
clk_core's period from the environment variable CORE_PERIOD_NS: 6.25 for the
160 MHz grade, which is also the default, and 7.14 for the 140 MHz part. The
bounds that follow from the period are computed from it, so the chip must
read the file with the variable set for the grade it builds, or take the
written views below, in which the period is already fixed.

=============================================  ==============  ==============
Bound derived from the period                  140 MHz part    160 MHz grade
=============================================  ==============  ==============
clk_core setup uncertainty (3%)                0.2142 ns       0.1875 ns
Scan ports in the functional mode (40%)        2.856 ns        2.5 ns
Crossings into clk_core, rst_core_n and        7.14 ns         6.25 ns
rst_smp_n into clk_core (max delay)
hresetn into clk_core (9 ns plus a period)     16.14 ns        15.25 ns
=============================================  ==============  ==============

The hand-off views carry the functional constraints once for each grade
(rngcorr_func_160.sdc and rngcorr_func_140.sdc) and the scan shift
constraints once (rngcorr_shift.sdc), which do not depend on the grade. The
Liberty models are written at 6.25 ns. Their arcs do not depend on the
period, except the least period of clk_core, which takes in the 160 MHz
grade's setup uncertainty, and the views check holds every other arc to the
routed timing under both functional files.

What stays as it was. The outline, the pins with their sides, order and
layers, the macros and their orientation, the port budgets in ns, the
modes, the resets and their minimum lengths, and every latency at the ports
in clk_core cycles are release 1.2's. The block's function is release 1.2's,
with register map revision 0x02 now in the RTL (interface specification,
section Revisions): a driver written for revision 0x01 sees a reserved
address end in ERROR instead of reading 0.

What changes:

- The TopMetal1 supply straps stand 100.8 um apart instead of 50.4 um,
  because their via stacks took half the vertical tracks of a column through
  the dump strip. The supply pins of the abstract change with them, and so do
  the feed points where the chip's TopMetal2 straps cross ours. The VDD
  straps stand at x = 30.16 um and every 100.8 um after it, and the VSS
  straps 50.4 um east of them. With the chip's straps assumed at y = 25 um
  and every 100 um after it for VDD, and 50 um higher for VSS, that gives
  308 VDD and 273 VSS feed points, which the sign-off configuration's
  feed-point list holds.
- The clk_core insertion delay changes with the new tree, and each SRAM clock
  pin now leads the flops that take its data by about 0.25 ns on purpose, so
  the spread over all sinks is wider than over the flops.
- The scan chains are traced again on the new layout. Chains 0 to 6 hold
  1,085 flops each and chain 7 holds 1,086 (8,681 on clk_core), chain 8
  holds 183 and chain 9 321.
- rst_smp_n and scan_in[8] now enter through a port buffer each, like every
  other data input, so each pin's load is one buffer input.
- The block holds 53 groups of spare cells (954 cells with their tie
  cells), and each group has a leaf net of its clock with at least two free
  loads within 300 um.

clk_core insertion delay of release 2.0, from the pin to every flop and SRAM
clock pin, as in section Clocks:

==================  ======================  ===================  =====================
Corner              Port registers, mean    Models, earliest     Models, latest
==================  ======================  ===================  =====================
Slow, 1.08 V 125 C  2.59 ns                 2.13 ns              2.63 ns
Typical             1.66 ns                 1.33 ns              1.62 ns
Fast, 1.32 V -40 C  1.14 ns                 0.89 ns              1.09 ns
==================  ======================  ===================  =====================

The port-register figures are sign-off's mean arrival at the registers behind
the clk_core ports, with its 5% derate, the same in both configurations (run
signoff11). The model figures are min_clock_tree_path and
max_clock_tree_path of the clk_core pin in the functional models that
signoff11 wrote, read at the smallest input slew as in section Clocks. On
the extracted wires without derate, the trunk plan gives 2.19 to 2.61 ns at
slow and 0.95 to 1.14 ns at fast. The models characterize an
input's setup with every other data input at the cells' slew limit
(2.507 ns), the worst slew that the chip may drive, and its hold with them
at zero. Where inputs meet in a gate the slower slew carries on, so the
models' setup on the address decode (ahb_haddr[7] to [9]) stands up to
17.6 ps above flat timing with every input sharp at slow, 14.1 ps at
typical and 9.0 ps at fast: margin on the chip's side. The views check
times its reference in the same way; in run signoff11 every setup and hold
arc of the six models agrees with it within 0.1 ps.

The flops spread over 0.194 ns at slow and 0.095 ns at fast, and all sinks
over 0.417 and 0.188 ns, in the balance stage's report on the extracted
wires without derate. The SRAM clock pins make the difference, since they
lead their flops on purpose. Sign-off gives a clock skew of 0.252 ns, and a
clk_core skew of 0.108 ns over the 87 registers behind the clk_core ports at
slow, the same in both configurations, since the clock arrival does not
depend on the period.

The power of each operating state on release 2.0's layout (run signoff11,
typical corner, gate-level activity of the routed netlist) is: search
57.4 mW, tracking 23.5 mW with the regional gates closed and 72.8 mW with
them held open, idle after reset 23.2 mW and scan shift 29.6 mW at 160 MHz.
The search workload takes 54.1 mW at 140 MHz. The tables in section Power by
operating state are release 1.1's, at 140 MHz.

Sign-off's workload power at the typical corner, over the testbench's whole
workload run, is 47.5 mW at 6.25 ns, 16.5 mW of it in the clock, and 43.3 mW
at 7.14 ns, 14.9 mW of it in the clock (run signoff11). The static IR drop of
the block alone, with ideal supplies at the feed points, is 0.081% (0.97 mV)
on VDD and 0.072% (0.86 mV) on VSS with the 160 MHz workload, and 0.071%
(0.85 mV) and 0.063% (0.76 mV) with the 140 MHz one.

Release 1.2
-----------

Release 1.2 carries register map revision 0x02 (interface specification,
section Revisions): a transfer to a reserved address gets the two-cycle ERROR
and has no effect, IRQ_STATUS[6] BUS_ERROR records every ERROR response and
IRQ_ENABLE[6] lets it drive ``ahb_irq``, and ID[15:8] reads 0x02. A driver
can tell the revisions apart by ID. A driver written for 0x01 sees one
difference: a reserved address that it read as 0 now ends in ERROR.

The change is made in metal on release 1.1's base layers, so the block's
outline, pins, abstract, power grid and cell placement are release 1.1's. The
masks Metal1, Via1, Metal2, Via2 and Metal3 change; Cont and Metal4 up, with
their vias, do not. Two spare flops now stand on hclk, 321 clock sinks in
place of 319, and the hclk insertion at slow is 0.374 to 0.512 ns (skew 0.137
ns) against 0.496 to 0.501 ns before, in the flow's clock report. The two
flops are in no scan chain, so the chains keep their lengths. The AHB inputs
keep their budget with about 1.1 ns less slack at the transfer state, and
every other port is as it was. The views of release 1.2 come from the
patched layout and are checked against it as release 1.1's are. They, and the
generated list of the spare cells left after the change, are built from
release 1.2's own commit (4832aba), which keeps the patch and its make rules.

Outline
-------

The die is 2,181.60 x 1,360.80 um (2,968,721 um2, 1.603:1), with the core
2,141.28 x 1,323.00 um inside a 20.16 um margin on the west and east and
18.90 um on the south and north. The outline was fixed at RTL freeze. The
abstract (rngcorr.lef of the hand-off views) gives the exact pin shapes.

Pins
----

All signal pins sit on the die edge, on Metal3 on the west and east edges and
on Metal2 on the south edge, at a pitch of at least 0.84 um. The north edge
has no pins.

=============  ====================  ==========================================================  =====
Edge           Span (um)             Ports                                                       Pins
=============  ====================  ==========================================================  =====
West, south    y 37.8 to 38.6        clk_core, rst_core_n                                        2
West, north    y 1,147 to 1,180      clk_smp, rst_smp_n, smp_i[7:0], smp_q[7:0], smp_valid       19
South, west    x 40 to 1,091         hclk, hresetn and the AHB-Lite ports (52 in, 35 out)        89
South, east    x 1,091 to 2,145      test_mode, scan_en, scan_in[9:0], scan_out[9:0]             22
East           y 641 to 720          res_ready, res_valid, res_data[63:0], res_epoch             67
=============  ====================  ==========================================================  =====

The sample port faces the 60 um gap between the code bank and the sample
buffer, where its capture registers lie. The result pins leave through the gap
between the second and third bank pairs, towards the ranging processor, and
clk_core sits at the south-west corner, next to the chip's clock pad.

Clocks
------

==========  =========  ==========  ================================================
Clock pin   Period     Limits      Insertion delay to registers and SRAMs (ns)
==========  =========  ==========  ================================================
clk_core    7.14 ns    3.0, 0.6    See the table below, and release 2.0 above
clk_smp     83.333 ns  2.7, 0.5    At most 0.87 slow, 0.55 typical, 0.37 fast
hclk        20 ns      2.7, 0.5    At most 0.52 slow, 0.33 typical, 0.22 fast
==========  =========  ==========  ================================================

The limits are the specification's insertion delay and skew. The three clocks
are asynchronous to each other, and the block needs no phase relation between
them. In scan shift all three pins run at 25 MHz.

The chip balances clk_core against its other clk_core blocks with the insertion
delay below, from the pin to every flop and SRAM clock pin. Sign-off gives the
mean arrival at the registers behind the ports, with its 5% derate (run
signoff07). The Liberty models give the earliest and latest arrival without
derate as min_clock_tree_path and max_clock_tree_path of the clk_core pin,
leaving out the chip's own driver.

==================  ======================  ===================  =====================
Corner              Port registers, mean    Models, earliest     Models, latest
==================  ======================  ===================  =====================
Slow, 1.08 V 125 C  2.33 ns                 1.94 ns              2.31 ns
Typical             1.50 ns                 1.21 ns              1.44 ns
Fast, 1.32 V -40 C  1.04 ns                 0.81 ns              0.96 ns
==================  ======================  ===================  =====================

The model figures are read at the smallest input slew of their tables, from
the models of run route10 in the functional mode (the shift models give the
same). They are taken on the models' own parasitics, whose slow and fast
corners scale the capacitance by 1.12 and 0.88 (section Hand-off views), so
they run later at slow and earlier at fast than sign-off's, which extracts
each corner itself. The chip should balance against the model of the corner
it times.

Inside the block clk_core runs on a planned trunk: from the pin to a hub in
the middle of the array, then to seventeen regional clock gates and twelve
ungated taps, each padded so that all of them land in one band. The trunk plan
(the generated document "Clock trunk plan") gives every trunk point, buffer and
gate with its insertion delay, skew and enable slack per region, in both modes
at the slow and fast corners. The padding is set once more on the routed
layout from the extracted wires. Sign-off measures a clk_core skew of 0.16 ns
(signoff07), and the trunk plan gives a spread of 0.228 ns at slow and
0.072 ns at fast over the flops, and of 0.314 and 0.125 ns over all sinks.
The SRAM clock pins run 0.15 to 0.2 ns ahead of the flops beside them, by
design, which makes the difference.

Resets
------

==========  ===========  ===============================================================
Reset       Minimum low  Release
==========  ===========  ===============================================================
rst_core_n  400 ns       Any time. The core leaves reset two clk_core edges after the
                         pin rises.
rst_smp_n   400 ns       Any time. The sample side leaves reset two clk_smp edges after
                         the pin rises.
hresetn     100 ns       On a rising edge of hclk, as AHB-Lite requires. It acts
                         directly in the hclk domain.
==========  ===========  ===============================================================

All three are active low and asserted asynchronously, and each can be used
alone, in any order. Inside the block each is released through a synchronizer
in every clock that it clears, and the hclk side takes hresetn directly. After
power-up rst_core_n must be pulsed before software uses the core registers,
which then report CORE_RESET. After rst_smp_n the search or track in progress
has ended, and software must write START again. The effect of each reset is
given in the interface specification, section Resets. In the constraints the
reset inputs are bounded by set_max_delay without clock latency and have no
hold check, and the chip has to apply the same bounds, since a timing model
cannot carry them (its models give these pins ordinary recovery and removal
checks).

Test mode and scan
------------------

test_mode is static. It is low in functional operation and high for scan,
where every reset acts at its pin without a synchronizer. scan_en is high only
while the chains shift, and it also holds the seventeen regional clock gates
open. Both must be held low in functional operation.

The ten chains run from scan_in[k] to scan_out[k], on rising edges, and each
stays in one clock domain. Shift runs at 40 ns on all three clocks (mode
``shift``), and the scan ports are budgeted at up to 40% of that period for
input and output delay. The project's scan shift check (make own-checks)
flushes every chain through the routed netlist.

=========  =========  ======
Chains     Clock      Flops
=========  =========  ======
0 to 7     clk_core   998
8          clk_smp    183
9          hclk       319
=========  =========  ======

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 3.2 um wide at
a 50.4 um pitch in release 1.x and 100.8 um in release 2.0, which run north
to south over the whole core, and the
vertical sides of its TopMetal1 ring. Signals use Metal2 to Metal5. The grid
uses Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs only, and a
ring on Metal5 and TopMetal1. Nothing of the block is drawn on TopMetal2 or
TopVia2, so the chip can route TopMetal2 over the whole block under its own
rules, and the abstract has no obstruction there. The chip's TopMetal2 straps
must keep the kit's TopMetal2 spacing to each other; the block adds no shape
that they have to keep clear of.

The block's static IR drop was judged with ideal supplies at the feed points
where the chip's TopMetal2 straps are assumed to cross the block's TopMetal1
straps: horizontal straps at a 100 um pitch, about 13 over the block's height,
which gives 602 VDD and 546 VSS feed points in release 1.x and 308 and 273 in
release 2.0 (the sign-off configuration's feed-point list holds them). The chip's straps must cross at that pitch or closer. The drop
of the block alone is 0.51 mV (0.042%) in run signoff07, and the chip's own
drop down to the feed points comes on top of it and must be budgeted at the
chip level. Sign-off's workload run draws 41.6 mW at the typical corner,
14.2 mW of it in the clock, with the SRAMs' own Liberty power tables. That is
the average over the whole run. The next section gives each operating state.

Power by operating state
------------------------

The block's power is mostly clk_core, and how much of it depends on whether
the array runs. We measured five operating states on the routed layout of run
route10 (release 1.1), in the sign-off run signoff06. Search draws 52.8 mW at the typical corner and tracking
19.6 mW, and in tracking the seventeen regional gates save 42.0 mW.

Each figure comes from a window of a gate-level simulation of the routed
netlist, scan included, with the kit's cell and SRAM models and no delays. A
testbench of its own (signoff/power_tb.sv) drives the ports with the workload
case of the top-level testbench, the same sample stream and configuration as
the sustained workload run, and checks from the ports and the gate pins that
the block is in the state it claims. A run that ends in another state fails.
Each run dumps every net of the block over its window. The router then reads
the window with the Liberty of one corner, the block's extracted parasitics and
the SDC of the mode (``func``, or ``shift`` for scan), and reports power in the
groups of its own power report. The typical corner takes the flow's nominal
extraction. The slow corner takes the same extraction with the capacitance
scaled by 1.12, as the hand-off views do. The dump holds every net and port of the
netlist, and in every window the router found activity for all 194,619 of its
pins. A window that annotates fewer than 95% of them fails.
``make power-states`` runs it all in about ten minutes on four threads and
writes the tables to build/power/.

=========================  =================================================================  ===========
State                      Run and checks                                                     Window
=========================  =================================================================  ===========
Search                     START on the workload case. The window holds the replays of        42.7 us
                           searched blocks 10 and 11. STATUS reads search before and after
                           it, STAT_REPLAYS rises by 20 across it, every gate passes edges,
                           and the dwell's peak record that follows equals the case's.
Tracking, gates closed     The same run, from one block after the hand-over (searched blocks  42.7 us
                           16 and 17). STATUS reads tracking before and after, res_epoch
                           pulses once for each of the case's 8 epochs in the window, every
                           record equals the case's, every gate enable stays low and no gate
                           passes an edge.
Tracking, gates held open  The same run, with the GATE pin of all seventeen gate cells        42.7 us
                           forced to 1 shortly before the window. Every gate then passes
                           every clk_core edge, and tracking still gives the case's epochs
                           and records.
Idle after reset           All resets released and nothing written. Random samples stream in  42.7 us
                           on the sample port, and the window starts at the 512th sample.
                           STATUS reads idle, the result port stays quiet and no gate passes
                           an edge.
Scan shift                 test_mode and scan_en high, resets inactive, all three clocks at   80.0 us
                           40 ns and in phase, random scan_in. After 1,100 cycles that fill
                           every chain, the window holds 2,000 shift cycles, in which every
                           chain must carry scan_in to scan_out at its traced length and
                           every gate passes every edge.
=========================  =================================================================  ===========

The force on the gates' enable pins is used only for this measurement, which
is not a functional test. No function of the block holds the gates open in
tracking, and the force shows what the gating saves there.

At the typical corner (1.20 V, 25 C, nominal RC), in mW:

=========================  =============  =========  =====  =====  =====
State                      Clock network  Registers  Logic  SRAMs  Total
=========================  =============  =========  =====  =====  =====
Search                             22.68      24.55   4.70   0.82  52.75
Tracking, gates closed             10.14       9.08   0.23   0.11  19.56
Tracking, gates held open          28.85      29.17   3.46   0.11  61.59
Idle after reset                   10.14       8.97   0.06   0.11  19.29
Scan shift, 25 MHz                  5.35      14.26   5.08   3.96  28.65
=========================  =============  =========  =====  =====  =====

At the slow corner (1.08 V, 125 C, capacitance scaled by 1.12), in mW:

=========================  =============  =========  =====  =====  =====
State                      Clock network  Registers  Logic  SRAMs  Total
=========================  =============  =========  =====  =====  =====
Search                             18.18      20.08   3.84   0.69  42.79
Tracking, gates closed              8.15       7.25   0.20   0.10  15.71
Tracking, gates held open          23.14      23.70   2.79   0.10  49.73
Idle after reset                    8.15       7.17   0.07   0.10  15.49
Scan shift, 25 MHz                  4.29      12.32   4.19   3.25  24.06
=========================  =============  =========  =====  =====  =====

The slow corner draws less than the typical one because its supply is 10%
lower. Its totals are 0.80 to 0.84 of the typical ones, close to the square of
the supply ratio (0.81) despite the larger capacitance, and leakage is a small part of it
even at 125 C.

The four groups are those of the router's power report. The clock network is
the clock buffers and inverters and the regional gates. Registers are the
flip-flops, including the internal power of their own clock pins, logic is the
rest of the standard cells, and SRAMs are the ten macros. A net's switching
power counts with the cell that drives it.

=========================  ========  =======  ====  =====  ========  =======  ====  =====
By clock domain (mW)       Typical                         Slow
-------------------------  ------------------------------  ------------------------------
State                      clk_core  clk_smp  hclk  Other  clk_core  clk_smp  hclk  Other
=========================  ========  =======  ====  =====  ========  =======  ====  =====
Search                        51.90     0.15  0.69   0.01     42.11     0.12  0.55   0.01
Tracking, gates closed        18.72     0.15  0.69   0.00     15.03     0.13  0.55   0.00
Tracking, gates held open     60.73     0.15  0.69   0.01     49.04     0.13  0.55   0.01
Idle after reset              18.44     0.16  0.69   0.00     14.81     0.13  0.55   0.00
Scan shift, 25 MHz            27.32     0.47  0.74   0.12     22.93     0.40  0.62   0.11
=========================  ========  =======  ====  =====  ========  =======  ====  =====

The split by clock is approximate. Each clock is walked from its pin through
its buffers, inverters and gates. Clock cells, registers and SRAMs count under
the clock that reaches them, and the sample buffer, which has both, counts
under clk_core, whose port reads each word ten times for every write. A logic
cell counts under the clock of the registers, SRAM ports and gate enables that
it feeds, found by walking back from their data pins, and is shared equally
where it feeds more than one clock. Other is logic that feeds none of them.
The script checks that the split adds up to the report's groups within 0.2%.

In tracking the array, the dump logic and the code generator stop. What is
left is almost all clk_core: the trunk up to the gates, the ungated leaves and
the clock pins of the ungated third of the clk_core flops (the design plan
counts 65.2% of them behind the gates in its section Clock gating). Tracking
itself adds only
0.3 mW to the idle state. The gates' saving in tracking is the difference of
the two tracking runs:

=======  ==========  ============  ======  =====
Corner   Gates open  Gates closed  Saving  Share
=======  ==========  ============  ======  =====
Typical       61.59         19.56   42.03    68%
Slow          49.73         15.71   34.02    68%
=======  ==========  ============  ======  =====

In scan shift the SRAMs draw more than in search (3.96 against 0.82 mW at the
typical corner), because their inputs come from scan flops and change on
every shift cycle.

Sign-off's own power check (41.6 mW, 14.2 mW of it in the clock network, run
signoff07) uses the testbench's workload run over its whole length, about
824 us, in the functional mode at the typical corner. That run holds the
reset, the search of 13 blocks, the hand-over, tracking and the testbench's
readback of every accumulator. Its figure is therefore an average over
several states and matches none of the rows above, and it lies between the
tracking and search figures. Its split by group differs from ours (registers
25.5 mW, logic 1.7 mW). Sign-off takes its activity from its own simulation of
that run, which we did not repeat here.

What the figures leave out or estimate:

- Glitch power. The simulation has no delays, so a net changes at most once
  at a clock edge. The hazards that real delays cause, mostly in the array's
  adders during search, are not counted.
- The SRAMs' power comes from their Liberty power tables alone, so the SRAM
  column is an estimate.
- The parasitics rest on the flow's extraction rules, which are nominal only.
  The slow corner's capacitance is scaled from them, as for the hand-off
  views, and is an estimate.
- The simulation has four states, and signals that stay unknown count as quiet.
  Counted once on release 1.0's layout (route06), 804 of the 52,813 signals
  in the dump stayed unknown through the search window, 32 through the
  tracking and shift windows and 5,992 through the idle one, which follows
  straight on power-up. Only in scan shift do signals change to or from
  unknown inside a window: 352 of them, the outputs of SRAM words that were
  never written, make 0.1% of the window's changes.
- The ports are driven ideally, so the chip's drivers and its clock buffer
  ahead of the pin are not counted.
- The idle state streams samples. With the sample port quiet, the clk_smp
  column would be lower.
- Each state is one window of one case. The search window lies inside a
  dwell, so the peak search at a dwell's end is left out.

Port budgets
------------

The block was signed off against these budgets, in the functional mode.

=================================  =========  ===============  ================
Ports                              Clock      Input max (ns)   Output max (ns)
=================================  =========  ===============  ================
smp_i, smp_q, smp_valid            clk_smp    37.0
ahb_* inputs and outputs           hclk       9.0              10.0
hresetn                            hclk       9.0
res_ready                          clk_core   2.5
res_valid, res_data, res_epoch     clk_core                    2.9
=================================  =========  ===============  ================

The minimum input and output delays are 0. Every input is assumed driven by
sg13g2_buf_4, and every output is loaded with 10 fF. In the shift mode every
port takes up to 40% of the 40 ns period.

Spare cells
-----------

The block holds 49 groups of spare cells for a fix in the metal layers alone,
882 cells in all. Each group has two flops with reset (sg13g2_dfrbp_1), two
NAND2, two NOR2, a mux, an AOI21, an OAI21, an XOR2, an XNOR2, two inverters,
a buffer and four tie cells. The groups stand in every region of the block,
in proportion to its logic and with every standard cell within 300 um of a
group, and they are fixed in place. The generated document "Spare cells"
(doc/spare_cells.rst, written from the routed database by ``make
spare-inventory``) lists every spare with its cell, location, region, clock
and the tie cell that holds its inputs. Sign-off holds that document to the
layout.

Every input of a spare has a wire of its own from one of its group's tie
cells (sg13g2_tielo), so a fix cuts the branch of each input it uses and
leaves the others tied. Outputs are open. The combinational spares, the tie
cells and the tie nets are dont_touch. The spare flops have D, CLK and
RESET_B tied low, so they are held in reset, unclocked and outside every
clock tree and scan chain. A fix that uses one connects its clock pin to a
leaf net of the clock in the inventory's clock column with a free load, and
its reset pin to that clock's reset network, and the flop then stays out of
scan. From release 2.0 on, every group has a leaf of its clock with two free
loads within 300 um. The
plan's section Spare cells gives the reasons for the mix and the reach.

Hand-off views
--------------

``make views`` builds the views below from the signed-off routed database into
build/views/ and checks each of them against the layout. They are built, not
committed.

=======================  ===============================================================
View                     Content
=======================  ===============================================================
rngcorr.gds              The layout as signed off, cells and SRAMs merged
rngcorr.lef              Abstract: outline, pins, VDD and VSS straps, obstructions on
                         Metal1 to Metal5 and TopMetal1, nothing on TopMetal2
rngcorr_MODE_CORNER.lib  Timing models for ``func`` and ``shift`` at the slow, typical
                         and fast corners (six files)
rngcorr.v, rngcorr_pg.v  Routed netlist with scan, without and with supply connections
rngcorr_rc*.spef         Parasitics at three RC corners
rngcorr_func_160.sdc,    The block's constraints as the chip reads them: the
rngcorr_func_140.sdc,    functional mode with clk_core at 6.25 ns and at 7.14 ns
rngcorr_shift.sdc        (release 2.0), and scan shift. Release 1.x has one
                         rngcorr_func.sdc at 7.14 ns.
=======================  ===============================================================

Each timing model is written in a session of its own, with only its corner's
libraries loaded, from the block's SDC without set_driving_cell, so that no
arc takes in a driver's delay. Setup and hold at the inputs include the
block's 5% derate. Clock uncertainty and path exceptions are the chip's to
apply. The views check compares each model's arcs with the routed timing at
the same corner and mode within 5 ps plus 0.5%, an input's setup and hold
timed with the other data inputs' late slew at the cells' slew limit and
their early slew at zero, as the models are characterized.

What was run and what was not
-----------------------------

- Timing was signed off at the slow and fast corners, and reported at the
  typical one, in both modes, on the block's own extraction. The SRAMs have
  Liberty at every corner. The fast SRAM view is characterized at -55 C, the
  cells' at -40 C.
- The RC corners of the SPEF views are the flow's nominal extraction with the
  capacitance scaled by 1.12 and 0.88, the spread of the kit's maximum and
  minimum rule sets. No separate extraction was run at those corners, so the
  rcmax and rcmin figures are estimates.
- IR drop was judged statically with ideal supplies at the assumed feed
  points. The chip's grid and its dynamic drop were not analysed.
- DRC and LVS were run on the block's GDS by sign-off, with the SRAMs as the
  kit's black boxes. Nothing was run at the chip level.
- The power of each operating state comes from zero-delay gate-level
  activity of single windows, so glitch power is left out, and the SRAMs'
  share rests on their Liberty tables alone.
- The spare cells were counted and measured by the flow's own check and
  passed sign-off's structure, equivalence, RTL, gate-level simulation, LVS
  and crossings checks as placed. Release 1.2's metal-only change took 18 of
  them, and its layout was signed off in its own configuration with the
  frozen check against release 1.1's layout.
- The abstract was read back against the DEF and GDS by the views check. Its
  use in a chip-level route was tried once on a test top outside the project,
  which routed to res_data[0], ahb_haddr[0] and clk_core without violations.
