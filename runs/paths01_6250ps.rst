paths01: release 1.2's layout timed at 6.25 ns
==============================================

Before any change for the 160 MHz grade, release 1.2's databases were timed
again with clk_core at 6.25 ns and its setup uncertainty at 0.1875 ns by
flow/path_list.tcl (which ``make path-list`` runs on the routed layout of
the checkout): the placed database of release 1.1
(the base of release 1.2, ideal clocks, placement parasitics) and the routed
layout eco01 (propagated clocks, extracted wires), both modes at the slow and
fast corners. Every other constraint is that of the 140 MHz part.

=============================  =============  =============
Scene, check                   placed         routed eco01
=============================  =============  =============
func slow, setup               -0.211 (29)    -0.177 (56)
func fast, setup               +2.033         +1.978
func slow, hold                -0.640 (275)   +0.209
func fast, hold                -0.266 (291)   +0.087
shift, setup and hold          met            met
=============================  =============  =============

Worst slack in ns, with the failing endpoints in brackets. The placed hold
misses are the SRAM inputs and scan paths before hold repair, as at 7.14 ns.

Setup endpoints under +0.3 ns at slow, by class (routed eco01 unless noted):

==========================================  =====  =======  ======  =================================
Class                                       Ends   Failing  Worst   Cause
==========================================  =====  =======  ======  =================================
Dump: bank word into the new total          89     29       -0.177  32-bit sum after the bank word
                                                                    crosses from the channel; logic
                                                                    5.3 ns, the channel wire, and the
                                                                    first-sweep gate in front of it
Tracking loop: E and L energies             51     8        -0.160  28-bit magnitude and sum in one
                                                                    cycle (late_q to late_energy)
Broadcast: band capture into accumulators   145    13       -0.118  capture flag through the chip
                                                                    choice into the 17-bit add; placed
                                                                    it was +0.013, so wire and repair
Dump: magnitudes and the rest               50     2        -0.087  17-bit magnitude sum, ripple form
Bank word into the peak search              31     2        -0.021  wire along the bank column
Peak search reduction                       55     0        +0.005  32-bit compare and choice
Result port (res_ready, res_data)           15     0        +0.087  port budget in ns, unchanged
SRAM read, DOUT into its flop               32     0        +0.252  port B of the sample buffer; the
                                                                    pin was clocked 0.15 ns early
Core reset release into the peak search     1      1        -0.197  placed only: repair buffers of the
                                                                    reset network
==========================================  =====  =======  ======  =================================

Logic-bound classes and what was changed
----------------------------------------

- The dump's sum: logic, with the channel wire and a gate in front. The old
  bank word is now registered again at the channel mouth, in the cycle that
  the total used to wait before its write, and the first-sweep zero goes into
  that register. The write stays at step 2m + 7.
- The tracking loop's energies: logic. The six magnitudes are registered
  before the energies are summed, one stage more; the NCO is written 7
  cycles after a sample instead of 6, against 10 allowed.
- The broadcast is not logic-bound (+0.013 ns placed), so no broadcast stage
  was added and the replay timing is unchanged. The peak search, the bank
  word into it and the result port are left to placement and repair.
- The SRAM read class closes by the early SRAM clock (flow/sram_clock.tcl):
  each SRAM clock pin is clocked 0.25 ns ahead of the mean of its DOUT flops.

The first synthesis of the changed RTL at 6.25 ns and its placement gave
-0.179 ns at placement (ideal clocks), on the peak search's second stage; the
tree stage then gave +0.291 ns with the SRAM reads worst, and +0.389 ns with
the early SRAM clock. See the run table for the layouts that followed.

Not run here: the shift mode's own periods did not change, and the hold of the
placed database is before repair, so its figures only show the scale.
