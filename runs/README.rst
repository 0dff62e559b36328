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
route04    2026-12-25  7d0fb71       route       +0.666  0.000   +0.057  \-        0      887,673
=========  ==========  ============  ==========  ======  ======  ======  ========  =====  =========

Each run has a short record in this folder, named after the run; route03
is the layout of signoff02 and route04 the same flow after the scan tie
rename, which signoff02's record describes. signoff.csv holds signoff02's
figures, written by the sign-off command.
