Sign-off runs of release 2.2: signoff14, signoff15 and release08
================================================================

signoff14 was ``make signoff`` at 8 threads from a clean clone of commit
2dfa4c3 with an empty build folder, on route22. In the 160 MHz
configuration 30 checks passed, DRC with the extra rules and LVS among them,
and clocks failed on clock-pin slew at the typical corner::

    slew/func/typ_1p20V_25C fail 173.64 ps (at most 150), u_acc_bank[3].u_dump.read_data[6]$_DFF_PP0_/CLK; 95 of 9207 pins over

The pins were DOUT flops whose leaf buffers the balance stage's SRAM lead
trim had weakened. The partial runs before it had taken slack, electrical
and the recorded figures, not clocks. The run was stopped during the second
configuration. The fix is route23 (runs/route23_corners_margin.rst).

signoff15
---------

``make signoff`` at 8 threads from a clean clone of commit c10ba2a with an
empty build folder. It rebuilt route23, whose feed points, spare inventory and
trunk plan equal the committed ones.

Both configurations gave SIGNOFF PASS, 31 checks each, with frozen, levels
and faults not applicable, DRC clean with the extra rules (3,158 s and
2,994 s) and LVS 12 of 12. Every own check passed (scan shift, X after reset,
clock tree at three corners in both modes, trunk plan against the layout,
symbol-aided latency 7 cycles, reset networks), the hand-off views' check
found nothing, and ``make power-states`` met every target. ``make signoff``
exited 0 after 2 hours 19 minutes.

==============================  ==================  ==================
Figure                          rngcorr_160         rngcorr
==============================  ==================  ==================
Period                          6.25 ns             7.14 ns
Setup (func, slow)              +0.373 ns           +1.236 ns
Hold (fast)                     +0.071 ns           +0.071 ns
clk_core at the port registers  mean 2.194 ns,      same layout
(slow)                          skew 0.074 ns
Clock-pin slew, typical         125 ps              same layout
Workload power                  22.3 mW             21.3 mW
Static IR drop                  0.042% / 0.058%     0.037% / 0.051%
Coverage                        99.3% / 99.0%       same RTL
Mutants                         28 of 30, 17 of 20  28 of 30, 17 of 20
DRC, LVS                        3 of 3, 12 of 12    3 of 3, 12 of 12
==============================  ==================  ==================

The setup path at 6.25 ns is an SRAM read, the replay reader's read word from
port B of the sample buffer. The record check held every figure within 2% of
runs/signoff.csv, recorded on route22 (runs rec160e and rec140e).

Power by state
--------------

::

    power target ok Tracking, gates closed: 5.96 mW at typ, target at most 12.0 mW
    power target ok Idle after reset: 5.41 mW at typ, target at most 10.0 mW
    power target ok Search: 38.25 mW at typ, target at most 57.4 mW

=========================  ==========  ==========  ======  =====  ======
State (mW, typical)        Clock       Registers   Logic   SRAMs  Total
                           network
=========================  ==========  ==========  ======  =====  ======
Search                     14.82       17.84       5.00    0.59   38.25
Tracking, gates closed     3.96        1.67        0.22    0.11   5.96
Tracking, gates held open  22.19       26.54       3.95    0.11   52.80
Idle after reset           3.76        1.47        0.07    0.11   5.41
Scan shift, 25 MHz         5.44        14.73       5.32    3.93   29.42
=========================  ==========  ==========  ======  =====  ======

Search at 140 MHz takes 37.34 mW. Every state is within 3% of release
2.1's. The reset-network check gives the core reset 8,312 flops behind
1,205 buffers, all of the planned tree, depth 4 to 6, recovery +3.052 /
+4.832 ns and removal +1.611 / +0.622 ns (slow / fast).

release08
---------

``make release`` at 8 threads in the same clone right after signoff15, with
signoff15's build folder, in 30 minutes 25 seconds. No stage of the flow
was rebuilt; the route check found nothing (54,297 signal nets), and the
sign-off command with the release bars gave SIGNOFF PASS for rngcorr_160
and for rngcorr, 31 checks each, with frozen, levels and faults not
applicable and nothing open. DRC was clean (889 s and 908 s; the kit's extra
rules are not run in a release over 10,000 cells, and density was not
checked), LVS 12 of 12, and the record check held every figure within 2%
of runs/signoff.csv. Its figures equal signoff15's::

    SIGNOFF PASS rngcorr_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults
    rngcorr_160: period_ns=6.25 setup_slack_ns=0.37267 hold_slack_ns=0.071421 power_mw=22.275
    rngcorr:     period_ns=7.14 setup_slack_ns=1.236 hold_slack_ns=0.071421 power_mw=21.309
