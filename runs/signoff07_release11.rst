signoff06, signoff07 and release02: release 1.1
===============================================

Each run is ``make signoff`` on 8 threads from a clean clone of the named
commit with an empty build folder: synthesis to GDS with the spare cells and
the balance stage, then the sign-off command, the own checks, the hand-off
views and the power of each operating state. The rebuilt layout is route10 in
every run; the figures below equal those of route10's flow reports.

signoff06 (commit 1f10d5b), failed
----------------------------------

30 checks passed and the record check failed on one figure::

    FAIL  record       18 of 19 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): phases_per_correlator
    SIGNOFF FAIL rngcorr (not signed off): 30 passed; failed: record

The locked limits' new goal phases_per_correlator had not been recorded: the
renewal of runs/signoff.csv before the run (sign-off on route10 with
``--record``) named the checks whose figures the spares had moved, and not
the goals. The figure (9.923) was recorded with ``--only bench,goals`` on the
same layout (commit 5e2e093). The run was stopped during the power
measurement; its own checks had passed and the views check found nothing.
Before that run, an earlier clean build of commit 1e3d46a was stopped in
placement, once it was seen that the record check would fail on the figures
that the spares move (setup, hold, power, wire length, cell area).

signoff07 (commit 5e2e093)
--------------------------

66 minutes in all, exit status 0. The sign-off command::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  placement    3 of 3 items passed, 127 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  grid         7 of 7 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  crossings    10 of 10 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 242 s
    PASS  electrical   19 of 19 items passed, 243 s
    PASS  slack        42 of 42 items passed, 249 s
    PASS  corners      12 of 12 items passed, 252 s
    PASS  macros       15 of 15 items passed, 264 s
    PASS  constrained  19 of 19 items passed, 444 s
    PASS  clocks       22 of 22 items passed, 444 s
    PASS  exceptions   3 of 3 items passed, 446 s
    PASS  sdc          22 of 22 items passed, 447 s
    PASS  power        5 of 5 items passed, 447 s
    PASS  gatesim      22 of 22 items passed, 475 s
    PASS  rtl          6 of 6 items passed, 490 s
    PASS  mutants      2 of 2 items passed, 692 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  ir           2 of 2 items passed, 855 s
    PASS  lvs          12 of 12 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 3065 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults

Figures from its report: setup +0.825 ns (func, slow), hold +0.077 ns (fast),
clk_core skew 0.162 ns, arrival at the port registers 2.328 ns at slow and
1.040 ns at fast, clock slew 92 ps, IR drop 0.042% (0.51 mV), workload power
41.6 mW (14.2 mW clock), 55,045 placed cells, 56.1% of the core under cells
and macros, phases_per_correlator 9.923. The spare cells needed no entry in
any check. Against release 1.0 (signoff05) setup fell from +1.097 ns and hold
rose from +0.042 ns, skew fell from 0.178 ns, and IR drop rose from 0.036%.

The own checks::

    scan shift passed on build/pnr/final.v
    clock tree at slow, typ and fast, func and shift: passed
    trunk plan matches the layout
    track latency: 6 cycles, limit 10
    core       u_core_reset                7865 flops, depth 27, latest 7.103 ns (network 4.527),
               recovery 1.790 / 4.717, removal 0.812 / 0.345 ns (slow / fast)
    own checks passed

the views check (``views checked: 0 findings``, models within +11.1 ps of
routed setup and +5.0 ps of clock to output), and the power of each state,
every window annotating all 194,619 pins (typical corner):

=========================  ============  =========
State                      Typical (mW)  Slow (mW)
=========================  ============  =========
Search                     52.75         42.79
Tracking, gates closed     19.56         15.71
Tracking, gates held open  61.59         49.73
Idle after reset           19.29         15.49
Scan shift, 25 MHz         28.65         24.06
=========================  ============  =========

Left as they are: the eight mutant survivors, the all-sink clock spread 14 ps
over the plan's 0.3 ns at slow (the flops meet it), and the density rules,
which the DRC check does not run.

release02 (commit 5e2e093)
--------------------------

``make release`` (the sign-off command with ``--release``) in the same clean
clone right after signoff07, on the layout route10, in 17 minutes, exit
status 0. Nothing is pending, and every check that applies passed; at a
release of over 10,000 cells the DRC check runs the kit's main rules, and
signoff07 ran the extra ones too::

    PASS  lvs          12 of 12 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 1027 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults

Release 1.1 is the layout and views of commit 5e2e093. Commits after it
change documents only.
