route11 to route18: the layout at 6.25 ns
=========================================

Each run is ``make final`` at 8 threads on the RTL with the dump's mouth
stage and the tracking loop's energy stage, synthesized at 6.25 ns. Timing is
the flow's own: placement estimate at the tree stage, extracted wires after
routing, slow-corner setup and fast-corner hold.

=======  =====================================  =========  ==========  ============  ===========
Run      What changed                           Tree WNS   GR over     Routed WNS    Routed hold
=======  =====================================  =========  ==========  ============  ===========
first    RTL and synthesis at 6.25 ns           +0.291     5           \-            \-
\-       SRAM clock lead 0.25 ns                +0.389     2           \-            \-
route11  Metal4-5 held back 0.1, straps         +0.389     0           +0.379        +0.066
         100.8 um apart, spare leaves split
route12  router pads only missed hold ends      +0.389     0           +0.379        +0.053
route13  outline fixed at release 1.2's         +0.350     6           \-            \-
\-       Metal3 held back 0.4                   +0.368     2           \-            \-
\-       half-density keep-out at the hub       +0.137     4           \-            \-
route14  Metal3 0.4 and Metal5 0.05, no keep-out  +0.368     0           +0.367        +0.052
route15  route fix on route14's routed layout   \-         \-          +0.367        +0.052
route16  route fix without brackets in names    \-         \-          +0.367        +0.052
\-       planned reset trees                    +0.370     1           \-            \-
route17  reset trees, Metal3 held back 0.35     +0.370     0           +0.369        +0.052
route18  tree nets named apart from buffers     +0.370     0           +0.369        +0.052
=======  =====================================  =========  ==========  ============  ===========

The SRAM reads were the latest paths at the tree stage (+0.291 ns, port B of
the sample buffer). flow/sram_clock.tcl took one stage off the head of each
SRAM clock pin's own buffer chain, which gave every bank 0.27 to 0.31 ns of
lead over the mean of its DOUT flops, the sample buffer 0.26 ns and the code
bank 0.22 ns (its chain is shared above the first stage), and the tree stage
rose to +0.389 ns with no SRAM read worst.

The first global routes stopped with one or two gcells a track over, each in
a column where a TopMetal1 strap drops a via stack to the rails in every row:
those gcells had 8 to 10 vertical tracks left of 19. The straps now stand
100.8 um apart instead of 50.4, and Metal4 and Metal5 keep 0.1 back. Leaves
of six sinks (so that every leaf kept two loads free for spare flops) left a
gcell over in the array; leaves of eight with the nearest leaf split on its
parent net where a spare group had no room gave 0.

On route11 the router's own hold repair after detailed routing found two ends
under its 0.05 ns margin and padded 464, since it keeps slack in hand at ends
that meet the margin. With that margin kept for missed ends only (route12) it
padded 2. Raising the margin before routing to 0.2 ns instead took 4,713
hold cells and was not kept.

Sign-off's timing on route12 (``--only slack,electrical,clocks``): setup
+0.403 ns at 6.25 ns and +1.266 ns at 7.14 ns, hold +0.040 ns, every item
passed. The layout was not kept: the floorplan still sized the core from the
cells at 52%, and the 400 new flops had grown the die to 2,204.64 x
1,375.92 um, outside the outline that the locked die-area goal holds
(2,968,000 to 2,969,500 um2).

route13 fixes the outline at 2,181.60 x 1,360.80 um, as release 1.2's, at
53.2% utilization. Its first global route left six gcells a track over around
the trunk's hub on the spine (x 1,080 to 1,332 um, y 662 to 763 um), where the
trunk's branches leave east and west on Metal5 at double width and spacing
across the dump magnitudes and the peak search's words. Metal3 at 0.4 left
two. A half-density placement keep-out beside the hub pushed the cells into
the neighbouring rows: four over, and the tree stage fell to +0.137 ns, so it
was dropped.

route14 holds Metal3 0.4 and Metal5 0.05 back, with no keep-out: the first
global route had no gcell over, detailed routing left no marker, and the
router's repair after routing padded no end. Sign-off's checks without the
decks, the mutants and the gate-level runs (``--record``, both
configurations) passed but for one item, in both:

    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_smp_n

and the own reset-network check failed:

    FAIL u_core_reset: its stage2 flop does not take a stage1 flop's output

Placement's timing repair had put a buffer on rst_smp_n (so that the
placement stage gave it no port buffer of its own) which later repair took
out, and a buffer between the core reset synchronizer's stages, to split off
the scan input that the first stage also drives. Both were put right on the
routed database by a new ECO stage, flow/route_fix.tcl, between routing and
the trunk balance, since any change before routing moved the first global
route's overflow again (a run with the same mend in the tree stage had two
gcells over). route15 is route14 with that stage:

    synchronizer net u_core_reset.stage1: buffer rebuffer8171 taken out
    port rst_smp_n: buffer rst_smp_n_port_buffer12767 added before 3 loads
    port scan_in[8]: buffer scan_in[8]_port_buffer12768 added before 1 loads
    nets routed again 5
    router markers 0

The reset-network check then passes (core reset depth 16, recovery +1.386 and
+4.135 ns, removal +0.855 and +0.311 ns at slow and fast, 6.25 ns), and the
flow's timing is route14's to the digit. Its sign-off run (signoff09) found
two nets of scan_in[8] unwired: the stage had named the new net after the bus
bit, brackets and all. route16 strips them, and the stage now fails if a net
that it touched has no wires.

route17 takes the planned reset trees into placement (runs/reset02): with
route14's holdbacks the first global route left one gcell a horizontal track
over in the array beside band 2, where the trees' branches cross between the
bands, and with Metal3 held back 0.35 instead of 0.4 there was none. The tree
stage gave +0.370 ns, the router's repair after routing padded no end, and
the core reset's network came to 1,200 buffers, 6 deep, with recovery
+3.306 / +4.865 ns and removal +1.200 / +0.494 ns at slow and fast.

Sign-off's parasitics check on route17 found 1,248 nets without parasitics,
all of them the trees': each tree net had its buffer's name, and the netlist
holds nets and instances in one name space. route18 gives each tree net the
suffix _reset and routes the same, with the same timing. route18 is the
layout of release 2.0; its sign-off runs are in the record of signoff09.
