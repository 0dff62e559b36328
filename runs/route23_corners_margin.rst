route21 to route23: the flow at sign-off's corners
==================================================

route21 to route23 are ``make final`` at 8 threads on the RTL of release
2.1 (commit 97a3a10): route21 with the corner definition, the margins, the
fanout fix and the routing-margin fixes of release 2.2, route22 with the
global-route repair aim lowered as below (commit edda70f), and route23, the
layout of release 2.2, with the SRAM lead trim kept inside sign-off's clock
slew limit (commit 1c32795). Their timing is
the flow's own on the extraction that every stage now uses, which gives
sign-off's figures (run corr02).

The corner definition
---------------------

The definition was first tried on route20's tree database (route, route-fix,
balance and final stages only, scratch run). On route20's final database
the new extraction gives sign-off's worst slacks exactly::

    flow, route20:     slow setup +0.141844   fast hold +0.059568   slow hold +0.223839
    sign-off, route20: slow setup +0.141779   fast hold +0.059591   slow hold +0.223790

Half of the way there came from the Liberty alone: with sign-off's own SPEF
files read into the flow, the flow's kit Liberty read the worst setup
+0.0595 ns and the platform's +0.1418 ns. OpenROAD's extractor, run on
route20's DEF with the LEF's cut resistances, wrote a SPEF equal to
sign-off's on every net (capacitance and resistance ratio 1.0000 over 33,452
nets), while the router's own extraction with the same rules read a median
capacitance ratio of 1.037 (1.007 with its older engines, 0.968 to 1.084 from
the 5th to the 95th percentile) and the worst setup 29 to 37 ps low. The
extraction takes about 35 s a call at 8 threads.

On route20's tree the routed repair then took setup from -0.003 to +0.391 ns
and hold at fast to +0.071 ns (92 nets routed again). The worst path before
it was release 2.1's own, ``dump_rmw`` 4's step copy into its magnitude
register, whose inverters drove 94 to 182 fF of wire because the register
and its last gates stood at x 860 to 1,280 um and the step register at
1,617 um. It was the middle pairs' dump logic that the placer had spread
west (below).

The SRAM clock lead
-------------------

The tree stage leaves the leads 0.21 to 0.24 ns on the extraction. A first
trim that sized only the pin's own buffer moved one pin: each pin has a
single buffer of its own, and its sizes span only -0.03 to +0.01 ns. Taking
that buffer out, or hanging it one level higher, moved the lead by +0.12 to
+0.14 ns (0.346, 0.331 and 0.356 ns from 0.221, 0.213 and 0.214 ns), too far.
Sizing the leaf buffers of the DOUT flops as well reached every pin, but
widened the flops' spread at slow from 0.261 to 0.298 ns; a size is now kept
only where the sinks it moves stay inside the band that the limits allow,
read with the derate as the lead is. route22's balance report::

    pin                                       flops  before ns trimmed ns  sized   final ns verdict
    u_acc_bank\[1\].u_sram.u_macro/A_CLK         32      0.216      0.248      2      0.249 met
    u_acc_bank\[6\].u_sram.u_macro/A_CLK         32      0.207      0.242      2      0.245 met
    u_code_bank.u_macro/A_CLK                    64      0.223      0.248      3      0.248 met
    u_sample_buf.u_macro/B_CLK                   32      0.242      0.242      0      0.242 met

All ten pins ended between 0.242 and 0.252 ns in route22. The whole
sign-off run of route22 (signoff14) then failed its clocks check: the
weakened leaf buffers left 95 DOUT-flop clock pins at up to 173.6 ps of
slew at the typical corner, where sign-off allows 150 ps. A size is now
refused where it takes any sink's rising slew at slow past 0.20 ns (the
worst of those pins read 0.272 ns at slow), and a lead outside the
tolerance is reported, not failed. route23's balance report::

    u_acc_bank\[0\].u_sram.u_macro/A_CLK         32      0.227      0.227      0      0.227 missed
    u_acc_bank\[1\].u_sram.u_macro/A_CLK         32      0.216      0.233      4      0.234 met
    u_acc_bank\[6\].u_sram.u_macro/A_CLK         32      0.207      0.207      0      0.207 missed
    u_code_bank.u_macro/A_CLK                    64      0.223      0.223      0      0.223 missed
    SRAM clock pins with the lead outside 0.250 +- 0.020 ns: 6 of 10 (4_balance_sram_clock.rpt)

Six of the ten pins stay 0.023 to 0.043 ns short of the lower end, as in
release 2.1. The SRAM reads still have +0.373 ns of setup, since the worst
of them, port B of the sample buffer, is at 0.242 ns.

Fanout
------

With release 2.1's tree and reset-tree scripts the new check stops the tree
stage of route20's placement::

    Error: cts.tcl, 100 tree stage: 2 nets over the fanout limit of 8, worst _000520_ 10, clk_core_tap_control_sw_clock 10

With the fix, every stage reports ``no net over the fanout limit of 8``, the
south-west control tap drives three group gates through
``clk_core_tap_control_sw_2``, and the route-fix report of route22 reads
``nets routed again 0``.

Routing margin
--------------

``make route-margin`` counts the gcells with no track left after the first
global route in the hub's 100 um square, the strip and the three pair gaps.
Its boxes are not those of the route19 record, so route20 reads 487 here.
Selected tries, each from the placement, on the nominal corners (the last two
on release 2.2's). Columns count gcells at capacity; a dash is a figure that
the run's kept output does not give:

=============================================  ===  =====  ======  =====  =====  ====
Layout                                         Hub  Strip  Result  Other  Areas  Over
                                                           gap     gaps
=============================================  ===  =====  ======  =====  =====  ====
route20                                        75   99     311     2      487    0
Fanout fix only                                58   129    297     5      489    1
Strip margin 220 um                            3    76     21      7      107    0
Strip margin 280 um                            24   42     126     9      200    0
220 um, result gap kept clear                  0    88     0       5      93     1
and peak boxes 65 um wide                      0    75     2       10     87     0
and padding hops off the trunk's wire rule     0    67     2       7      76     0
and the strip at 80% density                   0    7      1       18     26     0
and the strip margin at 260 um                 0    3      1       20     24     0
Best of these (80%, padding hops off)          0    1      1       13     15     0
The best, release 2.2's corners                \-   \-     8       \-     23     1
and half density by the code bank (route21)    1    1      0       13     15     0
=============================================  ===  =====  ======  =====  =====  ====

The nets through the full gcells of route20 were mostly the middle pairs'
dump logic: banks 2 to 5's magnitudes, sums and old values at x 760 to
860 um, west of the array, with the peak search's reduction and the result
port bus beside them in the result gap. The lane bands are fenced during
global placement, and the strip with its 140 um was too small for the dump
logic, which left through the one opening. What remains is on Metal2 in the
gap between pairs 0 and 1, at the code bank's south-east corner (x 878 to
900 um) and where the peak reduction crosses between the pairs (x 1,490 to
1,562 um), plus a gcell each in the hub and the strip. The target of none at
capacity is missed after this second attempt; no third was made.

route21, route22 and route23
----------------------------

route21 repaired setup to the full +0.30 ns aim on the global routes. It
closed with setup +0.374 ns and hold +0.070 ns, but with 55,066 placed
cells, over the 55,000 allowed: the global-route repair found 299 ends below
the aim (worst -0.146 ns on the estimate), inserted 742 buffers and removed
268, and the routed layout then read +0.374 ns before any repair after
routing. route22 repairs to +0.15 ns on the global routes (estimate +0.268 ns
after it) and takes the rest on the extraction; it needs no setup repair
after routing either, and has 472 cells fewer.

=========================================  ===============  ===============  ===============  ===============
Figure                                     route20          route21          route22          route23
=========================================  ===============  ===============  ===============  ===============
Setup, slow with maximum RC, 6.25 ns       +0.142 ns        +0.374 ns        +0.373 ns        +0.373 ns
Hold, fast with minimum RC                 +0.060 ns        +0.070 ns        +0.070 ns        +0.071 ns
Hold, slow with maximum RC                 +0.224 ns        +0.217 ns        +0.212 ns        +0.212 ns
Placed cells                               54,514           55,066           54,594           54,595
Hold cells                                 803              603              605              606
SRAM clock leads                           0.202-0.222 ns   0.243-0.261 ns   0.242-0.252 ns   0.207-0.242 ns
Spread, flops, slow / fast                 0.236 / 0.102    0.258 / 0.103    0.242 / 0.100    0.184 / 0.101
Spread, all sinks, slow / fast             0.402 / 0.173    0.420 / 0.177    0.403 / 0.173    0.345 / 0.173
Nets over the fanout limit, any stage      2 (ECO)          0                0                0
Gcells at capacity in the areas, over      487, 0           15, 0            15, 0            15, 0
Router markers                             0                0                0                0
=========================================  ===============  ===============  ===============  ===============

route20's timing is sign-off's (run signoff13), the others' the flow's,
which partial sign-off runs read the same (on route21 +0.3742 / +1.2375 ns
and +0.0704 ns, on route22 +0.3728 / +1.2361 ns and +0.0700 ns in rec160e and
rec140e, on route23 +0.3727 ns and +0.0714 ns with the clocks check passing).
route23 differs from route22 only in the balance stage's leaf buffer sizes.

The balance stage was seen to fail below its aims: run on route20's tree
with the setup aim raised to 0.45 ns it stopped with ``FAIL 32 setup ends
below 0.45 ns``.

Not done or not checked here: a third attempt at the routing margin; the
flow's own power of route22 before the sign-off run (``make power-states``
is part of it).
