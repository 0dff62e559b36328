signoff08 and release03: release 1.2
====================================

Both runs were made from a clean clone of commit 4832aba with an empty build
folder, on 8 threads. ``make signoff`` rebuilt release 1.1's layout (route10)
from the flow, signed it off in its configuration, checked it against
release 1.1's checksums, applied the revision 0x02 patch and signed the
patched layout off in its own configuration, each with its own checks, views
and power. It took 2 h 18 min, with CI's checks run beside it for the first
27 minutes.

=========================================  ==================  ==================
Item                                       rngcorr (route10)   rngcorr-rev02
=========================================  ==================  ==================
Sign-off command                           SIGNOFF PASS, 31    SIGNOFF PASS, 32
                                           checks              checks (frozen)
Setup, worst (func, slow)                  +0.825 ns           +0.825 ns
Hold, worst (fast)                         +0.077 ns           +0.077 ns
clk_core skew, port-register arrival       0.162 ns, 2.328 ns  0.162 ns, 2.328 ns
hclk port-register arrival, slow           0.487 ns            0.489 ns
Synthesized cells (files.synth)            44,055              44,031
Placed cells                               55,045              55,045
Workload power, typical                    41.59 mW            41.60 mW
IR drop                                    0.042%              0.042%
DRC, LVS                                   pass, pass          pass, pass
Coverage, lines and branches               99.1%, 98.8%        99.1%, 98.8%
Mutants, all and control                   28 of 30, 14 of 20  28 of 30, 14 of 20
Own checks                                 pass                pass (trunk plan
                                                               rev02)
Views check                                0 findings          0 findings
Power by state, search / tracking, typ     52.75 / 19.56 mW    52.76 / 19.57 mW
=========================================  ==================  ==================

The rebuilt release 1.1 layout gave the committed checksums (DEF ac02d534...,
GDS without dates 26368f09...), and the patched layout came out equal to run
eco01 to the digit (DEF 3ff24105..., GDS without dates 16690065...). The
scratch route held 54,772 nets as special wires and routed 43 nets and 4
stubs with no marker. The frozen check found no change on the base layers,
pins, pin order, outline, clock tree (the two flops excepted) or the held
layers, cells added, removed, resized and moved 0, nets rerouted 47. The
spare check of the patched layout found 18 spares used as the patch wires
them and 668 whole and tied. The same eight mutants survive in both
configurations.

``make release`` (run release03) then ran the sign-off command with the
release bars on both layouts of the same build in 25 minutes: SIGNOFF PASS for
rngcorr (31 checks) and for rngcorr-rev02 (32 checks), with nothing open.

Not run: density rules (sign-off notes that it does not check them), and no
chip-level check of either layout.
