syn01: cell count against CORRELATORS
=====================================

Synthesis at 7.14 ns, slow corner, of the RTL as it stood before its first
commit (the search core and top still being written), with the package
constant CORRELATORS overridden in copies of the RTL under the build folder.
Counts are from the synthesis statistics, scan not included.

===  ======  =======  ==========================  =========  ===================
N    Cells   Buffers  Without buffers and ties    Registers  Cell area (um2)
===  ======  =======  ==========================  =========  ===================
48   42,431  2,351    40,078                      8,051      717,599
56   45,574  2,736    42,836                      8,627      772,506
64   47,884  2,650    45,232                      9,199      815,423
72   50,944  3,267    47,675                      9,775      869,923
80   54,232  2,925    51,305                      10,351     923,060
===  ======  =======  ==========================  =========  ===================

Each correlator costs about 370 cells, and about 24,700 cells do not depend on
N. The plan's estimate of about 30,000 cells cannot be reached by N alone.
The largest fixed units in a build that keeps the hierarchy (N = 64) were
``track_loop`` (6.6k), ``search_ctrl`` (4.1k), ``ahb_regs`` (2.0k),
``code_feeder`` (2.0k), ``peak_search`` (1.8k) and ``range_out`` (1.6k).

Decision: CORRELATORS = 48, the value nearest 30,000 cells. Phases per block
fall to 20,480 / 43 = 476.3 on average over whole sweeps.

Worst setup paths at the synthesis estimate (N = 64): the replay broadcast
register ``band_capture`` driving all 2,176 accumulator inputs (-0.76 ns
before repair, 1.9 ns of buffering), the 32-bit statistics counters in
``search_ctrl`` (-0.80 to -1.16 ns before repair) and the magnitude sums and
jump arithmetic in ``track_loop`` (-0.94 to -1.20 ns before repair). Each went
back to the RTL as a change.
