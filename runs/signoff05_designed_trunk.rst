signoff03 to signoff05: whole runs on the layout with the designed trunk
========================================================================

Each run is `make signoff` on 8 threads from a clean clone of the named
commit, with an empty build folder: synthesis to GDS, then the sign-off
command, the own checks and the hand-off views.

signoff03 (commit c58efd2, layout route05), stopped
---------------------------------------------------

The netlist-based checks could not read the routed netlist::

    ERROR rtl          0 of 1 items passed, 22 s
    ERROR gatesim      11 of 12 items passed, 277 s
        error run: yosys exited with 1: .../final.v:166370: ERROR: Cannot add cell
        `\clk_core_pad_band_registers0_1' because a signal with the same name was
        already created at .../final.v:33052.7-33052.37!
    FAIL  parasitics   0 of 3 items passed, 229 s
        fail slow_1p08V_125C: 134 of 52952 loaded nets have no or partial parasitics

Cause: the trunk script named each net after the cell that drives it, and a
netlist may not hold a net and a cell of one name (structure, equiv, rtl,
crossings, power, ir and parasitics failed the same way). Fix: trunk nets take
a suffix (commit 0b0dc23, layout route06, no other change to the flow's
figures). On route06 those checks pass alone (gatesim, structure, equiv, rtl,
size; parasitics, power, ir, crossings). The run was stopped after LVS had
passed, to free the machine for a whole run on route06.

signoff04 (commit 5ec666b, layout route06)
------------------------------------------

30 checks passed and one failed::

    PASS  drc          3 of 3 items passed, 3351 s
    PASS  lvs          12 of 12 items passed, 1114 s
    PASS  slack        42 of 42 items passed, 318 s
    PASS  clocks       22 of 22 items passed, 553 s
    FAIL  record       16 of 19 items passed, 0 s
        fail power_mw: 41.438, recorded as 35.817 (within 0.716)
        fail setup_slack_ns: 1.0973, recorded as 0.81221 (within 0.143)
        fail wire_length_um: 3.606e+06, recorded as 3.4027e+06 (within 6.81e+04)
    SIGNOFF FAIL rngcorr (not signed off): 30 passed; failed: record

The figures had moved with the new layout: the trunk and its padding add clock
buffers and wire (power up 16%, wire up 6%), and setup improved. runs/signoff.csv
was renewed with `--record` on power, slack and routing on the same layout
(commit 2c8c7ad). Every own check passed (scan shift through all ten chains,
X after reset, the clock tree at three corners in both modes, the trunk plan
against the layout, symbol-aided latency of 6 cycles), and the views check had
0 findings.

signoff05 (commit 2c8c7ad, layout route06)
------------------------------------------

``make signoff`` from a clean clone with an empty build folder, 68 minutes in
all, exit status 0. The rebuilt layout is route06 (its DEF is identical to the
one the trunk plan was read from). The sign-off command::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  placement    3 of 3 items passed, 60 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  antenna      1 of 1 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  crossings    10 of 10 items passed, 228 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  electrical   19 of 19 items passed, 288 s
    PASS  macros       15 of 15 items passed, 292 s
    PASS  slack        42 of 42 items passed, 295 s
    PASS  corners      12 of 12 items passed, 296 s
    PASS  clocks       22 of 22 items passed, 511 s
    PASS  constrained  19 of 19 items passed, 511 s
    PASS  sdc          22 of 22 items passed, 512 s
    PASS  exceptions   3 of 3 items passed, 512 s
    PASS  gatesim      22 of 22 items passed, 532 s
    PASS  rtl          6 of 6 items passed, 661 s
    PASS  power        5 of 5 items passed, 678 s
    PASS  routing      6 of 6 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 725 s
    PASS  ir           2 of 2 items passed, 997 s
    PASS  lvs          12 of 12 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 3684 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults
    figures: synth_cells=44055 die_area_um2=2.9687e+06 cell_area_um2=9.7619e+05
             wire_length_um=3.606e+06 power_mw=41.438 setup_slack_ns=1.0973
             hold_slack_ns=0.042342 ir_drop_pct=0.036 clock_skew_ns=0.178
             clock_latency_ns=2.335 port_skew_ns=0.111 clock_slew_ps=94.2

The own checks passed::

    scan shift passed on build/pnr/final.v          (ten chains, 0 bits wrong)
    clock tree at slow, typ and fast, func and shift: passed
    trunk plan matches the layout
    latency: 6 to 6 cycles from stream_valid to the new phase
    own checks passed

and the views check::

    views checked: 0 findings

Left as they are: the eight mutant survivors (listed by the mutants check and
argued in the design review), the goal bench_phases_per_block without a bound,
and the density rules, which the DRC check does not run.
