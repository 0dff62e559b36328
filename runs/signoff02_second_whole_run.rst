signoff02: second whole sign-off run
====================================

The sign-off command, every check, both modes, 8 cores, with ``--record``,
on the layout of commit 5e88835 (RTL frozen at 7d0fb71, rows 3 um from the
macros' edges, drop analysis fed at the chip's TopMetal2 crossings), in
63 minutes. The layout (route03) had slack +0.666 ns (setup, slow) and
+0.057 ns (hold, fast) on the flow's own extraction, and 0 router markers.

Result: SIGNOFF FAIL, 27 checks passed; failed equiv, rtl and structure::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 602 points of power.sources
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    FAIL  structure    6 of 7 items passed
        fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    FAIL  equiv        5 of 6 items passed
        fail macros: 1 of 1822 macro inputs differ from the synthesised netlist:
        u_code_bank.u_macro/A_BIST_DIN[31]
    FAIL  rtl          4 of 6 items passed
    figures: synth_cells=44055 die_area_um2=2.9687e+06 power_mw=35.817
             setup_slack_ns=0.81221 hold_slack_ns=0.043021
             ir_drop_pct=0.033 clock_latency_ns=1.833 clock_skew_ns=0.217

The DRC markers of signoff01 (NW.b1) are gone. All three failures had one
cause: the tie cell that held scan_out[0] low in the RTL also drives SRAM
test pins, and after stitching its net kept the port's name. The stitching
script now renames such a net (commit 62b7ac9). On the layout rebuilt from
that commit (route04) the three checks pass when run alone::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed

and every own check passes on it (scan shift through all ten chains, the
clock tree at three corners in both modes, the trunk plan against the
layout, the X check and the latency). A whole run on route04 has not been
made, so the DRC, LVS and timing results above belong to route03. Ten mutants
survive without failing the bars (four of 30 over all modules, six of 20 in
control, one of them a long counter), and their list is in the run's mutants
report. The drop of 0.033% is small because the feed points lie every 50 um
along the straps; it leaves out the chip's own drop.
