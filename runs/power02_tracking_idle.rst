power02: tracking and idle by class and place on release 2.0's layout
======================================================================

Before any clock gate of release 2.1 goes in, we measured where the power of
tracking and idle goes on route18 (release 2.0, commit 75cbf18), at 160 MHz
and the typical corner, with the power bench and scripts of release 2.0.

Runs
----

``KEEP_VCD=1 make PNR_DIR=build/route18 POWER_DIR=build/power_parts/states
THREADS=4 power-states`` took 9.5 minutes on four threads. Every state check
passed, every window annotated all 196,258 pins, and each figure equals
release 2.0's::

    track: 8 epochs in the window (case 8), 14 records so far
    power search typ: 57.37 mW, 196258 of 196258 pins annotated
    power track typ: 23.47 mW, 196258 of 196258 pins annotated
    power track_open typ: 72.82 mW, 196258 of 196258 pins annotated
    power idle typ: 23.20 mW, 196258 of 196258 pins annotated
    power shift typ: 29.64 mW, 196258 of 196258 pins annotated

``CORE_PERIOD_NS=6.25 sh signoff/power_parts.sh build/power_parts/states
build/route18 build/power_parts``, with ROUTER as tools/tools.mk sets it,
then reads the layout, the parasitics and the windows of tracking and idle
that these runs kept, as the power-by-state runs read them, and takes every
instance's power from the timer. It took 18 seconds::

    power parts track: rows add up to 17.517 5.937 0.014 23.468 mW, the report gives 17.517 5.937 0.014 23.468 mW (internal, switching, leakage, total), the state's own run 23.468 mW
    power parts idle: rows add up to 17.377 5.811 0.014 23.201 mW, the report gives 17.377 5.811 0.014 23.201 mW (internal, switching, leakage, total), the state's own run 23.201 mW

The classes come from the clock walk and the names. Each clock is walked from
its port, and below a tap buffer or a regional gate every leaf buffer, flop and
SRAM takes that tap or gate as its place. Trunk, tap and padding cells are
named by the trunk builder. A flop's unit is the first level of its
hierarchical name (g_slice by slice, the dump units by bank), and the 17 flops
at the top level are the gates' retiming flops. Logic goes to the units whose
flops, SRAMs or output ports it feeds, shared equally where it feeds several.
A flop's clock-pin power is its internal power with every other pin held at
its duty in the window and no transitions; the rest of its power is counted
as data. Every instance goes to one row or is shared out over rows, so the rows
must add up to the power report, and the script fails when they do not or
when the report differs from the state's own run.

Results
-------

The tables are those that signoff/power_parts.tcl writes into
build/power_parts/power_parts.rst, in mW.

==========================================  ======  ======  ======
Class                                       Cells   track   idle
==========================================  ======  ======  ======
clk_core trunk nodes and repeaters              21   0.785   0.785
clk_core tap drivers and tap buffers            23   0.817   0.817
clk_core padding stages                        150   1.142   1.142
clk_core buffers above the taps, unplanned       0   0.000   0.000
Regional gates                                  17   0.041   0.041
Gates inside units                               0   0.000   0.000
Leaf buffers, ungated taps                     527   9.082   9.082
Leaf buffers, regional gates                  1015   0.001   0.001
Leaf buffers, gates inside units                 0   0.000   0.000
Flops, ungated taps                           3039  10.441  10.323
Flops, regional gates                         5642   0.004   0.004
Flops, gates inside units                        0   0.000   0.000
Flops, clk_smp and hclk                        504   0.428   0.430
Logic                                        41383   0.210   0.059
Core reset tree                               1200   0.000   0.000
SRAMs                                           10   0.111   0.112
clk_smp network                                 40   0.050   0.050
hclk network                                    49   0.355   0.355
Spare cells                                    954   0.000   0.000
Fill, decap and antenna cells               111748   0.000   0.000
Total                                       166322  23.468  23.201
==========================================  ======  ======  ======

Idle draws 0.27 mW less than tracking, 0.12 mW of it in the flops and
0.15 mW in the logic, most of that the tracking loop's. The flops split as
follows in tracking:

=========================  =====  ==========  =====  ======
Flops (mW)                 Flops  Clock pins  Rest   Total
=========================  =====  ==========  =====  ======
Flops, ungated taps         3039      10.340  0.100  10.441
Flops, regional gates       5642       0.000  0.004   0.004
Flops, gates inside units      0       0.000  0.000   0.000
Flops, clk_smp and hclk      504       0.393  0.035   0.428
=========================  =====  ==========  =====  ======

By tap and gate in tracking (idle is within 0.09 mW of it at every tap):

================  =====  ============  =====  ============  ===============  =========  =====  =====
Tap or gate (mW)  Flops  Tap, padding  Gate   Leaf buffers  Flop clock pins  Flop rest  SRAMs  Total
================  =====  ============  =====  ============  ===============  =========  =====  =====
band_registers0      22         0.092  0.000         0.193            0.076      0.000  0.000  0.362
band_registers1      34         0.090  0.000         0.219            0.117      0.000  0.000  0.427
band_registers2      33         0.092  0.000         0.224            0.114      0.000  0.000  0.430
band_registers3      24         0.093  0.000         0.222            0.083      0.000  0.000  0.399
control_centre      705         0.110  0.000         1.676            2.386      0.025  0.000  4.197
control_sw         1558         0.105  0.000         3.364            5.287      0.069  0.000  8.825
replay              380         0.153  0.000         1.433            1.298      0.007  0.110  3.000
result               50         0.167  0.000         0.289            0.173      0.000  0.000  0.628
strip0               39         0.129  0.000         0.237            0.135      0.000  0.000  0.501
strip1               76         0.120  0.000         0.506            0.263      0.000  0.000  0.889
strip2               80         0.122  0.000         0.549            0.277      0.000  0.000  0.948
strip3               38         0.130  0.000         0.171            0.131      0.000  0.000  0.432
code                658         0.059  0.002         0.000            0.000      0.001  0.000  0.062
dump0               191         0.022  0.002         0.000            0.000      0.000  0.000  0.025
dump1               191         0.036  0.002         0.000            0.000      0.000  0.000  0.039
dump2               191         0.023  0.002         0.000            0.000      0.000  0.000  0.025
dump3               191         0.022  0.002         0.000            0.000      0.000  0.000  0.024
dump4               191         0.015  0.002         0.000            0.000      0.000  0.000  0.018
dump5               191         0.015  0.002         0.000            0.000      0.000  0.000  0.017
dump6               191         0.036  0.002         0.000            0.000      0.000  0.000  0.039
dump7               191         0.022  0.002         0.000            0.000      0.000  0.000  0.025
lane0               432         0.038  0.002         0.000            0.000      0.000  0.000  0.041
lane1               432         0.037  0.002         0.000            0.000      0.000  0.000  0.040
lane2               432         0.039  0.002         0.000            0.000      0.000  0.000  0.042
lane3               432         0.038  0.002         0.000            0.000      0.000  0.000  0.040
lane4               432         0.039  0.002         0.000            0.000      0.000  0.000  0.041
lane5               432         0.038  0.002         0.000            0.000      0.000  0.000  0.041
lane6               432         0.039  0.002         0.000            0.000      0.000  0.000  0.041
lane7               432         0.037  0.002         0.000            0.000      0.000  0.000  0.040
================  =====  ============  =====  ============  ===============  =========  =====  =====

The flops of the ungated taps by unit, clock pins and data together:

====================  =====  =====  =====
Unit                  Flops  track  idle
====================  =====  =====  =====
u_track_loop            959  3.319  3.245
u_search_ctrl           832  2.849  2.834
u_peak_search           345  1.180  1.174
u_range_out             330  1.119  1.114
u_ahb_regs              188  0.638  0.633
u_replay_reader         173  0.595  0.589
u_smp_capture            61  0.216  0.216
top level                17  0.058  0.058
u_acc_bank[0].u_dump     16  0.056  0.055
u_acc_bank[1].u_dump     16  0.056  0.055
u_acc_bank[2].u_dump     16  0.056  0.055
u_acc_bank[4].u_dump     16  0.056  0.055
u_acc_bank[5].u_dump     16  0.056  0.055
u_acc_bank[6].u_dump     16  0.056  0.055
u_acc_bank[7].u_dump     16  0.056  0.055
u_acc_bank[3].u_dump     16  0.055  0.055
reset synchronizers       6  0.021  0.021
====================  =====  =====  =====

The units behind each ungated tap, in flops (the replay tap's SRAM is port B
of the sample buffer):

===============  =====  ================================================================================================================================
Tap              Sinks  Flops (or SRAM) by unit
===============  =====  ================================================================================================================================
band_registers0     22  u_replay_reader 22
band_registers1     34  u_peak_search 18, u_replay_reader 16
band_registers2     33  u_replay_reader 20, u_peak_search 13
band_registers3     24  u_replay_reader 22, top level 2
control_centre     705  u_search_ctrl 312, u_range_out 196, u_peak_search 139, u_track_loop 42, u_replay_reader 9, top level 6, reset synchronizers 1
control_sw        1558  u_track_loop 851, u_search_ctrl 328, u_ahb_regs 188, u_range_out 134, u_peak_search 36, u_smp_capture 16, reset synchronizers 5
replay             381  u_search_ctrl 184, u_replay_reader 84, u_track_loop 66, u_smp_capture 45, u_sample_buf.u_macro 1, top level 1
result              50  u_acc_bank[4].u_dump 16, u_acc_bank[3].u_dump 15, u_peak_search 7, u_search_ctrl 7, top level 3, u_acc_bank[2].u_dump 2
strip0              39  u_peak_search 33, u_acc_bank[0].u_dump 4, top level 1, u_acc_bank[2].u_dump 1
strip1              76  u_peak_search 33, u_acc_bank[1].u_dump 16, u_acc_bank[2].u_dump 13, u_acc_bank[0].u_dump 12, top level 1, u_acc_bank[3].u_dump 1
strip2              80  u_peak_search 33, u_acc_bank[5].u_dump 16, u_acc_bank[6].u_dump 15, u_acc_bank[7].u_dump 12, top level 3, u_search_ctrl 1
strip3              38  u_peak_search 33, u_acc_bank[7].u_dump 4, u_acc_bank[6].u_dump 1
===============  =====  ================================================================================================================================

Note that none of range_out's 330 flops hangs from the result tap or the
strips. 196 are on control_centre and 134 on control_sw. The result tap
clocks 33 flops of the dump units of banks 2 to 4, seven of the peak search,
seven of the search controller and three retiming flops, and each strip tap
holds 33 flops of the peak search.

What it orders
--------------

Tracking spends 19.4 mW of its 23.5 mW on the 3,039 flops of the ungated taps
(10.3 mW in their clock pins) and on the 527 leaf buffers above them
(9.1 mW), about 6.4 uW for each flop. Everything behind the seventeen gates
draws 0.05 mW. The rest runs regardless of the gates: the trunk nodes 0.79 mW,
the tap drivers and tap buffers 0.82 mW, the padding 1.14 mW (0.52 mW of it
above the gates), hclk 0.70 mW and clk_smp 0.13 mW with their flops, the
sample buffer 0.11 mW and the logic 0.21 mW.

To reach 12.0 mW, tracking must lose 11.5 mW, and idle must lose 13.2 mW to
reach 10.0 mW. At 6.4 uW a flop that is about 1,800 and 2,070 of the 3,039
always-clocked flops, so the work is mainly in the flops and leaves of the two
control taps (13.0 mW together) and the replay tap (3.0 mW), largest first:

1. Enable gating in the tracking loop (959 flops on ungated taps, 3.3 mW in
   their flops and about 6.1 mW with their leaf buffers) and the search
   controller (832 flops, 2.8 mW and about 5.3 mW).
2. Gates by unit for the peak search (345 flops), range_out (330), the
   register bridge's core side (188) and the replay reader (173), about
   6.6 mW with their leaf buffers.
3. Padding moved below the gates: at most 1.1 mW, of which 0.52 mW is above
   the present gates.

The trunk, the tap drivers, hclk, clk_smp and the sample buffer, about 2.6 mW,
stay, so in idle at most about 1,100 flops can keep an always-running leaf.

Targets in the power tables
---------------------------

``make power-states`` now prints the release 2.1 targets with their figures
(tracking with the gates closed at most 12.0 mW, idle after reset at most
10.0 mW, search at most 57.4 mW, typical corner) and fails where a state is
over its target. They are judged only when clk_core runs at the 160 MHz
grade's period from design_160.json, so the 140 MHz search run stays a
record. On route18 ``make power-states`` fails in its tables step::

    power target FAIL Tracking, gates closed: 23.47 mW at typ, target at most 12.0 mW
    power target FAIL Idle after reset: 23.20 mW at typ, target at most 10.0 mW
    power target ok Search: 57.37 mW at typ, target at most 57.4 mW
    FAIL power targets: Tracking, gates closed: 23.47 mW at typ, target at most 12.0 mW; Idle after reset: 23.20 mW at typ, target at most 10.0 mW

The make recipe was also run with a stand-in for the state runs that only
makes the tables, on copies of these results. With tracking set to 11.90 mW and idle to 9.90 mW by hand it passed
and printed the three targets. With idle at 10.01 mW it failed on idle alone,
and at 7.14 ns the search run printed that the targets are not judged.

Failures seen and not checked
-----------------------------

power_parts.tcl failed, as it should, on a copy of the tracking run whose
total was edited to 23.0 mW ("the report gives 23.4680 mW, the state's own
run 23.0000 mW"), and a copy of the script that left the SRAMs out failed on
the sums ("the total power of the rows is 23.3570 mW, the report's
23.4680 mW").

Only the typical corner was split. Glitch power is not counted (zero-delay
simulation), and the SRAM figures rest on their Liberty tables alone, so they
are estimates. The split of a flop into clock pin and data rests on the
Liberty's state conditions at the window's duties, and logic shared by
several units is split equally, which moves 0.2 mW at most.
