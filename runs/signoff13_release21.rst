Sign-off runs of release 2.1: signoff12, signoff13 and release07
================================================================

signoff12 was ``make signoff`` at 8 threads from a clean clone of commit
3d00cf6 with an empty build folder, on route19. In the 160 MHz configuration
every check that ran passed but electrical, which failed at every mode and
corner on two nets over the Liberty's fanout limit::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst _036227_/X 10 (at most 8), clk_core_tap_control_sw/X 10 (at most 8)

It was stopped by hand during that configuration's DRC. The fix is route20
(runs/route19_power_recovery.rst, section route20).

signoff13
---------

``make signoff`` at 8 threads from a clean clone of commit cf64f5a with an
empty build folder. It rebuilt route20, whose feed points, spare inventory and
trunk plan equal the committed ones.

Both configurations gave SIGNOFF PASS, 31 checks each, with frozen, levels
and faults not applicable, DRC clean with the extra rules (3,429 s and
3,335 s) and LVS 12 of 12. Every own check passed (scan shift, X after reset,
clock tree at three corners in both modes, trunk plan against the layout,
symbol-aided latency 7 cycles, reset networks), the hand-off views' check
found nothing, and ``make power-states`` met every target. ``make signoff``
exited 0 after 2 hours 12 minutes.

==============================  ==================  ==================
Figure                          rngcorr_160         rngcorr
==============================  ==================  ==================
Period                          6.25 ns             7.14 ns
Setup (func, slow)              +0.142 ns           +1.005 ns
Hold (fast)                     +0.060 ns           +0.060 ns
clk_core at the port registers  mean 2.365 ns,      same layout
(slow)                          skew 0.107 ns
Workload power                  21.9 mW             21.0 mW
Static IR drop                  0.045% / 0.054%     0.041% / 0.048%
Coverage                        99.3% / 99.0%       same RTL
Mutants                         28 of 30, 17 of 20  28 of 30, 17 of 20
DRC, LVS                        3 of 3, 12 of 12    3 of 3, 12 of 12
==============================  ==================  ==================

The setup path at 6.25 ns runs from ``dump_rmw`` 4's step copy, now behind its
rmw gate, into its magnitude register behind the dump gate. The record check
held every figure within 2% of runs/signoff.csv, recorded on route19 (runs
rec160d and rec140d); route20's ECO moved none of them out.

Own checks, views and power
---------------------------

The power by state of route20 with the power bench of release 2.1, which
also counts every gate's edges (0 outside their bounds in every state)::

    power target ok Tracking, gates closed: 5.86 mW at typ, target at most 12.0 mW
    power target ok Idle after reset: 5.31 mW at typ, target at most 10.0 mW
    power target ok Search: 37.80 mW at typ, target at most 57.4 mW

=========================  ==========  ==========  ======  =====  ======
State (mW, typical)        Clock       Registers   Logic   SRAMs  Total
                           network
=========================  ==========  ==========  ======  =====  ======
Search                     14.37       17.88       4.96    0.59   37.80
Tracking, gates closed     3.86        1.67        0.22    0.11   5.86
Tracking, gates held open  22.31       26.65       3.86    0.11   52.93
Idle after reset           3.66        1.47        0.06    0.11   5.31
Scan shift, 25 MHz         5.57        15.12       5.28    3.90   29.87
=========================  ==========  ==========  ======  =====  ======

Search at 140 MHz takes 36.91 mW. The reset-network check gives the core
reset 8,312 flops behind 1,204 buffers, depth 4 to 6, recovery +2.758 /
+4.640 ns and removal +1.628 / +0.646 ns (slow / fast).

release07
---------

``make release`` in the same clone right after signoff13, in about 35
minutes: SIGNOFF PASS with the release bars for rngcorr_160 and for rngcorr,
31 checks each, nothing open, DRC clean again (979 s for the first
configuration).
