reset02: planned reset trees at 6.25 ns
=======================================

A tree script built each reset synchronizer's network after timing-driven
global placement: the pins grouped by eight within zones (west logic, sample
and code logic, each band, each band's part of the strip, each bank channel),
joined by eight within each zone and then by location up to a root buffer at
the synchronizer's output gate, every cell kept from repair. It replaced the
placer's own repair buffers on the reset nets.

Measured on a copy of the 6.25 ns flow (route12's floorplan, 4 threads,
routed with the overflow check lifted to measure it):

=================================  ===================  ===================
Core reset, 8,290 pins, routed     Repaired network     Planned tree
=================================  ===================  ===================
Buffers                            1,394                1,202
Depth                              2-13                 4-6
Latest release at slow             6.268 ns             4.754 ns
Recovery slow, fast                +1.788, +4.306 ns    +3.251, +4.824 ns
Removal slow, fast                 +0.698, +0.249 ns    +1.333, +0.577 ns
Wire of the network                129 mm               162 mm
Gcells over at the first route     0                    1
=================================  ===================  ===================

The four smaller networks came to 7 to 17 buffers, depth 3. Taken into the
flow at 8 threads, the first global route stopped with one gcell a track over
in the array beside band 2 (x 1,030 um, y 670 um), with no reset net in it;
with Metal3 held back 0.4 instead of 0.45, two. Without zones the trial had
five over, and with each buffer moved towards its parent three. The tree's
branch nets add about 33 mm of wire over the repair's chains, and the area
beside banks 4 and 5 already stands at 102 to 108% of its adjusted capacity.

On route14's repaired network the core reset was 16 buffers deep, with
recovery +1.386 / +4.135 ns and removal +0.855 / +0.311 ns. With Metal3 held
back 0.35 instead of 0.4, the trees routed with no gcell over capacity
(route17), and they were taken into the flow (flow/reset_tree.tcl, called by
the placement stage):

=================================  ===================  ===================
Core reset at 6.25 ns, route17     Slow                 Fast
=================================  ===================  ===================
Buffers, depth                     1,200, 6             \-
Latest release after the gate      1.944 ns             \-
Recovery                           +3.306 ns            +4.865 ns
Removal                            +1.200 ns            +0.494 ns
=================================  ===================  ===================

The other networks are 3 to 4 deep (7 to 19 buffers); hresetn, which is not
a synchronizer's, keeps the network that repair builds (6 deep).
