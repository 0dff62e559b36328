Herneshaw-RNG integration notes
===============================

``rngcorr`` is delivered as one flat hard block with ten SRAM macros inside.
These notes give what the chip needs to place, clock, power and time it. The
ports and their behaviour are in the interface specification, and the reasons
behind the figures below are in the design plan.

The outline at the current placement (run place02) is a die of 2,166.24 x
1,353.24 um (1.601:1) with a core of 2,125.92 x 1,315.44 um. The RTL is not
frozen yet, so the outline can still change, and it is fixed at RTL freeze.

Clocks
------

==========  ==================================  =========  ==============  ==========
Clock pin   Edge                                Period     Insertion max   Skew max
==========  ==================================  =========  ==============  ==========
clk_core    West, at the south-west corner      7.14 ns    3.0 ns          0.6 ns
clk_smp     West, north half                    83.333 ns  2.7 ns          0.5 ns
hclk        South, west half                    20 ns      2.7 ns          0.5 ns
==========  ==================================  =========  ==============  ==========

The three clocks are asynchronous to each other, and the block needs no phase
relation between them. The clk_core pin should be placed next to the chip's
clock pad. Its insertion delay of at most 3.0 ns to every flop and SRAM clock
pin, gated regions included, is what the chip balances against its other
clk_core blocks. In scan shift all three pins run at 25 MHz.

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
alone. Inside the block each is released through a synchronizer in every
clock that it clears, and the hclk side takes hresetn directly. A shorter pulse is outside the interface specification. After rst_smp_n
the search or track in progress has ended, and software must write START again.
The effect of each reset is given in the interface specification, section
Resets.

Test mode and scan
------------------

test_mode is static. It is low in functional operation and high for scan, where
every reset acts at its pin without a synchronizer. scan_en is high only while
the chains shift, and it also holds the seventeen regional clock gates open.
Both must be held low in functional operation.

The ten chains run from scan_in[k] to scan_out[k]. Their lengths, traced on
the placed netlist of run place02, are given below.

=========  =========  ======
Chains     Clock      Flops
=========  =========  ======
0 to 7     clk_core   998
8          clk_smp    183
9          hclk       319
=========  =========  ======

Pins
----

====================  ==========================================================  =====
Edge                  Ports                                                       Pins
====================  ==========================================================  =====
West, south end       clk_core, rst_core_n                                        2
West, north half      clk_smp, rst_smp_n, smp_i[7:0], smp_q[7:0], smp_valid       19
South, west half      hclk, hresetn and the AHB-Lite ports (52 in, 35 out)        89
South, east half      test_mode, scan_en, scan_in[9:0], scan_out[9:0]             22
East, middle          res_ready, res_valid, res_data[63:0], res_epoch             67
====================  ==========================================================  =====

The result pins leave through a gap of 50 um between the second and third
bank pairs, at a pitch of 0.84 um. The exact pin coordinates are to be taken
from the LEF abstract.

Port budgets
------------

=================================  =========  ===============  ================
Ports                              Clock      Input max (ns)   Output max (ns)
=================================  =========  ===============  ================
smp_i, smp_q, smp_valid            clk_smp    37.0
ahb_* inputs and outputs           hclk       9.0              10.0
res_ready                          clk_core   2.5
res_valid, res_data, res_epoch     clk_core                    2.9
=================================  =========  ===============  ================

The minimum input and output delays are 0. Every input is assumed driven by
sg13g2_buf_4, and every output is loaded with 10 fF. The scan ports are timed
in the shift mode only.

Power
-----

The block's supply pins are its TopMetal1 straps, 3.2 um wide at a 50.4 um
pitch, which run north to south over the whole block. Signals use Metal1 to
Metal5. The grid uses Metal1 rails, TopMetal1 straps, Metal5 straps over the
SRAMs only, and a ring on Metal5 and TopMetal1. Nothing of the block is drawn
on TopMetal2, so the chip can route TopMetal2 over the whole block under its
own rules.

The block's static IR drop (at most 3% per rail) is judged with feed points
where the chip's TopMetal2 straps cross the block's TopMetal1 straps. They are
assumed horizontal at a 100 um pitch. The chip's own drop down to those points
comes on top of the block's and has to be budgeted at the chip level. The
measured drop is to be taken from the first power-grid run.

Clock trunk plan
----------------

The trunk plan is handed over with the block. It is produced from the routed
database and gives, for the root and each of the seventeen regional gates, the
gate's location and the region's insertion delay, skew and enable slack at the
slow and fast corners.

=======================  =========================================
Region                   Figures
=======================  =========================================
Ungated logic            To be produced from the routed database
``lane0`` to ``lane7``   To be produced from the routed database
``dump0`` to ``dump7``   To be produced from the routed database
``code``                 To be produced from the routed database
clk_smp, hclk            To be produced from the routed database
=======================  =========================================

Hand-off views
--------------

=======================  ===============================================  ==================================
View                     Content                                          Status
=======================  ===============================================  ==================================
GDS                      Full layout, macros merged                       To be produced by the layout flow
LEF abstract             Outline, pins, supply straps, obstructions       To be produced by the layout flow
Liberty                  Timing views at the slow and fast corners        To be produced by the layout flow
Netlist                  Routed netlist with scan                         To be produced by the layout flow
SPEF                     Parasitics of the routed block                   To be produced by the layout flow
SDC, functional          Constraints of the ``func`` mode                 To be produced by the layout flow
SDC, scan shift          Constraints of the ``shift`` mode                To be produced by the layout flow
Trunk plan               As described above                               To be produced by the layout flow
=======================  ===============================================  ==================================

The Makefile builds every view from a clean checkout.
