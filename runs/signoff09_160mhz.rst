Sign-off runs of the 160 MHz layouts: rec160 to signoff10
=========================================================

rec160 and rec140 ran the sign-off command on route14 in both
configurations with ``--record``, leaving out the decks (DRC, LVS), the
mutants, the gate-level runs, equivalence, RTL, structure and crossings, to
record the figures in runs/signoff.csv (the IR check ran in rec160 only).
Every check that ran passed but one item in each:

    FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_smp_n

=====================  ==================  ==================
Figure                 rngcorr_160         rngcorr
=====================  ==================  ==================
Period                 6.25 ns             7.14 ns
Setup (func, slow)     +0.384 ns           +1.248 ns
Hold (fast)            +0.027 ns           +0.027 ns
clk_core skew          0.245 ns            \-
Workload power         47.5 mW             43.3 mW
Static IR drop         0.083%              not run
=====================  ==================  ==================

signoff09 is ``make signoff`` at 8 threads from a clean clone of commit
0c0d216 with an empty build folder: it rebuilt route15 (route14 with the
route fix) to the digit, the feed points and spare inventory equal to the
committed ones. In the 160 MHz configuration, lock, design, bench, size,
placement, structure, grid, antenna, equiv, coverage, crossings, macros,
electrical, slack, corners, gatesim, rtl, constrained, clocks, sdc,
exceptions, routing and mutants passed, and one check failed:

    FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 2 of 54535 loaded nets have no or partial parasitics
        (unrouted or open?): scan_in[8], scan_in_8__port12758

The route-fix stage had named the new port buffer's net after the bus bit,
brackets and all, and the router left it unwired; the stage's own checks
(router markers, wiring faults) did not see an unwired net. The stage now
strips the brackets and fails if a net that it touched has no wires. route16
is that stage on the same routed layout; q16 ran parasitics, electrical,
slack and routing on it in the 160 MHz configuration, all passed (setup
+0.384 ns, hold +0.027 ns).

Not run on route16: the whole sign-off command in either configuration, the
own checks, the hand-off views and the power of each state. Of the rest of
signoff09, LVS passed (12 of 12) on route15. The run was stopped during DRC,
before the 140 MHz configuration, once route17 with the planned reset trees
had replaced the layout.

route18
-------

rec160c is the whole sign-off command on route18 in the 160 MHz
configuration, with ``--record``, and rec140c the 140 MHz configuration
without the decks, the mutants and the gate-level runs, also recording.
rec160c ended with SIGNOFF PASS (30 checks passed; frozen, levels, faults
and the record it writes not applicable); rec140c passed all of its 20
checks. DRC took 56 minutes of rec160c, the kit's extra rules included.

=====================  ==================  ==================
Figure (route18)       rngcorr_160         rngcorr
=====================  ==================  ==================
Setup (func, slow)     +0.381 ns           +1.245 ns
Hold (fast)            +0.036 ns           +0.036 ns
Workload power         47.5 mW             43.3 mW
Static IR drop         0.083%              not run
DRC, LVS               3 of 3, 12 of 12    not run
=====================  ==================  ==================

    PASS  drc          3 of 3 items passed, 3371 s
    PASS  lvs          12 of 12 items passed, 1279 s
    SIGNOFF PASS rngcorr_160: 30 passed; not applicable: frozen, levels, faults, record

The figures recorded in runs/signoff.csv are these runs'.

signoff10
---------

``make signoff`` at 8 threads from a clean clone of commit d8486c8 with an
empty build folder, in 1 h 50 min: synthesis to GDS, which rebuilt route18
(the committed feed points and spare inventory equal the built ones), then
the sign-off command in both configurations, the own checks, the hand-off
views and the power of each state. Each configuration's run is whole and
compares its figures with runs/signoff.csv::

    SIGNOFF PASS rngcorr_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults

The own checks all passed (scan shift, X after reset, clock tree at slow and
typical, trunk plan against the layout, symbol-aided latency 7 cycles, reset
networks). The hand-off views' check found six items over its tolerance, all
one case: the typical-corner models of both modes give ahb_haddr[8] and [9]
14.0 ps more setup than the routed timing, against a tolerance of 5 ps plus
0.5% of the routed figure (14.0 ps), so the model is pessimistic there::

    FAIL rngcorr_func_typ_1p20V_25C.lib: setup ahb_haddr[8] hclk rise is 1.8157 ns in the model and 1.8017 ns routed
    views checked: 6 findings

It stands in signoff/pending as an own row.

release04 is ``make release`` in the same clone right after signoff10, in 33
minutes: the sign-off command with the release bars in both configurations,
on the same layout, nothing pending::

    SIGNOFF PASS rngcorr_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults
