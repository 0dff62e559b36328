route01: clock tree, routing and GDS
====================================

First run of the stages after placement, on the RTL at commit 3c4f6e2 (the
flow scripts committed in 94763b5), 8 threads. ``make final`` rebuilt
placement to GDS in about 3.5 minutes; reruns with unchanged inputs gave
byte-identical DEF and GDS.

Clock tree
----------

The tree builder was given clusters of 8 (the kit's fanout limit), a skew
bound of 0.3 ns and buffers from buf_2 to buf_16. It balances through the
seventeen regional gates, so the hand-built trunk of the plan was not needed
to meet the targets. The root buffer sits at the south-west pin and the trunk
runs on Metal4 and Metal5 to a hub near (968, 552) um, from which branches
reach the code gate, the lane gates in two groups and the dump gates in two
groups. After routing, on the flow's own extraction:

=========  ========  =====  ==============  =========  ==============  =========
Clock      Region    Sinks  Insertion slow  Skew slow  Insertion fast  Skew fast
=========  ========  =====  ==============  =========  ==============  =========
clk_core   ungated   2871   1.86            0.17       0.83            0.10
clk_core   code      659    1.81            0.16       0.83            0.07
clk_core   lane0..7  432    1.80 to 1.84    0.03-0.08  0.79 to 0.83    0.01-0.03
clk_core   dump0..7  160    1.79 to 1.87    0.09-0.20  0.79 to 0.85    0.04-0.08
clk_core   all       8266   1.87            0.22       0.85            0.11
clk_smp    all       184    1.07            0.19       0.47            0.08
hclk       all       319    0.52            0.01       0.22            0.01
=========  ========  =====  ==============  =========  ==============  =========

Enable slack at the gates is 4.58 to 5.38 ns at slow and 5.97 to 6.29 ns at
fast.

Timing
------

===========================  ==========  =========  ==========  =========
Point                        Setup slow  Hold slow  Setup fast  Hold fast
===========================  ==========  =========  ==========  =========
After tree, before repair    -0.545      -0.566     2.77        -0.238
After tree repair            0.769       0.192      2.90        0.100
Global route, before repair  0.741       -0.020     3.05        -0.025
After route (extracted)      0.838       0.235      3.06        0.088
===========================  ==========  =========  ==========  =========

Hold repair after the tree added 533 buffers, mostly at the SRAM inputs
(R9). The sign-off command's slack, electrical and clocks checks, run alone
on these views, passed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    setup_slack_ns=0.994924 hold_slack_ns=0.075432
    clock_latency_ns=1.787 clock_skew_ns=0.230 port_skew_ns=0.103 clock_slew_ps=124.3

The first electrical run failed on 101 ports that met logic with no buffer,
because placement removes synthesis's buffers and did not put port buffers
back. Placement now buffers every port.

Routing
-------

Layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. The first
global route left 198 gcells over the reduced capacity (none short of real
tracks), in three places: the west edge beside the code bank where the
sample pins pass the macro's side, the east strip beside the bank column and
the mouths of the bank channels. Detailed routing converged::

    router violations 0
    antenna violations 0
    wiring faults 0
    unconnected supply pins 0

The overflow is a floorplan matter (the sample pins' range runs past the code
bank) and is left for the next floorplan change. The picture route01.png shows
the routed signals.
