route02: the frozen RTL to GDS
==============================

``make final`` at 8 threads on the RTL frozen at commit 7d0fb71 (the START
fix and assertion guards), with the flow of commit 94763b5 and placement
buffering every port. It rebuilt everything from synthesis.

Synthesis and outline::

    cells                  44065
    registers              8768
    cell_area_um2          760298.0
    scan swap: 8758 flops, 429129 um2 -> 556253 um2 (+127124 um2)
    outline: die 2181.60 x 1360.80 um (1.603:1), core 2141.28 x 1323.00 um
    utilization: cells 887673 um2, macros 585355 um2, 52.0% of the core

After routing, fill and the flow's own extraction::

    router violations 0
    antenna violations 0
    wiring faults 0
    unconnected supply pins 0
    slow       setup worst    0.609 ns  tns      0.000 ns  failing ends 0
    slow       hold  worst    0.227 ns  tns      0.000 ns  failing ends 0
    fast       setup worst    2.893 ns  tns      0.000 ns  failing ends 0
    fast       hold  worst    0.084 ns  tns      0.000 ns  failing ends 0
    shift_slow hold  worst    0.227 ns
    shift_fast hold  worst    0.084 ns

Clock tree, slow corner, all clk_core sinks: insertion 1.606 to 1.877 ns,
skew 0.272 ns (limit 3.0 and 0.6); clk_smp 0.883 ns and 0.146 ns, hclk
0.495 ns and 0.006 ns (limits 2.7 and 0.5). The own clock-tree check passed
at the slow, typical and fast corners in both modes, and the trunk plan was
written from this layout and matched it. Utilization with repair buffers is
54.6% (cells and macros), fill 44.1% of the core.

Slack fell from +0.838 (route01) to +0.609 ns at slow. The worst paths are
all in the tracking loop: the 32-bit sample counter (stream_valid to
sample_count[31], +0.609 ns), the symbol-timing term (stage_i to sym_term,
+0.617 ns) and the prompt sums (+0.654 ns). The margin is 8.5% of the
period, so nothing was changed for it.
