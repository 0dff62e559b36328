eco01: register map revision 0x02 on release 1.1's layout
=========================================================

The first metal-only change. Release 1.1's layout (route10) was rebuilt in the
working tree, found equal to release 1.1's build (final DEF
checksum ac02d534..., GDS with its dates cleared 26368f09...), and patched
with eco/rev02/netlist.eco by the flow of commit ac64e94. The patch took 18 spare cells of the two bus
groups and 47 nets were routed again, on Metal2 and Metal3 only.

.. image:: eco01.png

The bus region after the patch (make eco-picture): the 43 nets routed again in
red, the four stubs that join old wiring in blue, the spares in use filled
orange over the other cells, and the hclk wires in grey.

Spares and nets
---------------

======================  ===========  ==============================================
Spare                   Group        Becomes
======================  ===========  ==============================================
nand1, oai, nor1        spare_bus_0  Reserved-address decode ANDed into the error
                                     entry's no-error net (3 loads moved)
mux                     spare_bus_1  ID bit 8 cleared on an ID read
xnor                    spare_bus_0  ID bit 9 set on an ID read
flop1, nand1, aoi,      spare_bus_1  IRQ_STATUS[6] and its next state
inv1
nor2                    spare_bus_0  Decode of state BUS_ERROR
flop2, mux              spare_bus_0  IRQ_ENABLE[6] and its next state
aoi, inv1               spare_bus_0  Bit 6 into ahb_irq
nand2, oai, xnor        spare_bus_1  Read-back of bit 6
nand2                   spare_bus_0  Read-back of bit 6, with the bus-register
                                     read decode
======================  ===========  ==============================================

The applier bound IRQ_STATUS[6]'s clock to clknet_leaf_17_hclk (7 loads
before, the only hclk leaf net with a free load) and IRQ_ENABLE[6]'s to the
upper net clknet_3_4__f_hclk (6 loads before), and their resets to two nets of
the hresetn buffer tree with 7 loads each. Of the 47 nets, 18 are new, 13 lost
a pin (the four old D nets, the error entry's no-error net and eight tie nets),
12 only gained pins and lie on Metal1 to Metal3, so they were routed again
whole, and 4 only gained pins and have wires on Metal4 or Metal5, so they kept
their wiring and got a stub: the bus-register read decode, hwdata[6] after
its input buffer and the two hclk nets. The scratch route took 7 s on 8
threads with no marker. On the spliced layout the router's check found 0
markers, 0 antenna violations and 0 wiring faults, and the route check found
no signal above Metal5 and nothing on TopMetal2.

Masks
-----

Sign-off's frozen check of the patched layout against the rebuilt release 1.1
DEF: base layers, pins, pin order, outline and clock tree unchanged (the two
flops that join hclk excepted), and Cont, Metal4, Via3, Metal5, Via4,
TopMetal1, TopVia1, TopMetal2 and TopVia2 unchanged; cells added, removed,
resized and moved 0, nets rerouted 47. A trial with every layer held showed
what changes: 34 changes on Metal1 and Via1 (the Via1 landings at the pins)
and 47 on Metal2, Via2 and Metal3, one for each net routed again. The change needs five masks: Metal1, Via1,
Metal2, Via2 and Metal3.

Timing
------

Worst slack at the ends that the patch feeds, on extracted wires in the
flow's own timing (flow/eco_endpoints.tcl), before and after:

====================  ==========  ==========  ==========  ==========
End                   Setup slow              Hold fast
                      route10     eco01       route10     eco01
====================  ==========  ==========  ==========  ==========
ahb_hrdata[6]         +18.256     +17.416     +0.270      +0.475
ahb_hrdata[8]         +18.169     +17.466     +0.265      +0.474
ahb_hrdata[9]         +18.132     +17.227     +0.318      +0.523
ahb_irq               +8.378      +7.567      +0.270      +0.388
ahb_hresp             +8.358      +7.332      +0.224      +0.227
ahb_hreadyout         +8.351      +7.307      +0.233      +0.236
bus_state[0]          +8.243      +7.114      +0.300      +0.303
bus_state[1]          +8.009      +6.815      +0.308      +0.314
bus_state[2]          +8.498      +7.422      +0.205      +0.207
write_pending         +7.939      +6.748      +0.243      +0.246
spare_bus_1_flop1     \-          +8.675      \-          +0.238
spare_bus_0_flop2     \-          +8.798      \-          +0.246
====================  ==========  ==========  ==========  ==========

The reserved-address decode adds three gates and up to 200 um of wire to the
error entry, which costs about 1.1 ns of setup at the transfer state and
write_pending, against more than 6.7 ns left. Hold rises where the spare
gates add delay. Every path through a spare in use is listed with its slack in
build/eco/pnr/reports/eco_patch_timing.rpt; the worst setup is +4.160 ns (slow,
ahb_haddr[2] through the decode to ahb_hrdata[9]) and the worst hold +0.238 ns
(fast, IRQ_STATUS[6]'s own loop). The block's worst slacks are unchanged:
+0.686 ns setup at slow and +0.087 ns hold at fast in the flow's timing.

hclk in the flow's clock report, 321 sinks against 319 in route10:

======  ===============  ===============
Corner  route10          eco01
======  ===============  ===============
Slow    0.496-0.501 ns   0.374-0.512 ns
        skew 0.005 ns    skew 0.137 ns
Fast    0.213-0.218 ns   0.165-0.222 ns
        skew 0.005 ns    skew 0.057 ns
======  ===============  ===============

The flop on the upper net is clocked one leaf buffer early, 0.12 ns at slow,
and the flop on clknet_leaf_17_hclk sits 100 um from its buffer. Both stay far
inside the specification's 2.7 ns insertion and 0.5 ns skew.

Checks seen to fail
-------------------

- The spare check of the patched layout (flow/eco_spares.tcl) failed with 66
  findings on the unpatched layout and with one finding on a copy of the
  patched layout with one unlisted spare input wired.
- The base check (flow/layout_sums.py) failed on the patched layout's DEF and
  GDS against release 1.1's checksums.

Not run here: the sign-off command on this layout as a whole, whose run is
recorded separately.
