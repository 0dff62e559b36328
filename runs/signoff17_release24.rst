Sign-off runs of release 2.4: signoff17 and release10
=====================================================

Release 2.4 moves the module ``reset_sync_shared`` from rtl/reset_sync.sv
into rtl/reset_sync_shared.sv, which both design descriptions list after
rtl/reset_sync.sv, so that every RTL file holds one module. Its text is
unchanged.

signoff17
---------

``make signoff`` at 8 threads from a clean clone of commit f659752 with an
empty build folder. It rebuilt the layout and exited 0 after 1 hour
18 minutes.

The build is route28 again. Against release 2.3's build (run signoff16),
these are equal byte for byte: the synthesized netlist, the placed DEF, the
routed DEF, netlist and SDC, the feed points, the spare inventory, and the
hand-off views' LEF, Liberty, netlists and SDC files. The routed GDS and the
views' GDS have the same records, and only the dates of the library record
and of the 373 structure records differ; the views' SPEF files differ only
in their DATE line.

Both configurations gave SIGNOFF PASS, 31 checks each, with frozen, levels
and faults not applicable. DRC was clean with the extra rules (1,834 s and
1,744 s), and LVS passed 12 of 12. Every own check passed, the hand-off
views' check found nothing, and ``make power-states`` met every target::

    SIGNOFF PASS rngcorr_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults
    own checks passed
    views checked: 0 findings
    power target ok Tracking, gates closed: 6.14 mW at typ, target at most 12.0 mW
    power target ok Idle after reset: 5.57 mW at typ, target at most 10.0 mW
    power target ok Search: 37.98 mW at typ, target at most 57.4 mW

Every PASS line, note and figure line of the sign-off command and of the own
checks equals signoff16's (runs/signoff16_release23.rst) but one: mutant 13
is now named at its new file and line::

    signoff16: survivor 13 (all): rtl/reset_sync.sv:52: u_core_xing_reset.stage1 stuck at 1
    signoff17: survivor 13 (all): rtl/reset_sync_shared.sv:24: u_core_xing_reset.stage1 stuck at 1

The figures line of each configuration::

    rngcorr_160: period_ns=6.25 setup_slack_ns=0.36276 hold_slack_ns=0.074538 power_mw=22.258 synth_cells=45189
    rngcorr:     period_ns=7.14 setup_slack_ns=1.2261 hold_slack_ns=0.074538 power_mw=20.733 synth_cells=45189

The mutant draws caught 27 of 30 and 17 of 20 in both configurations, with
the same six survivors as signoff16. The record check held every figure
within 2% of runs/signoff.csv, which is unchanged.

release10
---------

``make release`` at 8 threads in the same clone right after signoff17, with
signoff17's build folder, in about 20 minutes. No stage of the flow was
rebuilt, and the route check found nothing (54,666 signal nets). The
sign-off command with the release bars gave SIGNOFF PASS for rngcorr_160 and
for rngcorr, 31 checks each, with frozen, levels and faults not applicable
and nothing open. DRC was clean (586 s and 568 s; the kit's extra rules are
not run in a release over 10,000 cells), LVS passed 12 of 12, and the record
check passed 20 of 20 items. Its figures equal signoff17's::

    SIGNOFF PASS rngcorr_160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rngcorr: 31 passed; not applicable: frozen, levels, faults
