route05 and route06: banded placement, no global-route overflow, designed trunk
===============================================================================

The layout flow of commits ad2fd00 to 0b0dc23 on the frozen RTL (7d0fb71), 8
threads. route05 is the first layout with all the changes below; route06 is
the same layout after the trunk nets were renamed (commit 0b0dc23), which
changed no figure of the flow's reports.

Global routing
--------------

route04's first global route had 171 gcells over the adjusted capacity
(245 gcell edges, 764 tracks), which detailed routing had resolved. The
congestion map and the nets in each hot spot gave the causes, in order of
size:

- The 20 um margin west of the sample buffer and the code bank, the tightest
  area at 130% and most of Metal2's 529 tracks over. The sample pins lay along the north half of the west edge, and
  scan and data wires between the gap under the sample buffer and the logic
  below the code bank ran round the code bank there. Scan wires crossed it
  because the timing-driven pass started afresh after the chains were
  stitched on the first pass.
- The mouths of the bank channels and the gap of the result pins, where the
  strip's logic, squeezed between the array and the banks, spilled into the
  gap.
- Beside bank 4, where the placer had put the peak search's first stages of
  all four southern banks, with 128 read-data wires meeting there.

Fixes: the two west macros 60 um in from the core's edge and the sample pins
in the gap between them; the timing-driven pass goes on from the first pass;
the sample buffer's and code bank's output flops beside their pins; soft
blockages over the gaps between bank pairs; channels of 72 um and a result
gap of 60 um; the bands ending 140 um short of the strip; the peak search's
first stage of each pair in a box beside its channel; Metal2 held back by 0.5
instead of 0.65 (a track over in two gcells remained, where detailed routing
could fill 96%). The first global route of route06 reports no gcell over
capacity:

    Total          1777179        505977           28.47%             0 /  0 /  0
    gcells over the adjusted capacity at the first global route 0

============================  ==============  ==============
Global route                  route04         route06
============================  ==============  ==============
gcells over capacity          171             0
Tightest area, share of what  130%            96%
detailed routing can fill
Router markers, antennas      0, 0            0, 0
============================  ==============  ==============

Lanes in bands
--------------

Band p holds lanes 2p and 2p + 1 beside bank pair p. Flops of each lane, from
the placement report (2_place_lanes.rpt):

=====  ================================  =================================
Lane   y range in route04 (um)           y range in route06 (um)
=====  ================================  =================================
0, 1   1,002 to 1,300                    1,028 to 1,312
2, 3   711 to 1,074 (x from 539)         707 to 1,017
4, 5   491 to 1,111                      336 to 646
6, 7   19 to 348                         53 to 325
=====  ================================  =================================

Trunk
-----

flow/trunk.tcl places and wires the trunk; the tree builder makes only the
leaf trees. Figures on the extracted layouts (trunk plan and the flow's own
timing, both without sign-off):

===============================  =========================  =========================
Figure                           Tree builder (route04)     Designed trunk (route06)
===============================  =========================  =========================
clk_core insertion, all sinks,   0.794 to 1.284 ns          1.488 to 1.934 ns
slow (trunk plan)
All-sink spread, slow / fast     0.489 / 0.216 ns           0.446 / 0.186 ns
Lane regions, slow               1.158 to 1.284 ns          1.754 to 1.889 ns
clk_core clock wire              211 mm, 11.6 mm ruled      218 mm, 43.6 mm ruled
Worst setup slow, hold fast      +0.666, +0.057 ns          +0.936, +0.052 ns
Sample broadcast setup, slow     +0.843 ns                  +0.996 ns
Hold delay cells after the tree  \-                         599
===============================  =========================  =========================

Sign-off's clocks and slack checks alone on route05 (build/signoff/clk2):
22 of 22 and 42 of 42 items pass, clk_core skew 0.261 ns and latency
1.954 ns at slow, setup +1.097 ns, hold +0.042 ns (fast). The whole run on
route06 (signoff05) reports skew 0.178 ns and a mean arrival of 2.335 ns at
the port registers at slow. An earlier balance
that counted the SRAM clock pins in each tap's window gave 0.320 ns.

Tried and not kept: padding the SRAM clock pins into their taps' band. The
flow's skew at the tree stage fell from 0.334 to 0.271 ns (with derate), but
hold repair grew to about 660 delay cells and global routing went one gcell
over capacity.

Open: the replay tap lands 0.2 to 0.3 ns ahead of the other taps on the
extracted layout, because its run is the longest and the padding is set on
the placement's estimate. The trunk plan's all-sink spread (0.446 ns) stays
within the 0.6 ns limit; a padding step on the routed parasitics was not
made.
