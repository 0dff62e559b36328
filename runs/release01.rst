release01: release 1.0
======================

``make release`` (the sign-off command with ``--release``) in the same
clean clone of commit 2c8c7ad, right after signoff05, on the layout route06,
in 24 minutes. At a release of over 10,000 cells the DRC check runs the kit's
main rules and leaves out the extra ones, which signoff05 ran and passed.
Nothing is pending, and every check that applies passed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  antenna      1 of 1 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  crossings    10 of 10 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        42 of 42 items passed, 231 s
    PASS  corners      12 of 12 items passed, 239 s
    PASS  macros       15 of 15 items passed, 380 s
    PASS  gatesim      22 of 22 items passed, 472 s
    PASS  clocks       22 of 22 items passed, 477 s
    PASS  constrained  19 of 19 items passed, 479 s
    PASS  exceptions   3 of 3 items passed, 481 s
    PASS  sdc          22 of 22 items passed, 481 s
    PASS  power        5 of 5 items passed, 625 s
    PASS  rtl          6 of 6 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 741 s
    PASS  routing      6 of 6 items passed, 809 s
    PASS  ir           2 of 2 items passed, 1027 s
    PASS  lvs          12 of 12 items passed, 1419 s
    PASS  drc          3 of 3 items passed, 1438 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults

Release 1.0 is the layout and views of commit 2c8c7ad: GDS, LEF abstract,
Liberty models of both modes at three corners, netlists, SPEF and SDC, built
by ``make views`` and checked against the layout with 0 findings (signoff05).
Commits after 2c8c7ad change documents only.
