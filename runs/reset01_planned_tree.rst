reset01: the core reset network measured, and a planned tree tried
===================================================================

flow/reset_report.tcl measured the reset networks of route06 (release 1.0)
on extracted wires. The core reset leaves its synchronizer through one
AND-OR gate (the test_mode bypass) and a network of 1,378 buffers, 3 to 26
deep, built by repair. The worst recovery path, to the peak search, passes
24 buffers:

    core       u_core_reset                7865 flops, depth 26, latest 7.125 ns (network 4.518),
               recovery 1.714 / 4.732, removal 1.031 / 0.370 ns (slow / fast)

Measured after each step of a copy of the placement stage, the chain comes
from three repairs: timing-driven global placement keeps 1,432 buffers of
its own (depth up to 13), the repair after the port buffers adds 300 slew and
fanout buffers (depth 26), and timing repair after the tree takes 354 out
again. The plan's section The reset network gives the details.

A planned tree was tried on the flow of release 1.0 (commit 99f0505, before
the spare cells): one branch a region (west logic, sample and code logic,
the four lane bands), clusters of eight below, built after timing-driven
global placement and kept from repair. Built before that placement, the
placer's own repair took it out and made a network 31 deep. Both routed
trials stopped at the first global route, 3 and then 1 gcell over capacity
beside the dump logic of banks 4 and 5, which stood at 96% in route06. The
second trial's layout, routed with the check lifted to measure it:

=================================  ===================  ===================
Core reset, routed                 Repaired (route06)   Planned (trial)
=================================  ===================  ===================
Buffers                            1,378                1,148
Depth                              3-26                 6-11
Latest release at slow             7.125 ns             4.978 ns
Recovery slow, fast                +1.714, +4.732 ns    +3.856, +5.651 ns
Removal slow, fast                 +1.031, +0.370 ns    +1.394, +0.532 ns
Wire of the network                126 mm               165 mm
Gcells over capacity               0                    1
=================================  ===================  ===================

The repaired network meets recovery and removal at both corners with margin
and needs no exception, so it stays; the planned tree would reopen global
routing for margin that no check asks for. The tree script was not taken
into the flow. On route10 (release 1.1) the same measurement gives 2,053
buffers, depth 3 to 27, recovery +1.790 / +4.717 ns and removal +0.812 /
+0.345 ns: the timing repair after the tree was taken back by the repair
itself there, so the placement's buffers stayed.

The report was seen to fail on a database with the core synchronizer renamed
(``FAIL core: no synchronizer u_core_reset``), on constraints that cut every
reset pin's timing (twelve networks with no recovery or removal path), and on
a missing database.
