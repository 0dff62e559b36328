Sign-off runs of the 160 MHz layouts: rec160 to signoff11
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

signoff11
---------

``make signoff`` at 8 threads from a clean clone of commit 75cbf18 with an
empty build folder, in 1 h 49 min (05:01 to 06:50). Between d8486c8 and
75cbf18 the views check times an input's setup and hold reference with the
other data inputs' late slew at the cells' slew limit (2.507 ns) and their
early slew at zero, as the Liberty models are characterized, and the route-fix
and balance stages share one procedure for their incremental routing. The run
rebuilt route18: the DEFs and netlist of every stage are byte for byte those
of signoff10's clean clone, and the GDS is equal shape for shape (its header
holds the time). Both configurations passed every check::

    PASS  drc          3 of 3 items passed, 2850 s
    SIGNOFF PASS rngcorr_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults

Every figure equals signoff10's: setup +0.381 ns (6.25 ns) and +1.245 ns
(7.14 ns), hold +0.036 ns, clock skew 0.252 ns, IR drop 0.081% and 0.071%,
workload power 47.5 and 43.3 mW, coverage 99.2% and 98.8%. The mutants check
caught 27 of 30 and 14 of 20 at 6.25 ns and 28 of 30 and 14 of 20 at
7.14 ns, where the bench catches the dump gate's inverted clock (test
acquire_busy); signoff10's 140 MHz run had caught it too.

The own checks passed, and the hand-off views' check found nothing::

    view      corner  arcs         setup          hold          late         early insertion_max insertion_min        period
    func_160  slow     792          -0.0          -0.0          +5.1          -3.4          +0.0          +0.0          +6.6
    func_160  typ      792          -0.0          +0.0          +1.3          -2.0          +0.0          +0.0          -2.6
    func_160  fast     792          -0.0          +0.0          +1.0          -1.0          +0.0          +0.0          -4.9
    views checked: 0 findings

The models themselves are signoff10's, equal line for line but for their
dates. Read against a reference with every input sharp, as signoff10's check
read them, their setup on ahb_haddr[7] to [9] stood up to 17.6 ps (slow),
14.1 ps (typical) and 9.0 ps (fast) above it; with the other inputs at the
slew limit, the reference gave 1.8157 ns for ahb_haddr[8] at typical, the
model's figure. A copy of the typical model with that arc set to 1.7900 ns
failed the check (model 26 ps below the routed figure). Power by state at
160 MHz: search 57.4, tracking 23.5 (72.8 with the gates held open), idle
23.2 and scan shift 29.6 mW; search at 140 MHz 54.1 mW.

release05 is ``make release`` in the same clone right after signoff11, in 31
minutes (06:58 to 07:29): the sign-off command with the release bars in both
configurations, on the same layout, with an empty pending list::

    SIGNOFF PASS rngcorr_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults
