signoff01: first whole sign-off run
===================================

The sign-off command, every check, both modes, at 8 cores, on the layout of
run route01 (RTL at 3c4f6e2), in 58 minutes. The layout was rebuilt from the
next RTL commit while the DRC ran, so the DRC markers below come from a GDS
that changed during the check; the fault they show was reproduced by reading
the floorplan and is mended at its cause.

Result: SIGNOFF FAIL, 22 checks passed; failed bench, coverage, mutants,
gatesim, structure, crossings, drc and record. Passed included slack, clocks,
electrical, sdc, constrained, exceptions, equiv, rtl, lvs, routing, antenna,
grid, power, ir and macros::

    PASS  slack        42 of 42 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 45 pin shapes on TopMetal1
    FAIL  drc          3 of 4 items passed
        fail rule/NW.b1: 66 of '5.1.NW.b1 : Min. PWell width between NWell regions
        (different net) is 1.8 um' at (1950.21, 1225.43) ... and 63 more
    figures: synth_cells=44268 die_area_um2=2.9743e+06 power_mw=35.487
             setup_slack_ns=0.99492 hold_slack_ns=0.075432

Causes and fixes, each class of miss:

- bench, coverage, mutants, gatesim: the bench's commands run found that a
  COMMAND write without START loaded the configuration (an RTL fault, fixed
  in 7d0fb71); every check that runs the bench failed on it.
- structure: ahb_htrans[0] is unread. It is listed under the allowed unread
  inputs with its reason (the subordinate treats SEQ and NONSEQ alike).
- crossings: 240 crossings had no entry. The configuration now lists the
  toggle synchronizers, the held data each qualifies and the reset
  synchronizers; the check then passed its ten items alone.
- drc NW.b1: rows ran 1 um from a macro's top and bottom, leaving 0.95 um of
  p-well between the rows' n-wells and the macros'. Rows now stop 3 um away.
- record: runs/signoff.csv did not exist; the next whole run writes it.
- ir passed, but fed over whole TopMetal1 straps. The next run feeds only
  where the chip's TopMetal2 straps would cross them, as the plan assumes.
