Sign-off runs of release 2.3: signoff16 and release09
=====================================================

signoff16
---------

``make signoff`` at 8 threads from a clean clone of commit 1365922 with an
empty build folder. It rebuilt route28, whose feed points, spare inventory
and trunk plan equal the committed ones, and exited 0 after 1 hour
23 minutes.

Both configurations gave SIGNOFF PASS, 31 checks each, with frozen, levels
and faults not applicable. DRC was clean with the extra rules (2,053 s and
1,802 s), and LVS passed 12 of 12. Every own check passed: scan shift, X
after reset, the clock tree at three corners in both modes, the trunk plan
against the layout, the symbol-aided latency of 7 cycles, and the reset
networks. The hand-off views' check found nothing, and ``make
power-states`` met every target::

    SIGNOFF PASS rngcorr_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults
    own checks passed
    views checked: 0 findings

==============================  ==================  ==================
Figure                          rngcorr_160         rngcorr
==============================  ==================  ==================
Period                          6.25 ns             7.14 ns
Setup (func, slow)              +0.363 ns           +1.226 ns
Hold (fast)                     +0.075 ns           +0.075 ns
clk_core at the port registers  mean 2.306 ns,      same layout
(slow)                          skew 0.079 ns
Clock-pin slew, typical         121 ps              same layout
Workload power                  22.3 mW             20.7 mW
Static IR drop                  0.053% / 0.071%     0.046% / 0.062%
Coverage                        99.3% / 99.0%       same RTL
Mutants                         27 of 30, 17 of 20  27 of 30, 17 of 20
DRC, LVS                        3 of 3, 12 of 12    3 of 3, 12 of 12
==============================  ==================  ==================

The setup path at 6.25 ns is an SRAM read: the replay reader's read word
from port B of the sample buffer. The record check held every figure within
2% of runs/signoff.csv, which rec160f and rec140f recorded on route28. The
crossings check took rst_smp_n and hresetn into the two clk_core
synchronizers as listed synchronizer crossings.

One mutant of the whole draw is new: mutant 13, the first stage of the
clk_core synchronizer of rst_smp_n stuck at 1, survived in both
configurations. The unit bench ``block_reset_split_tb`` now catches it, and
the design review lists it with the other survivors.

Power by state
--------------

::

    power target ok Tracking, gates closed: 6.14 mW at typ, target at most 12.0 mW
    power target ok Idle after reset: 5.57 mW at typ, target at most 10.0 mW
    power target ok Search: 37.98 mW at typ, target at most 57.4 mW

=========================  ==========  ==========  ======  =====  ======
State (mW, typical)        Clock       Registers   Logic   SRAMs  Total
                           network
=========================  ==========  ==========  ======  =====  ======
Search                     14.57       17.84       4.98    0.59   37.98
Tracking, gates closed     4.09        1.71        0.23    0.11   6.14
Tracking, gates held open  21.63       26.57       3.87    0.11   52.19
Idle after reset           3.89        1.51        0.06    0.11   5.57
Scan shift, 25 MHz         5.48        14.73       5.29    3.90   29.41
=========================  ==========  ==========  ======  =====  ======

Search at 140 MHz takes 37.06 mW. Search is within 3% of release 2.1's,
but tracking and idle are 4.8% and 4.9% above it, and 3.0% above release
2.2's. The same bench on route23, run beside it, splits the difference in
tracking as +0.088 mW in clk_core's clock network, +0.039 mW in clk_smp's
and +0.036 mW in clk_core's registers::

    route23  split  Clock  clk_core  3.6515   clk_smp  0.0448   Sequential  clk_core  1.2461
    route28  split  Clock  clk_core  3.7396   clk_smp  0.0840   Sequential  clk_core  1.2820

The reset-network check gives the core reset 8,312 flops behind 1,205
buffers, 1,204 of them the planned tree and one a repair buffer, depth 4 to
6, recovery +2.852 / +4.710 ns and removal +1.684 / +0.659 ns (slow / fast).
The two synchronizers that now assert on a clk_core edge drive 67 flops
(core side of the sample crossing) and 36 flops (core side of the bridge),
with recovery +4.218 and +4.720 ns at slow.

release09
---------

``make release`` at 8 threads in the same clone right after signoff16, with
signoff16's build folder, in 18 minutes 49 seconds. No stage of the flow was
rebuilt, and the route check found nothing (54,666 signal nets). The
sign-off command with the release bars gave SIGNOFF PASS for rngcorr_160 and
for rngcorr, 31 checks each, with frozen, levels and faults not applicable
and nothing open. DRC was clean (558 s and 551 s; the kit's extra rules are
not run in a release over 10,000 cells), LVS passed 12 of 12, and the record
check held every figure within 2% of runs/signoff.csv. Its figures equal
signoff16's::

    SIGNOFF PASS rngcorr_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults
    rngcorr_160: period_ns=6.25 setup_slack_ns=0.36276 hold_slack_ns=0.074538 power_mw=22.258
    rngcorr:     period_ns=7.14 setup_slack_ns=1.2261 hold_slack_ns=0.074538 power_mw=20.733
