place03 to route10: spare cells and the trunk balanced on the routed layout
============================================================================

The layout flow with spare cells (flow/spares.tcl) and the balance stage
(flow/balance.tcl) on the frozen RTL (7d0fb71). place03 to route09 ran in a
scratch folder at 4 to 6 threads while the scripts were written. route10 is
``make final`` from a clean clone of commit cad8209 at 8 threads, and gave
the same figures as route09 to the digit. It is the layout of release 1.1.

Spare placement
---------------

place03 placed 39 groups at the k-means centres of each region's flops, a
fixed number a region. The spare check stopped the placement stage:

    Error: place.tcl, 397 spares: u_acc_bank\[7\].u_sram.u_macro_9439 lies 469.5 um
    from the nearest group strip_3, over 300 um (2_place_spares.rpt)

The far cells were the tie cells and output flops at the east ends of the
bank channels, the port buffers in the south-west corner and on the west
edge, none of them near a centre of flops. Groups are now added wherever a
cell still lies more than 250 um from a group, each at the farthest cell. With
fewer planned groups in the strip (2 instead of 8), whose channels take the
added ones anyway, 48 groups covered every cell within 282.5 um.

route07, with those 48 groups, stopped before detailed routing with one gcell
a track over, under the sample buffer (capacity 19, usage 20, on the
sample-side nets and clk_smp). A group stood in the 60 um gap between the code
bank and the sample buffer, where the sample logic and the sample buffer's
output flops are packed. Points now keep out of the gaps narrower than 100 um
between stacked macros, except the bank channels, which hold only the flops
at the pins and their delay cells.

route08, with 49 groups and none in that gap, had two gcells a track over on
the spine beside the hub (x = 1,231 to 1,260 um, y = 648 to 727 um), on the
dump magnitudes and peak-search values that cross the spine there. No group
stands within 100 um of them; the legalizer's moves around the groups and the
tree built on them had shifted the wires by a track. Metal3 now keeps 0.45 of
its capacity back instead of 0.5, about one more track a gcell, and placement
reads the same figure. route09 and route10 route with no gcell over capacity
and no router marker:

    Total          1803830        525883           29.15%             0 /  0 /  0
    gcells over the adjusted capacity at the first global route 0
    router violations 0
    antenna violations 0

The spare check of the final stage on route10:

    spare cells: 49 groups of 14 cells and their ties
    largest distance from a standard cell to a group: 282.5 um (load_slew10610 to control_8),
    limit 300 um, 54163 cells measured

The check was also seen to fail on route10's database with one mux removed
from a group of the bus region and one input of a band-2 NAND cut: it found
"group bus_1: no mux", "group band2_0: nand1 is not dont_touch, nand1/A is
open", and both regions one group short of their plan.

Trunk balance
-------------

The balance stage on route10 measured every tap on the extracted wires, added
one padding stage to the tap of ``dump2`` (its SRAM clock pin set the bottom of
the band at slow), rerouted two trunk nets and found no hold miss and no
marker. From its report (arrivals without derate):

    spread at slow, flops                     0.228 (2.082-2.309)  0.228 (2.082-2.309)
    spread at slow, flops and SRAM pins       0.347 (1.963-2.309)  0.314 (1.996-2.309)
    spread at fast, flops                     0.083 (0.919-1.002)  0.072 (0.930-1.002)
    spread at fast, flops and SRAM pins       0.142 (0.860-1.002)  0.125 (0.877-1.002)
    All-sink spread at slow 0.314 ns, target 0.30 ns, over by 0.014 ns; the SRAM pins widen the flops' spread by 0.086 ns

Insertion by region, without derate, in ns, as the balance stage reads it
(route06 is release 1.0's layout as built, timed with its wires; route10 is
after the balance stage):

===========================  ==============  ==============  ==============  ==============
Region                       route06, slow   route10, slow   route06, fast   route10, fast
===========================  ==============  ==============  ==============  ==============
Lane gates                   2.208 to 2.291  2.206 to 2.309  0.958 to 0.995  0.956 to 1.002
Dump gates, flops            2.200 to 2.342  2.183 to 2.291  0.954 to 1.015  0.949 to 0.998
Dump gates, SRAM clock pins  2.002 to 2.179  1.999 to 2.093  0.875 to 0.950  0.877 to 0.914
Code gate                    2.198 to 2.257  2.193 to 2.230  0.965 to 0.998  0.959 to 0.977
Control taps                 2.197 to 2.350  2.188 to 2.236  0.958 to 1.025  0.960 to 0.979
Replay tap, flops            2.127 to 2.174  2.082 to 2.130  0.940 to 0.973  0.930 to 0.986
Replay tap, SRAM read clock  1.994           1.996           0.873           0.907
Band register taps           2.239 to 2.282  2.250 to 2.288  0.967 to 0.988  0.971 to 0.991
Strip and result taps        2.225 to 2.262  2.236 to 2.277  0.965 to 0.979  0.970 to 0.986
===========================  ==============  ==============  ==============  ==============

While the stage was written, its timing disagreed with the trunk plan of
release 1.0 by 0.09 ns of spread. The clock-tree script had extracted the
routed wires without handing them to the timer, so the trunk plan and the
clock-tree check of release 1.0 were timed without wire parasitics (0.446 ns
of spread on route06, where the wires give 0.356 ns). The script is mended
(commit cad8209) and the trunk plan is written again from route10.

Before and after
----------------

route06 is release 1.0's layout. Figures are the flow's, on its own
extraction, at 8 threads; spreads are without derate and slack with it.

========================================  ==================  ==================
Figure                                    route06             route10
========================================  ==================  ==================
Spare groups, cells                       none                49, 882
Cell instances (fill aside)               52,515              55,045
Cell area                                 976,187 um2         1,002,703 um2
Utilization after routing (cells and      55.1%               56.1%
macros over the core)
Worst setup, slow, functional             +0.936 ns           +0.686 ns
Worst hold, fast, both modes              +0.052 ns           +0.087 ns
Hold cells                                741                 1,011
All-sink spread, slow / fast              0.356 / 0.152 ns    0.314 / 0.125 ns
Flop spread, slow / fast                  0.224 / 0.085 ns    0.228 / 0.072 ns
Clock network power, slow (default        13.08 mW            13.22 mW
activity)
gcells over capacity, router markers      0, 0                0, 0
========================================  ==================  ==================

Setup lost 0.25 ns. The worst paths are now the dump logic's read data into
its sum (``u_acc_bank[5].u_dump.read_data[1]`` to ``sum[31]``, +0.686 ns) and
the tracking loop's energy (+0.703 ns); in route06 the same dump paths had
+0.936 to +0.971 ns. The strip's groups and the legalizer's moves around them
lengthen those wires a little. Hold cells rose by 270, nearly all from the
router's own repair after detailed routing: the routed wires left the SRAM
data inputs at +0.040 ns of hold, under the stage's 0.05 ns margin, and the
repair padded 262 ends to reach +0.087 ns. The spread of route06 is given with
the wires, as the mended script reads it.

Not checked here: the sign-off command on route10 is the record of the
release run.
