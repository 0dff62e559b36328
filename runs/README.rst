Runs
====

One row per run that decided something. Times are slow-corner setup (WNS, TNS)
and the worst hold slack, in ns; area is standard-cell area in um2. A dash
means the stage did not produce the figure.

=========  ==========  ============  ==========  ======  ======  ======  ========  =====  =========
Run        Date        RTL           Stage       WNS     TNS     Hold    Overflow  DRC    Area
=========  ==========  ============  ==========  ======  ======  ======  ========  =====  =========
syn01      2026-12-25  before first  synthesis   \-      \-      \-      \-        \-     815,423
                       RTL commit
place01    2026-12-25  before first  placement   +0.115  0.000   \-      \-        \-     954,520
                       RTL commit
place02    2026-12-25  bf8782a       placement   +0.834  0.000   \-      \-        \-     868,791
route01    2026-12-25  3c4f6e2       route       +0.995  0.000   +0.075  198 (GR)  0      \-
route02    2026-12-25  7d0fb71       route       +0.609  0.000   +0.084  \-        0      887,673
signoff01  2026-12-25  3c4f6e2       sign-off    +0.995  0.000   +0.075  \-        66     961,860
route03    2026-12-25  7d0fb71       route       +0.666  0.000   +0.057  \-        0      887,673
signoff02  2026-12-25  7d0fb71       sign-off    +0.812  0.000   +0.043  \-        0      961,410
route04    2026-12-25  7d0fb71       route       +0.666  0.000   +0.057  171 (GR)  0      887,673
route05    2026-12-25  7d0fb71       route       +0.936  0.000   +0.052  0 (GR)    0      976,187
signoff03  2026-12-25  7d0fb71       sign-off    \-      \-      \-      \-        \-     \-
route06    2026-12-25  7d0fb71       route       +0.936  0.000   +0.052  0 (GR)    0      976,187
signoff04  2026-12-25  7d0fb71       sign-off    +1.097  0.000   +0.042  \-        0      976,190
signoff05  2026-12-25  7d0fb71       sign-off    +1.097  0.000   +0.042  \-        0      976,187
release01  2026-12-25  7d0fb71       release     +1.097  0.000   +0.042  \-        0      976,187
place03    2026-12-25  7d0fb71       placement   \-      \-      \-      \-        \-     \-
route07    2026-12-25  7d0fb71       global      \-      \-      \-      1 (GR)    \-     \-
                                     route
route08    2026-12-25  7d0fb71       global      \-      \-      \-      2 (GR)    \-     \-
                                     route
route09    2026-12-25  7d0fb71       route       +0.686  0.000   +0.087  0 (GR)    0      1,002,703
route10    2026-12-25  7d0fb71       route       +0.686  0.000   +0.087  0 (GR)    0      1,002,703
reset01    2026-12-25  7d0fb71       route       +0.827  0.000   +0.087  1 (GR)    \-     \-
power01    2026-12-25  7d0fb71       power       \-      \-      \-      \-        \-     \-
signoff06  2026-12-25  7d0fb71       sign-off    +0.825  0.000   +0.077  \-        0      1,002,703
signoff07  2026-12-25  7d0fb71       sign-off    +0.825  0.000   +0.077  \-        0      1,002,703
release02  2026-12-25  7d0fb71       release     +0.825  0.000   +0.077  \-        0      1,002,703
eco01      2026-12-25  7d0fb71 with  metal-only  +0.686  0.000   +0.087  \-        0      1,002,703
                       rev02 patch   change
signoff08  2026-12-25  7d0fb71 with  sign-off    +0.825  0.000   +0.077  \-        0      1,002,703
                       rev02 patch
release03  2026-12-25  7d0fb71 with  release     +0.825  0.000   +0.077  \-        0      1,002,703
                       rev02 patch
paths01    2026-12-25  rev02 patch   timing at   -0.177  -3.543  +0.087  \-        \-     \-
                                     6.25 ns
route11    2026-12-26  e856659       route       +0.379  0.000   +0.066  0 (GR)    0      \-
route12    2026-12-26  e856659       route       +0.379  0.000   +0.053  0 (GR)    0      1,024,733
reset02    2026-12-26  e856659       global      \-      \-      \-      1 (GR)    \-     \-
                                     route
route13    2026-12-26  e856659       global      \-      \-      \-      6 (GR)    \-     \-
                                     route
route14    2026-12-26  e856659       route       +0.367  0.000   +0.052  0 (GR)    0      1,024,666
route15    2026-12-26  e856659       route fix   +0.367  0.000   +0.052  0 (GR)    0      1,024,666
rec160     2026-12-26  e856659       sign-off    +0.384  0.000   +0.027  \-        \-     1,024,666
rec140     2026-12-26  e856659       sign-off    +1.248  0.000   +0.027  \-        \-     1,024,666
signoff09  2026-12-26  e856659       sign-off    \-      \-      \-      \-        \-     1,024,666
route16    2026-12-26  e856659       route fix   +0.367  0.000   +0.052  0 (GR)    0      1,024,666
q16        2026-12-26  e856659       sign-off    +0.384  0.000   +0.027  \-        \-     1,024,666
route17    2026-12-26  e856659       route       +0.369  0.000   +0.052  0 (GR)    0      1,032,784
route18    2026-12-26  e856659       route       +0.369  0.000   +0.052  0 (GR)    0      1,032,784
rec160c    2026-12-26  e856659       sign-off    +0.381  0.000   +0.036  \-        0      1,032,784
rec140c    2026-12-26  e856659       sign-off    +1.245  0.000   +0.036  \-        \-     1,032,784
signoff10  2026-12-26  e856659       sign-off    +0.381  0.000   +0.036  \-        0      1,032,784
release04  2026-12-26  e856659       release     +0.381  0.000   +0.036  \-        0      1,032,784
signoff11  2026-12-26  e856659       sign-off    +0.381  0.000   +0.036  \-        0      1,032,784
release05  2026-12-26  e856659       release     +0.381  0.000   +0.036  \-        0      1,032,784
power02    2026-12-26  e856659       power       \-      \-      \-      \-        \-     \-
route19    2026-12-26  2546456       route       +0.361  0.000   +0.068  0 (GR)    0      1,035,520
power03    2026-12-26  2546456       power       \-      \-      \-      \-        \-     \-
rec160d    2026-12-26  97a3a10       sign-off    +0.142  0.000   +0.060  \-        \-     1,035,520
rec140d    2026-12-26  97a3a10       sign-off    +1.005  0.000   +0.060  \-        \-     1,035,520
signoff12  2026-12-26  97a3a10       sign-off    +0.142  0.000   +0.060  \-        \-     1,035,520
route20    2026-12-26  60b9bd9       route fix   +0.361  0.000   +0.068  0 (GR)    0      1,035,534
power04    2026-12-26  60b9bd9       power       \-      \-      \-      \-        \-     \-
signoff13  2026-12-26  cf64f5a       sign-off    +0.142  0.000   +0.060  \-        0      1,035,534
release07  2026-12-26  cf64f5a       release     +0.142  0.000   +0.060  \-        0      1,035,534
corr01     2026-12-26  cf64f5a       correlate   +0.361  0.000   +0.068  \-        \-     1,035,534
route21    2026-12-26  616c60b       route       +0.374  0.000   +0.070  0 (GR)    0      1,043,051
route22    2026-12-26  edda70f       route       +0.373  0.000   +0.070  0 (GR)    0      1,041,985
rec160e    2026-12-26  2f538fd       sign-off    +0.373  0.000   +0.070  \-        \-     1,041,985
rec140e    2026-12-26  2f538fd       sign-off    +1.236  0.000   +0.070  \-        \-     1,041,985
corr02     2026-12-26  2dfa4c3       correlate   +0.373  0.000   +0.070  \-        \-     1,041,985
signoff14  2026-12-26  2dfa4c3       sign-off    +0.373  0.000   +0.070  \-        0      1,041,985
route23    2026-12-26  1c32795       route       +0.373  0.000   +0.071  0 (GR)    0      1,042,084
corr03     2026-12-26  c10ba2a       correlate   +0.373  0.000   +0.071  \-        \-     1,042,084
signoff15  2026-12-26  c10ba2a       sign-off    +0.373  0.000   +0.071  \-        0      1,042,084
release08  2026-12-26  c10ba2a       release     +0.373  0.000   +0.071  \-        0      1,042,084
route24    2026-12-27  e09778b       balance     +0.373  0.000   +0.070  \-        0      \-
route25    2026-12-27  e09778b       balance     +0.367  0.000   +0.065  \-        0      \-
route26    2026-12-27  e09778b       route       +0.367  0.000   +0.072  0 (GR)    0      1,047,782
route27    2026-12-27  e09778b       route       \-      \-      \-      \-        \-     \-
route28    2026-12-27  1365922       route       +0.362  0.000   +0.075  0 (GR)    0      1,042,487
rec160f    2026-12-27  1365922       sign-off    +0.363  0.000   +0.075  \-        \-     1,042,487
rec140f    2026-12-27  1365922       sign-off    +1.226  0.000   +0.075  \-        \-     1,042,487
corr04     2026-12-27  1365922       correlate   +0.363  0.000   +0.075  \-        \-     1,042,487
signoff16  2026-12-27  1365922       sign-off    +0.363  0.000   +0.075  \-        0      1,042,487
release09  2026-12-27  1365922       release     +0.363  0.000   +0.075  \-        0      1,042,487
signoff17  2026-12-27  f659752       sign-off    +0.363  0.000   +0.075  \-        0      1,042,487
release10  2026-12-27  f659752       release     +0.363  0.000   +0.075  \-        0      1,042,487
=========  ==========  ============  ==========  ======  ======  ======  ========  =====  =========

Each run has a short record in this folder, named after the run; route03
is the layout of signoff02 and route04 the same flow after the scan tie
rename, which signoff02's record describes. route05 and route06 (one record)
are the banded placement with the designed clk_core trunk; route06 only
renames the trunk nets. signoff03 was stopped on a naming fault, and
signoff03 to signoff05 share a record. release01 is the release run of 1.0.
place03 to route10 (one record) add the spare cells and the trunk balance on
the routed layout: place03 stopped at the spare check, route07 and route08 at
the first global route, route09 ran in a scratch folder and route10 is the
same layout from a clean clone at 8 threads, the layout of release 1.1.
reset01 is the planned reset tree, tried on release 1.0's flow and not taken
(its timing is the flow's after routing with the overflow check lifted), and
power01 the first power measurement of each operating state, on route06.
signoff06, signoff07 and release02 (one record) are the runs of release 1.1
on route10; signoff06 failed its record check only. eco01 is release 1.2's
metal-only change on route10 (register map revision 0x02), and signoff08 and
release03 (one record) are the runs of release 1.2: each signs off
release 1.1's layout rebuilt and the patched layout, whose figures the row
gives. eco01.png draws the patch in the bus region.
paths01 is release 1.2's layout timed at 6.25 ns, its figures the routed
layout's at 6.25 ns. route11 to route18 (one record) are the layouts of the
160 MHz grade, their timing the flow's at 6.25 ns: route11 and route12 have
the die that the cell count sized, outside the locked outline, route14
keeps release 1.2's outline, and route15, route14 with the route fix, is the
layout that signoff09 rebuilt. rec160 and rec140 (route14) recorded the
figures, signoff09 is the whole sign-off of route15 (unfinished when recorded)
and q16 a partial one of route16. route17 adds the planned reset trees, and
route18 names their nets apart from their buffers; it is the layout of
release 2.0, and route18.png is its routed clock. rec160c and rec140c are the
sign-off runs on route18 that recorded runs/signoff.csv, and signoff10 is
``make signoff`` from a clean clone of d8486c8, which rebuilt route18, and
release04 ``make release`` in the same clone (one record with rec160 to q16).
signoff11 is ``make signoff`` from a clean clone of 75cbf18, in which the
views check passed, and release05 ``make release`` in that clone; they are
release 2.0's runs (same record). power02 splits the power of tracking and
idle on route18 by cell class, tap and unit, before the work of release 2.1.
route19 is the layout of release 2.1, with the unit and group clock gates and
the padding below the gates, and power03 its power by state (one record,
which also gives the tries before route19); route19.png is its routed clock.
rec160d and rec140d are the partial sign-off runs on route19 (bench, size,
placement, routing, power, slack, sdc, exceptions, constrained and goals)
that recorded runs/signoff.csv for release 2.1. signoff12, ``make signoff``
from a clean clone of 3d00cf6, failed the electrical check on two nets over
the fanout limit and was stopped; route20 is route19 with the route-fix
stage's ECO for them (same record as route19), and route20.png its routed clock.
power04 splits route20's tracking and idle power by class as power02 did
route18's (same record).
signoff13 is ``make signoff`` from a clean clone of cf64f5a, which rebuilt
route20 and signed it off in both configurations, and release07 ``make
release`` in that clone (runs/signoff13_release21.rst, which also records
signoff12).
corr01 sets the flow's routed timing of route20 beside sign-off's, endpoint
by endpoint, in both configurations (its row gives the flow's figures), and
orders the work of release 2.2. route21 and route22 are the layouts of
release 2.2 with the flow at sign-off's corners (one record,
runs/route23_corners_margin.rst, with the tries at the routing margin);
route23 is the release's layout and route23.png its routed clock. rec160e
and rec140e are the partial sign-off runs on route22 that recorded
runs/signoff.csv, and corr02 is the correlation on route22 against them.
signoff14, ``make signoff`` from a clean clone of 2dfa4c3 on route22, failed
the clocks check of its first configuration and was stopped; route23 mends
it, signoff15 is ``make signoff`` from a clean clone of c10ba2a on route23
(runs/signoff15_release22.rst, which also records signoff14 and release08,
``make release`` in that clone), and corr03
the correlation on route23 against partial runs of the same layout (in the
record of corr02).
route24 to route28 are the layouts of release 2.3 on the RTL of e09778b
(runs/route28_reset_crossings.rst). route24 to route26 wrote the scan-shift
bypass of the new clk_core reset synchronizer as a multiplexer and route27 as
an AND-OR, all four without the synthesis script's cut of the reset pins:
route24 and route25 failed the balance stage's hold aim, route26 passed with
55,344 placed cells, and route27 was stopped after its routing stage.
route28 is built by the committed scripts and is the release's layout, with
route28.png its routed clock. rec160f and rec140f are the partial sign-off
runs on route28 that recorded runs/signoff.csv, and corr04 the correlation
on route28 against them. signoff16 is ``make signoff`` from a clean clone of
1365922 and release09 ``make release`` in that clone
(runs/signoff16_release23.rst).
signoff17 is ``make signoff`` from a clean clone of f659752, release 2.4,
which rebuilt route28 byte for byte but for the GDS's dates, and release10
``make release`` in that clone (runs/signoff17_release24.rst).
reset02 is the planned reset tree, tried on the 6.25 ns flow and
taken in route17.
Area from route05 on is the routed cell area, clock trunk, trees, hold cells
and spares included; route layouts' timing is the flow's own extraction.
route06.png is the routed clock of route06 and route10.png that of route10
with the spare groups. signoff.csv holds the figures that the sign-off
command's record check holds a run to, written by it with --record.
