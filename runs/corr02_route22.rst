corr02: route22's timing in the flow and at sign-off
====================================================

corr02 is ``make correlate`` on route22 against the partial sign-off runs
rec160e and rec140e of the same layout (slack check, both configurations),
with the flow's corner definition of release 2.2. The run was::

  make correlate THREADS=4 CORRELATE_DIR=build/corr02 CORRELATE_SIGNOFF=<folder of rec160e and rec140e>

The figures below are in ns, the differences flow less sign-off in ps, and
"100 worst" is the largest difference over sign-off's 100 worst endpoints of
the check. rngcorr's rows equal rngcorr_160's but for functional setup.

===========  ==========  =====  ========  ======  ==========  =========  ======
Config       Scene       Check  Sign-off  Flow    Difference  100 worst  Shared
===========  ==========  =====  ========  ======  ==========  =========  ======
rngcorr_160  slow        setup  0.373     0.373   -0          -0         199
rngcorr_160  slow        hold   0.212     0.212   -0          +1         200
rngcorr_160  fast        hold   0.070     0.070   +0          -4         198
rngcorr_160  shift_slow  setup  19.370    19.370  -0          -150       199
rngcorr_160  shift_slow  hold   0.213     0.212   -0          +1         200
rngcorr_160  shift_fast  hold   0.070     0.070   +0          -4         198
rngcorr      slow        setup  1.236     1.236   -0          -0         199
===========  ==========  =====  ========  ======  ==========  =========  ======

Every worst slack agrees to the picosecond, and every one of the 100 worst
endpoints of every check agrees within 4 ps, but one: the output res_data[53]
in scan shift, which the flow reads 150 ps low (20.257 against 20.407 ns) in
both configurations. Its budget counts from the register that the SDC's
``at_mean_arrival`` picks when it is read. Sign-off times one mode at one
corner in a session, and the flow times four scenes in one, so the two
can pick different reference registers for the clk_core outputs. The flow
errs on the safe side there, and the 20 ps target is missed at this one
endpoint. Outside the 200 worst, differences of up to 0.22 ns remain over
every endpoint: on the port and scan classes from the same cause, and on
control and other paths with 0.7 ns of setup or 0.13 ns of hold or more
(largest -215 ps at setup on a control path). Those were not traced.

Sign-off's worst slack by path class, route20 (corr01) beside route22, over
every endpoint of rngcorr_160:

===========  ==============  =======  =======
Check        Class           route20  route22
===========  ==============  =======  =======
slow setup   SRAM reads      0.394    0.373
slow setup   dump and strip  0.142    0.800
slow setup   broadcast       0.624    0.800
slow setup   control         0.457    0.712
slow setup   ports           0.786    0.769
slow setup   other           0.752    1.073
slow setup   scan            1.507    1.400
fast hold    SRAM inputs     0.060    0.070
fast hold    scan            0.060    0.076
fast hold    ports           0.112    0.087
fast hold    control         0.120    0.130
slow hold    SRAM inputs     0.224    0.212
===========  ==============  =======  =======

The SRAM reads now set the setup slack (+0.373 ns, the replay reader's read
word from port B of the sample buffer), and every other class has at least
+0.71 ns. The dump and strip class, release 2.1's worst, moved from +0.142
to +0.800 ns.

corr03: route23
---------------

corr03 repeats the run on route23, the layout of release 2.2, against the
partial sign-off runs so160b (clocks, slack, electrical) and so140b (slack)
of the same layout. route23 differs from route22 only in leaf buffer sizes
of the balance stage, and the figures agree as closely: setup +0.373 ns
(6.25 ns) and +1.236 ns (7.14 ns), hold +0.212 ns at slow and +0.071 ns at
fast, every worst slack to the picosecond, and the 100 worst endpoints of
every check within 4 ps but the same output, res_data[53] in scan shift, at
-150 ps.
