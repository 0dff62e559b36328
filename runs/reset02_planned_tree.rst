reset02: planned reset trees at 6.25 ns, tried and not taken
============================================================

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

The repaired network of the released layout (route14) meets recovery and
removal at both corners at 6.25 ns, as the reset-network check reports, so
the tree was not taken into the flow and the script was not committed. The
plan's section on the reset network keeps the figures, and the README lists
the planned tree as open.
