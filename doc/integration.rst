Herneshaw-RNG integration notes
===============================

``rngcorr`` is delivered as one flat hard block with ten SRAM macros inside.
These notes give what the chip needs to place, clock, power and time it. The
ports and their behaviour are in the interface specification, and the reasons
behind the figures below are in the design plan. Every figure names the run
it comes from. Run route06 is the layout of release 1.0, and signoff05 is the
sign-off run on it.

Outline
-------

The die is 2,181.60 x 1,360.80 um (2,968,757 um2, 1.603:1), with the core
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
clk_core    7.14 ns    3.0, 0.6    See the table below
clk_smp     83.333 ns  2.7, 0.5    At most 1.02 slow, 0.63 typical, 0.42 fast
hclk        20 ns      2.7, 0.5    At most 0.49 slow, 0.31 typical, 0.21 fast
==========  =========  ==========  ================================================

The limits are the specification's insertion delay and skew. The three clocks
are asynchronous to each other, and the block needs no phase relation between
them. In scan shift all three pins run at 25 MHz.

The chip balances clk_core against its other clk_core blocks with the insertion
delay below, from the pin to every flop and SRAM clock pin. Sign-off gives the
mean arrival at the registers behind the ports, with its 5% derate (run
signoff05). The Liberty models give the earliest and latest arrival without
derate as min_clock_tree_path and max_clock_tree_path of the clk_core pin,
leaving out the chip's own driver.

==================  ======================  ===================  =====================
Corner              Port registers, mean    Models, earliest     Models, latest
==================  ======================  ===================  =====================
Slow, 1.08 V 125 C  2.34 ns                 1.94 ns              2.34 ns
Typical             1.50 ns                 1.21 ns              1.46 ns
Fast, 1.32 V -40 C  1.04 ns                 0.81 ns              0.98 ns
==================  ======================  ===================  =====================

The model figures are read at the smallest input slew of their tables, from
the models of run route06 in the functional mode (the shift models give the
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
at the slow and fast corners. Sign-off measures a clk_core skew of 0.18 ns
(signoff05). The SRAM clock pins run 0.15 to 0.2 ns ahead of
the flops beside them, by design, and the replay region about 0.2 ns ahead of
the others, which the trunk plan's all-sink spread of 0.45 ns shows.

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
a 50.4 um pitch, which run north to south over the whole core, and the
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
which gives 602 VDD and 546 VSS feed points (the sign-off configuration's feed-point list
holds them). The chip's straps must cross at that pitch or closer. The drop
of the block alone is 0.43 mV (0.036%) in run signoff05, and the chip's own
drop down to the feed points comes on top of it and must be budgeted at the
chip level. The workload run draws 41.4 mW at the sign-off corner, 14.1 mW of
it in the clock, with the SRAMs' own Liberty power tables.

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
rngcorr_func.sdc,        The block's constraints of each mode, as the chip reads them
rngcorr_shift.sdc
=======================  ===============================================================

Each timing model is written in a session of its own, with only its corner's
libraries loaded, from the block's SDC without set_driving_cell, so that no
arc takes in a driver's delay. Setup and hold at the inputs include the
block's 5% derate. Clock uncertainty and path exceptions are the chip's to
apply. The views check compares each model's arcs with the routed timing at
the same corner and mode within 5 ps plus 0.5%.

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
- The abstract was read back against the DEF and GDS by the views check. Its
  use in a chip-level route was tried once on a test top outside the project,
  which routed to res_data[0], ahb_haddr[0] and clk_core without violations.
