route24 to route28: START tags and the two resets (release 2.3)
===============================================================

Release 2.3 mends three faults of release 2.2's RTL and lays the block out
again. route24 to route28 are ``make final`` at 8 threads. route28 is the
layout of release 2.3, and rec160f and rec140f are the partial sign-off runs
that recorded its figures.

The faults
----------

Both START faults came from smp_capture comparing the START tag with
start_seq at the edge that loaded the core-side register, not in the cycle
that used it. stream_ref was held for a whole sample interval, so a second
START written 7 to 9 hclk cycles after the first took the first START's
reference mark, and a START that reached the core in the cycle that loaded a
block let that block (which starts before the new reference sample) be
searched. The new unit bench ``block_start_tag_tb`` shows both on the old
RTL::

    two STARTs 8 apart, phase 20.0: REF_SAMPLE 12401, peak hypothesis 997 value 12233, expected 999 value 12233, first block 49, FAIL
    START 134.0 ns after a block end: REF_SAMPLE 77316, peak hypothesis 872 value 15723, expected 1000 value 15923, first block 301, FAIL
    part 1, two STARTs: 4 of 41 points fail (spacing/phase): 8/20.0 9/20.0 10/20.0 11/20.0
    part 2, START after a block end: 8 of 31 points fail (ns): 134.0 137.0 138.0 139.0 140.0 141.0 142.0 145.0

The reference mark now lasts one cycle and both tags are compared with
start_seq where they are used. The bench passes at 7.14 and 6.25 ns.

The two reset faults came from rst_smp_n and hresetn clearing core-side
registers of their crossings at any point of a clk_core cycle, while
registers that only rst_core_n clears read them. ``block_reset_split_tb``
lets the pin fall just before an edge and holds one reader at its old value
for that edge, as a longer reset path would. On the old RTL 11 of 17
rst_smp_n cases and 14 of 21 hresetn cases fail, for example::

    FAIL 803450000 rst_smp_n alone in tracking, u_search_ctrl.track_stop held, fall 0.071 ns before an edge: no epoch record after the loss (16)
    FAIL 3672570000 hresetn alone in a search, u_ahb_regs.command_sync held, fall 0.071 ns before an edge: no cmd_start, cmd_stop or rd_req from the reset (2, 0, 0)

The reset reach check (``make reset-reach``) finds the same faults in the
netlist of the old RTL, 211 pairs of a cleared register and a reader under
rst_smp_n and 34 under hresetn, and none on the new RTL. Both synchronizers now assert on a
clk_core edge for the other domain's pin (``reset_sync_shared``), the bridge
decodes requests from a third flop, and the hclk-side held data loads on
flags that hresetn can only clear.

Layout runs
-----------

route24 and route25 failed the balance stage, which refuses to finish with
any end below the hold aim of +0.070 ns. The repair after the edits had
brought the ends to the aim on its estimate, and routing and extracting the
repaired nets again took back up to 11 ps::

    route24  worst hold at fast, ns   0.070 (0 below aim)  0.070 (1 below aim)
    route25  worst hold at fast, ns   0.064 (1 below aim)  0.065 (1 below aim)
             u_acc_bank[2].u_dump.bank_addr[2] -> u_acc_bank[2].u_sram.u_macro/A_ADDR[2]

The repair on routed wires now aims 5 ps past the aims and runs again on the
new extraction, up to three passes. route26 passed every stage, but with
55,344 placed cells, over the 55,000 of the release 2.2 target. Its netlist
had 401 cells more than release 2.2's, and synthesis reported
the clock missed by 0.54 ns on a path from hresetn to the bridge's clears
through the scan-shift bypass of the new synchronizer. That path is cut by
set_case_analysis on test_mode, and OpenSTA finds no such path in the same
netlist, but the synthesis estimate does not follow the constant through the
bypass gate. route27 wrote the bypass as an AND-OR, like ``reset_sync``, and
the estimate still took the path (0.41 ns short), and its routing stage
reached 56,158 cells, so it was stopped. route28 cuts the reset pins' paths
in the synthesis script only, and its estimate meets 6.25 ns with 0.11 ns to
spare.

==================================  ============  ===========  ===========  ===========
Figure                              route23       route26      route27      route28
==================================  ============  ===========  ===========  ===========
Synthesized cells (synthesis)       44,981        45,382       45,402       45,199
Estimate at 6.25 ns (synthesis)     +0.09 ns      -0.54 ns     -0.41 ns     +0.11 ns
Placed cells                        54,595        55,344       56,158 at    54,922
                                                               routing
Setup, slow with maximum RC         +0.373 ns     +0.367 ns    \-           +0.362 ns
Hold, fast with minimum RC          +0.071 ns     +0.072 ns    \-           +0.075 ns
SRAM clock leads within 0.02 ns     4 of 10       4 of 10      \-           6 of 10
Spread, flops, slow / fast          0.184 /       0.224 /      \-           0.241 /
                                    0.101 ns      0.122 ns                  0.104 ns
==================================  ============  ===========  ===========  ===========

route23's figures are release 2.2's, and the others are the flow's on its
extraction. The remaining 218 synthesized cells over release 2.2 are not in
the new registers (eight flops and a few gates): the same synthesis script
gave 45,580 cells on release 2.2's RTL, so we take them as the mapping's
spread from one netlist to the next.

Sign-off figures
----------------

rec160f and rec140f ran placement, routing, power, slack, clocks, sdc,
constrained, exceptions, crossings, structure, electrical, size, corners and
parasitics on route28 with ``--record``, and every check passed::

    rngcorr_160: setup_slack_ns=0.36276 hold_slack_ns=0.074538 power_mw=22.258 synth_cells=45189 cell_area_um2=1.0425e+06
    rngcorr:     setup_slack_ns=1.2261  hold_slack_ns=0.074538 power_mw=20.733

The crossings check takes rst_smp_n and hresetn into the two clk_core
synchronizers as listed synchronizer crossings (11 of 11 items). The reset
network report gives the new networks::

    core_xing  u_core_xing_reset   67 flops, depth  5, latest 3.930 ns (network 1.186), recovery 4.218 / 5.307, removal 1.135 / 0.454 ns (slow / fast)
    bridge     u_bus_core_reset    36 flops, depth  3, latest 3.475 ns (network 0.722), recovery 4.720 / 5.517, removal 1.028 / 0.389 ns (slow / fast)

Correlation
-----------

Run corr04 (``make correlate`` on route28 against rec160f and rec140f) puts
the flow's routed timing beside sign-off's. Every worst slack agrees within
1 ps, and so does each of sign-off's 100 worst endpoints of every check, in
both configurations::

    rngcorr_160  slow        setup  0.363     0.362   -0    -0            200/200  u_replay_reader.read_word[31]$_DFF_PP0_/D
    rngcorr_160  fast        hold   0.075     0.075   +0    -0            198/200  u_acc_bank[3].u_sram.u_macro/A_ADDR[7]
    rngcorr_160  shift_slow  setup  19.208    19.208  -0    -0            196/200  u_ahb_regs.ahb_hrdata[1]$_DFFE_PN0P_/D

Among the 200 worst of shift_slow setup, port and scan paths still read up
to 161 ps low in the flow, as on route22 and route23, but none of them is
among the 100 worst on route28.

The first global route of route28's tree database (``make route-margin``)
leaves 23 gcells at capacity in the areas it counts, none over (route23:
15)::

    gcells at capacity in the areas 23
    gcells over capacity anywhere 0

Not checked
-----------

The benches are zero-delay and model a late reset path by holding one
register. The one-period bound on rst_smp_n and hresetn into clk_core, which
keeps the core's clear within an edge of a cleared toggle, is timed by the
SDC but was not simulated with delays.
