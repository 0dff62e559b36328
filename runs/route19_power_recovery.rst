route19, power03 and route20: the layout of release 2.1
=======================================================

route19 is ``make final`` at 8 threads on the RTL of commit 2546456 (the unit
and group clock gates) with the trunk of commit 1959591, synthesized at
6.25 ns. power03 is ``make power-states`` on it, with the power bench of
release 2.0 (commit 6b76bb9), which forces and checks only the seventeen
regional gates. Timing is the flow's own: placement estimate at the tree
stage, extracted wires after routing, slow-corner setup and fast-corner hold.

Tries before route19
--------------------

Each try ran from the stage that changed, and none before route19 passed the
balance stage.

- Four strip taps, group gates moved beside their tap, result gate in the
  strip: the tree stage stopped, with no free flop nearest strip tap 3. With
  ``dump_rmw`` and the peak search gated, the strips kept 0 to 17 free
  flops. One strip tap from the south node now takes them.
- With one strip tap, the first global route had 2 gcells a track over, west
  of the spine level with the hub. The result gate's tree ran from the strip
  to ``range_out``, which lies below the code bank, and the peak gate's tree
  crossed the same gcells. The result gate now stands among the control
  logic beside ``range_out``.
- With the result gate moved, the balance stage stopped at a flop spread of
  0.303 ns at slow, over its 0.30 ns. Its cost was the all-sink band only,
  which the SRAM pins set, so no move helped the flops; and a tap's window
  less its measured padding mispredicted taps whose last stage drives a
  heavy root. The balance now weighs the flops' band against its limit too
  and counts padding at the mean stage delay.
- With the balance mended, the first global route had 2 gcells a track over
  (x 1,030 um level with the hub, and in the strip beside pair 3). Nine group
  gates beside the centre tap spread their leaf trees from it across the
  array's west edge. The SRAM lead had also taken a stage off pins only 0.02
  to 0.05 ns short, which left them 0.1 ns long (all-sink spread 0.578 ns).
  Group gates now stay where the placer put them, with one wire each from
  the tap, and a stage comes off an SRAM pin only where it is more than
  0.05 ns short.

route19
-------

The trunk has 35 buffers (release 2.0: 45), 35 taps (31 gates and four
ungated tap buffers) and 16 group gates below the taps. The tree stage's log::

    trunk: tap strip takes 32 ungated sinks
    trunk: tap control_sw takes 87 ungated sinks
    trunk: tap control_centre takes 115 ungated sinks
    trunk: tap crossing takes 51 ungated sinks
    trunk: 35 buffers and 133 padding stages, 35 taps and 16 group gates at 11 stages below the pin
    trunk balanced at slow: 2.284 to 2.487 ns, band 0.203 ns

The balance stage moved one tap by one stage (padding 225 to 224 stages of
sg13g2_buf_2, nearly all below a gate)::

    Flop spread at slow 0.213 ns, limit 0.30 ns, met
    All-sink spread at slow 0.379 ns, limit 0.60 ns, met; the SRAM pins widen the flops' spread by 0.166 ns
    Flop spread at fast 0.095 ns, limit 0.15 ns, met
    All-sink spread at fast 0.166 ns, limit 0.60 ns, met; the SRAM pins widen the flops' spread by 0.071 ns

The SRAM clock stage took no stage off: every pin leads its DOUT flops by
0.202 to 0.228 ns. The route-fix stage found nothing (no synchronizer buffer,
no port without its buffer).

==========================================  ===============  ===============
Figure                                      route18 (2.0)    route19
==========================================  ===============  ===============
Tree stage WNS, slow                        +0.370 ns        +0.356 ns
First global route, gcells over capacity    0                0
Routed WNS slow / hold fast                 +0.369 / +0.052  +0.361 / +0.068
Hold cells                                  806              803
Router markers, antenna violations          0, 0             0, 0
Placed cells                                54,564           54,513
clk_core insertion at slow, latest sink     2.741 ns         2.492 ns
(flow's clock report)
Worst gate enable setup at slow / hold at   +4.00 / \-       +0.771 / +0.497
fast (flow, derated)
==========================================  ===============  ===============

The worst enable setup belongs to the band gates, whose enable comes from the
reader at the west edge, and the worst hold to the ``search_ctrl`` reference
gate.

Margin of the first global route
--------------------------------

Not met. The plan asks for at least one track of margin at the hub, in the
dump strip and between the bands. A script that global-routes the tree
stage's database and counts, in each area, the gcells that the router filled
to their adjusted capacity (margin 0) gives:

=====================================  ======================  ======================
Area, layer                            route18                 route19
=====================================  ======================  ======================
Hub (100 um square), Metal3            43 gcells at capacity   77
Dump strip, Metal2 / Metal4            41 / 17                 77 / 32
Between pairs 1 and 2 (the result      176                     282
gap), Metal3
=====================================  ======================  ======================

Nets that cross the hub and the result gap east to west are the array's
(slices and dump chains, about 65 to 85 per box), ``dump_rmw``'s nets of the
middle pairs, whose cells the placer spreads west from the strip, and the
peak search's reduction (40 to 50). The cause was traced no further, and no
change was made for it.

power03
-------

``make PNR_DIR=.../build/pnr power-states`` at 8 threads, with release 2.0's
power bench, about 10 minutes. Every state check passed, and every window
annotated all 195,637 pins::

    power target ok Tracking, gates closed: 5.86 mW at typ, target at most 12.0 mW
    power target ok Idle after reset: 5.30 mW at typ, target at most 10.0 mW
    power target ok Search: 37.80 mW at typ, target at most 57.4 mW

=========================  ==========  ==========  ==========  ==========
State (mW, typical)        Clock       Registers   Logic       Total
                           network
=========================  ==========  ==========  ==========  ==========
Search                     14.37       17.88       4.96        37.80
Tracking, gates closed     3.86        1.67        0.22        5.86
Tracking, gates held open  22.30       26.65       3.86        52.93
Idle after reset           3.66        1.47        0.06        5.30
Scan shift, 25 MHz         5.57        15.06       5.25        29.84
=========================  ==========  ==========  ==========  ==========

Search at 140 MHz takes 36.90 mW. SRAMs add 0.11 mW in tracking and idle and
0.59 mW in search. The power bench of commit d82127d, which also counts every
new gate's edges, passed each state's simulation on the same netlist; its
figures are those of the sign-off run.

Not run here: the sign-off command (see the release's sign-off record), and
the split of route19's power by class and place.

route20
-------

The first sign-off run of route19 (signoff12, from a clean clone of commit
3d00cf6, stopped by hand in the 160 MHz configuration's DRC) failed
one check, electrical, on the Liberty's fanout limit at every mode and
corner::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst _036227_/X 10 (at most 8), clk_core_tap_control_sw/X 10 (at most 8)

The south-west control tap's buffer drove its first padding stage and nine
group gates, and the core reset's root (the reset synchronizer's test-mode
gate) fed the planned tree's top buffer and nine data loads of the gates
that stay open through a reset, which the new RTL added. The placement's
repair reported the second one and left it, since the net is kept from
repair once the tree is built. A try that mended both where they arise, in
the tree stage's assignment and in the reset tree, moved the placement, and
its first global route stood one gcell a track over beside band 1. route20
therefore keeps route19's placement, trees and routes, and the route-fix
stage mends both as an ECO (commit 60b9bd9)::

    fanout: u_track_loop.u_gate_arm.u_cell moved from clk_core_tap_control_sw to clk_core_tap_control_centre
    fanout: u_track_loop.u_gate_capture.u_cell moved from clk_core_tap_control_sw to clk_core_tap_control_centre
    fanout: _000520_ had 10 loads, 3 moved behind _000520__fanout12399
    nets routed again 4
    router markers 0

The balance stage then padded the taps again and passed: flop spread
0.236 / 0.102 ns and all-sink spread 0.402 / 0.173 ns at slow / fast,
setup +0.361 ns at slow and hold +0.068 ns at fast, 54,514 placed cells. The
own clock-tree check gives 1.995 to 2.397 ns at slow (skew 0.402 ns) and
0.877 to 1.050 ns at fast, and the worst enable slacks are unchanged.

power04: route20's tracking power by class
-------------------------------------------

``signoff/power_parts.sh`` on windows of route20 that ``signoff/power_states.sh``
kept for tracking and idle (the power bench of commit d82127d, 160 MHz,
typical corner), as power02 split route18's. The rows add up to the timer's
total in both states::

    power parts track: rows add up to 4.032 1.815 0.014 5.862 mW, the report gives 4.032 1.815 0.014 5.862 mW (internal, switching, leakage, total), the state's own run 5.862 mW
    power parts idle: rows add up to 3.685 1.607 0.014 5.305 mW, the report gives 3.685 1.607 0.014 5.305 mW (internal, switching, leakage, total), the state's own run 5.306 mW

==========================================  ==================  ==================
Tracking (mW)                               route18 (power02)   route20 (power04)
==========================================  ==================  ==================
Trunk nodes and repeaters                   0.785               0.850
Tap drivers and tap buffers                 0.817               0.620
Padding stages                              1.142               0.104
Leaf buffers of the ungated taps            9.082               1.597
Flops on the ungated taps                   10.441              1.016
Leaf buffers and flops behind group gates   \-                  0.417
Gates                                       0.041               0.117
clk_smp and hclk networks and flops         0.833               0.799
Logic, SRAMs, the rest                      0.327               0.342
Total                                       23.468              5.862
==========================================  ==================  ==================

The ungated taps now hold 285 flops (3,039 in route18), at about 3.6 uW a flop
with their leaf buffers, and what runs every cycle is mostly the trunk, the
four ungated taps' trees and the other two clocks. In idle the split is the
same but for the tracking loop's per-sample groups (5.305 mW).
