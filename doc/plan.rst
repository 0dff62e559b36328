Herneshaw-RNG design plan
=========================

``rngcorr`` finds and follows the ranging code that the downlink carries on Q.
In acquisition it stores each block of 256 samples, replays it ten times
against different windows of a locally generated code, and adds the
correlation magnitudes into 2,048 accumulators, one for each half-chip
hypothesis. At the end of a dwell it reports the strongest hypothesis. In
tracking it runs an early-prompt-late delay-lock loop on a chip NCO, aided by a
symbol-timing loop on the Manchester II telemetry on I, and reports code epochs
as range results. What the block does at its ports and registers is given in
the interface specification. This plan explains how the block is built, how it
is clocked and reset, and where it sits on the die.

Rates and sizes
---------------

The demodulator delivers 12 Msps at four samples per chip, which makes the
chip rate 3 Mcps. A block of 256 samples is 64 chips and lasts 256 / 12 MHz = 21.333 us,
which is 21.333 us x 140 MHz = 2,986.7 clk_core cycles. A block must
therefore be searched in at most 2,987 cycles, or the sample buffer overruns.

The array holds N correlators, a multiple of 8 from 48 to 80 (``CORRELATORS``
in the shared package, 64 as planned). They are arranged as eight lanes and
K = N / 8 slices. One replay tests a window of N consecutive hypotheses, and a
sweep over the 2,048 hypotheses takes W = ceil(2048 / N) replays. A block gets
ten replays of 256 cycles each, back to back, which costs 2,560 cycles plus
about 7 cycles of pipeline fill. At 2,567 cycles against 2,987 we keep about
420 cycles (14%) in hand. The dump of the tenth replay (2K + 3 cycles, at most
23) would still leave about 397 cycles if it were counted as well.

A block whose windows are all full updates 10 N phases. The last window of a
sweep is short whenever N does not divide 2,048, and its missing phases are
not dumped. The throughput figure is therefore the average over whole sweeps,
which is 20,480 / W.

===  ===  ===  ===========  ==========================  ==============  ===========
N    K    W    Last window  Phases in a block with it   Average phases  Dump tail
===  ===  ===  ===========  ==========================  ==============  ===========
48   6    43   32           464                         476.3           15
56   7    37   32           536                         553.5           17
64   8    32   64           640                         640.0           19
72   9    29   32           680                         706.2           21
80   10   26   48           768                         787.7           23
===  ===  ===  ===========  ==========================  ==============  ===========

The throughput limit is therefore ten replays a block within 2,987 cycles, at
every N. The sustained-workload run of the testbench reports the cycles per
block, replays per block, phases per block (averaged over whole sweeps) and N.

Units
-----

===================  ====================  ==================  ============================================
Unit                 Clock and gate        Region              Function
===================  ====================  ==================  ============================================
``smp_capture``      clk_smp               North-west, under   Registers the sample pins, writes two
                                           the sample buffer   samples a word into port A, counts samples
                                                               and blocks, hands every sample to the core
``replay_reader``    clk_core              North-west, under   Reads the ready half through port B ten
                                           the sample buffer   times, one 16-bit sample a cycle
``code_generator``   clk_core, ``code``    North-west, under   LFSR with jump-ahead, fills and refills
                                           the code bank       the code bank
``code_feeder``      clk_core, ``code``    North-west, under   Drives the active and shadow code streams
                                           the code bank       of the tap line
``corr_slice`` x K   clk_core, ``lane0``   Array, one slice    Eight correlators (one a lane), 16 tap
                     to ``lane7``          column each         flops and 16 shadow flops
``dump_rmw`` x 8     clk_core, ``dump0``   Strip, facing its   Lane l's magnitudes, read-modify-write of
                     to ``dump7``          bank's channel      bank l, peak-search and readback reads
``peak_search``      clk_core              Strip               Maximum and its hypothesis over the 2,048
                                                               words
``range_out``        clk_core              Strip, at the       Result records, four-record FIFO,
                                           result pins         res_epoch
``search_ctrl``      clk_core              South-west and      Blocks, replays, windows, sweeps, dwells,
                                           centre              gate enables, hand-over to tracking
``track_loop``       clk_core              South-west and      E/P/L correlators, symbol-timing loop, DLL
                                           centre              filter, chip NCO and a code replica
``ahb_regs``         hclk, and clk_core    South edge, core    AHB-Lite subordinate, registers, bridge to
                     for the bridge        side in the centre  the core
===================  ====================  ==================  ============================================

The SRAMs, clock gates and synchronizers sit behind wrappers
(``sram_sample_2p``, ``sram_code_1p``, ``sram_acc_1p``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``), and no unit names a kit cell.

Memories
--------

====================  ================================  ==============  =================================
Instance              Macro                             Size (um)       Use
====================  ================================  ==============  =================================
``u_sample_buf``      RM_IHPSG13_2P_256x32_c2_bm_bist   702.8 x 137.0   Two halves of 128 words, A written
                                                                        on clk_smp, B read on clk_core
``u_code_bank``       RM_IHPSG13_1P_256x64_c2_bm_bist   784.5 x 118.8   Ring of 256 words of 64 chips,
                                                                        behind gate ``code``
``u_acc_bank[0:7]``   RM_IHPSG13_1P_256x32_c2_bm_bist   416.6 x 118.8   256 hypotheses each, bank l
                                                                        behind gate ``dump<l>``
====================  ================================  ==============  =================================

Each macro has its signal pins on Metal2 along its bottom edge, spread over
the whole width, and each one is turned to face the logic that uses it. The slow
Liberty gives 5.1 to 5.3 ns from CLK to DOUT. DOUT therefore goes straight into
a flop beside the macro with no logic in between. Inputs need up to 0.85 ns of setup
and are driven from flops beside the macro. A_DLY and B_DLY are tied to 1 and
the BIST pins are tied off. Together the ten macros take 0.585 mm2.

The two-port macro has no conflict handling. The sample side writes block b
into half b mod 2 while the core replays the other half, and the two sides
agree on the halves through the block-ready and release toggles listed under
clock-domain crossings.

Search datapath
---------------

Hypothesis mapping
~~~~~~~~~~~~~~~~~~

Correlator j (0 to N - 1) tests hypothesis h = w N + j in window w. It sits in
slice j div 8 and lane j mod 8, and takes its code from position 2 j of a tap
line of 2N flops, since half a chip is two samples. Because N is a multiple of
8, every window base w N is a multiple of 8 too, and so h mod 8 = j mod 8.
Hypothesis h therefore always lands in lane h mod 8, whatever window tests it,
and bank h mod 8 keeps it at word h div 8. Each bank gets 2,048 / 8 =
256 hypotheses and each lane writes only to its bank. The short last window
holds 2,048 - (W - 1) N phases, which is also a multiple of 8, and even there
every lane gets the same number of updates. This holds for every N from 48 to
80 in steps of 8. Had the lanes held contiguous groups of correlators instead,
the counts per bank would come out unequal except at N = 64 (at N = 80, lane 0
would collect 260 phases for a bank of 256 words).

As an example, at N = 80 hypothesis 1,234 lies in window 15 (base 1,200) as
correlator 34. That is slice 4, lane 2, tap position 68, and the value is kept
in bank 2 at word 154.

Accumulators and replays
~~~~~~~~~~~~~~~~~~~~~~~~

Each accumulator is one register and one 17-bit adder-subtractor (acc <= acc
+/- sample), which is a one-cycle loop. A replay sums 256 samples of at most
128 in magnitude, so the magnitudes of SI and SQ stay within 32,768 and fit 17
bits in two's complement. An update, the sum of the two magnitudes, is at most
65,536, and a dwell of at most 256 sweeps gives at most 2^24 in a 32-bit bank
word, far from overflow.

Replays run back to back. At the first sample of a replay each correlator
copies its I and Q sums into its stage of the lane's dump chain and starts
again from zero. During a replay the shadow tap line shifts in the first 2N
code samples of the next replay, and it is copied into the tap line in that
replay's first cycle. The 16-bit sample goes from the reader flop to a band
register at the west edge of each band and from there to the band's 2K
correlators, one cycle a hop.

Dump timing
~~~~~~~~~~~

A single-port accumulator bank takes one access an edge. The
dump chain of lane l therefore shifts its K values east into ``dump_rmw`` l one
every two cycles. Each value gets a read slot and then a write slot, in which
the word read two cycles earlier is written back with the value's magnitude
sum added.
A replay's dump takes 2K + 3 cycles from the copy to the last write, which is
19 cycles at N = 64 and 23 at N = 80. It has to be done before the next copy,
256 cycles later, and overlaps the next replay with a wide margin. Phases of
the last window above 2,047 are skipped, and every phase gets exactly one
update a sweep.

The first sweep of a dwell writes the update instead of adding it. The bank
port serves the dump first, since its deadline is the next copy, then the peak
search, then AHB readback. The dump occupies 2K port cycles of every 256
(at most 20), which leaves at least 236 slots a replay for the others.

Dwell and peak search
~~~~~~~~~~~~~~~~~~~~~

A dwell is DWELL whole sweeps and can end in any replay of a block. At N = 64
a dwell of one sweep (32 replays) ends in the second replay of the fourth
block. The next dwell starts with the next replay, and no replay is ever idle
(case R6 of the design review).

When the dwell's last dump is under way, the peak search reads word 0 to 255 of
all eight banks together in the slots that the dump leaves, which takes about
256 x 256 / 236 = 278 cycles. The eight values of one word are reduced pairwise
along the bank column and then compared with the running maximum. A new word
replaces the maximum only when it is strictly greater, and within a word the
lower bank wins a tie, which gives the lowest hypothesis among equal values.
The next dwell's first writes begin with words 0 to K - 1, about one replay
later, when the search has read some 236 words, and they advance by only K
words a replay after that. The search thus stays ahead of them and shares the
port without adding block time. The peak record follows a few cycles after the
last read, long before tracking could start.

Code generator and code bank
----------------------------

The generator is an 18-stage LFSR with the fixed recurrence a(i + 18) =
a(i + 7) xor a(i), starting from all ones. At START it jumps to the chip of the
start position by square-and-multiply. Squaring modulo the polynomial is one
constant 18 x 18 matrix over GF(2), and a single step is a shift with
feedback. The polynomial is fixed because the jump matrices are constants (case
R3 of the design review). After the jump it writes 64 chips a word into the code bank.

The code bank is used as a ring of 256 words. A searched block spans 64 chips
of received code, and its 2,048 hypotheses reach 1,023.5 chips further, so one
block needs 1,088 consecutive chips, which is 17 words, or 18 when the block
does not start on a word boundary. The next block starts 64 chips
later, one word further on. After the first fill of all 256 words the generator
therefore writes one new word per searched block, over the oldest word, which
the search no longer needs. The write uses a cycle in which the feeder does not
read, and the feeder reads only a few words a replay. The ring then always
holds the 256 words from the current block onwards, about 238 words more than
the search needs, and a search can run for any number of dwells. Without the
refill the bank would run out after 240 blocks, about 5.1 ms, which is less
than one dwell of 256 sweeps (819 blocks at N = 64).

The fill is written in increasing word order. Only the first 18 words must
be in place when the first searched block is ready. That block begins at the
reference sample or later and is ready at least 256 samples (2,987 cycles)
after it. The fill time is to be measured in the unit testbench of the
generator.

The reference sample and the start offset
-----------------------------------------

START crosses from hclk into clk_core and on to the sample side, and software
cannot know which sample it meets. The sample side therefore takes the first
sample after START arrives as the reference sample, marks it in the stream to
the core, and returns its sample count, which software reads as REF_SAMPLE.
CODE_OFFSET is the code position, in quarter chips, at the reference sample
under hypothesis 0, and each hypothesis adds half a chip. Searched blocks stay
aligned to the sample count, and the first one can begin up to 255 samples after
the reference sample.

For example, if software expects the code at 100,000 quarter chips at the
reference sample, it writes CODE_OFFSET = 100,000 - 2,048 = 97,952. A peak at
hypothesis 1,030 then places the code at 97,952 + 2 x 1,030 = 100,012 quarter
chips, three chips later than expected.

Tracking
--------

Tracking starts at the first sample of the third searched block after the one
that held the dwell's last replay. The chip NCO X is loaded with the code
position of the peak at that sample, and ``track_loop`` jumps a separate code
replica there. The code bank and its gate are not needed in tracking. The
NCO has an 18-bit chip index and a 24-bit fraction, and advances each sample
by NCO_RATE plus the two loop corrections. The default NCO_RATE of 0x400000 is
a quarter chip a sample.

The delay-lock loop correlates each sample with three replicas half a chip
apart (early, prompt and late) and closes its sums at each symbol boundary.
When the local code lags, the early replica matches better, E exceeds L, and
the correction D advances X.

The symbol-timing loop uses the mid-symbol transition of the Manchester II
coding. A logic one is a positive half followed by a negative half
(MIL-STD-1553 questions and answers, the answers on Manchester II encoding), so
the first half of a symbol carries the data value d and the second half -d.
The loop estimates d from the sum H of I over the local first half, and at the
local mid-point it forms M from the two samples on either side. When X runs
ahead of the received code, the local mid-point comes before the received
transition, both samples still carry d, and M comes out negative, which pulls
X back. When X lags, both samples carry -d and M pushes X forward.

A symbol has at most 128 chips (512 samples). The six E/P/L sums therefore fit
18 bits and H fits 17 bits.

Symbol-aided path
~~~~~~~~~~~~~~~~~

The path runs from the clk_core register that takes a sample from the stream
handshake, which is where a sample enters the core, to the register of X. It
covers the chip selection from X, the sign products, the mid-symbol sum
I_prev + I and its shift, the sum NCO_RATE + D + M with its clip, and the add
into X with its wrap at 2^18 - 1. D depends only on sums closed before the
sample. It can be prepared while the block waits for the sample, and only M
lies on the path. The bound is 10 clk_core cycles, fixed by the stability of
the coupled loops. Samples enter the core 11.67 cycles apart on average and
at least 10 cycles apart, because the synchronizer can see one toggle an edge
late and the next on time. With a path of 10 cycles each update is therefore in
X before the next sample reads it. An
assertion in the RTL and a unit testbench check the bound. The measured
latency is to be recorded from the unit testbench.

Clocks
------

=========  =================  ===================================  ===============
Clock      Period             Pin                                  Insertion, skew
=========  =================  ===================================  ===============
clk_core   7.14 ns, 140 MHz   West edge, at the south-west corner  3.0 ns, 0.6 ns
clk_smp    83.333 ns, 12 MHz  West edge, north half                2.7 ns, 0.5 ns
hclk       20 ns, 50 MHz      South edge, west half                2.7 ns, 0.5 ns
=========  =================  ===================================  ===============

The three clocks are asynchronous to each other. The insertion and skew limits
hold at every flop and SRAM clock pin, gated regions included. The modes are
``func`` and ``shift``, the second being scan shift with every clock at 40 ns.

Clock gating
~~~~~~~~~~~~

Seventeen regional gates (``clock_gate`` on sg13g2_slgcp_1, with SCE driven by
scan_en) sit at the trunk's taps inside their regions.

================  ====================================================  ===============================
Gate              Drives                                                Open for
================  ====================================================  ===============================
``lane0`` to      Lane l's accumulators, its share of the tap and       Replays and their dumps
``lane7``         shadow flops, its dump chain
``dump0`` to      ``dump_rmw`` l and the CLK pin of bank l              Dumps, the peak search, and a
``dump7``                                                               pending BANK_DATA read
``code``          Generator, feeder and the CLK pin of the code bank    The fill, the refills and the
                                                                        feeder's reads
================  ====================================================  ===============================

In tracking and idle all seventeen are closed, except that a pending BANK_DATA
read opens its bank's dump gate. That enable comes from ungated logic in the
bridge's core side, so a read completes in every state (case S2 of the design
review).

At N = 64 the array holds N x 2 x 17 = 2,176 accumulator flops, as many dump
chain flops, and 256 tap and shadow flops. With the dump and code logic about
5,700 of an estimated 7,800 clk_core flops sit behind the gates, about 73%
against the 60% required. The array makes up most of the gated flops, so the
share is lowest at N = 48, which is the case to check if N is reduced. The
measured share is to be taken from the first synthesis.

Each enable is issued two cycles ahead (case R7 of the design review). It leaves
``search_ctrl`` from a flop, crosses the block to a retiming flop next to its
gate in one cycle, and from there takes a short path to the gate's enable. The
gate passes exactly the first edge that a replay, dump or code fill needs, and
closes after the last. The gate's CLK arrives about 1 ns before the clock of
the flops it drives, since it sits above the four leaf levels, and the retiming
flop is clocked with those flops. The short path thus has about 7.14 - 1.0 -
0.21 = 5.9 ns, less the gate's setup and the derate, for one clock-to-output
delay and a short wire. Both legs are checked at both corners against the early
gate clock. The measured enable slack is to be taken after clock tree
synthesis.

The trunk
~~~~~~~~~

The trunk runs from the south-west pin east along the south of the die to the
middle of the array, and from there north and south along a spine through the
array. It has a tap for each band's two lane gates and a branch east to each
bank pair's two dump gates. A separate branch goes north to the ``code`` gate.
The ungated logic in the west hangs near the root and is delayed to match the
gated regions. The trunk uses double-width, double-spaced wires on Metal4 and
Metal5, with a buffer about every 400 um.

A lane gate drives about 580 flops at N = 64 (720 at N = 80), more than three
levels of fanout 8 can reach (512). Four leaf levels are therefore budgeted.

=======================  ==================  ===========================================
Segment                  Slow corner (ns)    Basis
=======================  ==================  ===========================================
Root                     0.30                Pin to the first trunk buffer
Trunk                    0.95                About 2.9 mm to the farthest bank pair,
                                             seven buf_16 stages
Regional gate            0.35                sg13g2_slgcp_1
Leaf tree                1.00                Four levels at fanout 8
Total                    2.60                Against 3.0, so 0.4 ns in hand
=======================  ==================  ===========================================

The measured insertion delay and skew per clock and region are to be taken
after clock tree synthesis, and they make up the trunk plan handed to the chip.

Resets
------

rst_core_n, rst_smp_n and hresetn are active low and asserted asynchronously.
rst_core_n and rst_smp_n are released in each domain through ``reset_sync``.
hresetn acts directly in the hclk domain, because AHB-Lite releases it on a
rising edge of hclk, and reaches clk_core through ``reset_sync``. In scan shift
test_mode selects the raw pin for each reset. What each reset alone does is
given in the interface specification, section Resets.

A reset must stay low until the slowest clock whose handshakes it clears has
seen it. That clock has to pass the reset through a two-flop synchronizer (two
edges), clear the handshake flops behind it (one edge), and may lose one more
edge when its first edge meets the falling reset inside the synchronizer's
setup window. Each minimum length is therefore four periods of that clock,
rounded up.

==========  ================================  ==============  ===========  ========  ======
Reset       Clocks it must clear              Slowest         4 periods    Minimum   Margin
==========  ================================  ==============  ===========  ========  ======
rst_core_n  clk_core, clk_smp and hclk        clk_smp         333.3 ns     400 ns    67 ns
            (handshakes with both sides)
rst_smp_n   clk_smp, clk_core (abort of the   clk_smp         333.3 ns     400 ns    67 ns
            search, SAMPLE_LOST)
hresetn     hclk, clk_core (core side of      hclk            80 ns        100 ns    20 ns
            the bridge)
==========  ================================  ==============  ===========  ========  ======

rst_smp_n ends a search or track outright, because a dwell resumed after it
would add blocks at a different code phase (case S3 of the design review). A
new START with a fresh offset is needed afterwards.

Clock-domain crossings
----------------------

Every crossing is one of the listed synchronizers, a toggle handshake with data
held until it is acknowledged, or part of the reset scheme. Crossing paths are
bounded with set_max_delay -ignore_clock_latency to the destination period and
have set_false_path -hold. No scan chain ends on a synchronizer's first stage.

=======================  ===================  ===============================================
Crossing                 Direction            How it is made safe
=======================  ===================  ===============================================
Block ready              clk_smp to clk_core  Toggle through ``sync_2ff``. The half it names
                                              is complete and is not written again until
                                              released.
Release                  clk_core to clk_smp  Toggle after the tenth replay's last read of a
                                              half. A block-ready that arrives before it is
                                              an overrun.
Sample stream            clk_smp to clk_core  One toggle a sample. The sample, the reference
                                              mark and the block-start mark are held for a
                                              whole clk_smp period (83.3 ns), and the core
                                              takes them 2 to 3 cycles (at most 21.4 ns)
                                              after the toggle, so they are stable for
                                              more than 60 ns when sampled.
START to the sample      clk_core to clk_smp  Toggle. The next sample taken becomes the
side                                          reference sample.
Reference acknowledge    clk_smp to clk_core  Toggle with the reference sample's count held
                                              until the next START, read as REF_SAMPLE.
Bus commands             hclk to clk_core     Request toggle with the command and the
                                              configuration copied at START held until the
                                              acknowledge toggle returns. The COMMAND write
                                              waits with ahb_hreadyout low meanwhile.
Core reads               hclk to clk_core     Request toggle with the register index and
                         and back             BANK_ADDR held, reply toggle with the read
                                              data held until the next request.
Events                   clk_core to hclk     One toggle per event kind. Events of one kind
                                              are hundreds of cycles apart, and they set
                                              sticky IRQ_STATUS bits, so two of them merging
                                              would lose nothing.
Core up                  rst_core_n to hclk   The raw pin through ``sync_2ff`` in hclk.
                                              While low, core register accesses get ERROR.
                                              Its rise sets CORE_RESET.
Reset synchronizers      all                  rst_core_n into clk_core and clk_smp,
                                              rst_smp_n into clk_smp and clk_core, hresetn
                                              into clk_core, each through ``reset_sync``.
=======================  ===================  ===============================================

Neither test_mode, which is static, nor scan_en, which is used only in shift,
is a crossing.

Scan
----

There are ten chains. Chains 0 to 7 are on clk_core, chain 8 on clk_smp and
chain 9 on hclk, each stitched by location after a first global placement.
During shift scan_en holds the regional gates open.

First floorplan
---------------

The outline is 1.6:1 (width to height), and the core is sized so that the
synthesized cells, scan included, and the macros fill 52% of it. The first
estimate is 0.70 mm2 of cells and 0.585 mm2 of macros, and the core takes
(0.70 + 0.585) / 0.52 = 2.47 mm2. Its width is sqrt(2.47 x 1.6) = 1.99 mm and
its height 1.99 / 1.6 = 1.24 mm, about 1,990 x 1,245 um. The first synthesis
replaces the cell estimate, and the outline is fixed at RTL freeze.

Bank column. The eight accumulator banks form one column along the east edge,
as four mirrored pairs. In pair p bank 2p is placed in R0 above bank 2p + 1 in
MX, so both pin rows face a shared channel of 40 to 50 um. The channel holds
only the flops beside the macro pins and their hold delay cells. Four pairs
take 4 x (2 x 118.8 + 45) = 1,130 um of the 1,245 um height, and most of the
remaining 115 um goes to a wider gap between pairs 1 and 2, which carries the
result pins to the east edge. The column is about 420 um wide.

Strip. ``dump_rmw``, the peak-search stages and ``range_out`` sit in a strip
about 100 um wide just west of the bank column. Bank l's logic faces the
channel of its pair, and the pairwise reduction of the peak search runs along the strip.

Array. The array fills the east side from about x = 800 to the strip, about
670 x 1,245 um = 0.83 mm2, where its estimated 0.48 mm2 of cells sit at
about 58%. It is cut into four horizontal bands of about 310 um. Band p holds lanes
2p and 2p + 1 and lines up with bank pair p, so the dump chains run straight
east along the lanes into their banks. The K slices are columns from west to
east. The tap line runs down each slice and hops, one bit in one cycle, to the
top of the next. The sample broadcast enters each band at its west edge
through the band register.

North-west. The sample buffer takes the north-west corner (R0, pins south) with
its write and read logic under it. The code bank follows below (R0, pins
south), with the generator and feeder under it. Its east end meets the north-west
corner of the array, where the tap line starts.

South-west and centre. The clock root, ``search_ctrl``, ``track_loop`` and the
core side of the register bridge sit between the clock pin and the array, and
``ahb_regs`` lies along the south edge under its pins.

Pins. The clk_core pin and rst_core_n are on the west edge at the south-west
corner, next to the chip's clock pad. The sample port and clk_smp are on the
north half of the west edge, beside the sample buffer. AHB-Lite takes the west
half of the south edge, the scan and test pins the east half. The result port
and res_epoch leave on the east edge through the gap between bank pairs 1 and
2, towards the ranging processor. The pin counts per edge are listed in the
integration notes, section Pins.

A picture of the floorplan is to be taken from the first placed run.

Power grid
----------

The standard-cell rows have Metal1 followpins. TopMetal1 straps run north to
south over the whole core and are the block's supply pins. Metal5 straps run
over each macro to cross its Metal4 supply pins, and sparsely over the logic to
join the followpins to TopMetal1. A ring on Metal5 and TopMetal1 closes the
grid. Nothing is drawn on TopMetal2, which belongs to the chip.

The chip's TopMetal2 straps are assumed horizontal at a 100 um pitch, about 12
over the block's height. Static IR drop is judged with feed points where they
cross our TopMetal1 straps, and must stay within 3% per rail (36 mV of the
nominal 1.2 V). Strap widths and pitch are set in the power-grid script, and
the IR drop is to be measured at the first power-grid run with the activity of
the sustained workload.

Timing budgets
--------------

The slow corner gives 7.14 - 0.21 = 6.93 ns for a clk_core path before the 5%
derate. The port budgets are in the integration notes, section Port budgets.

=========================  ====================================================  ============================
Path                       Plan                                                  Measured
=========================  ====================================================  ============================
Accumulate loop            One 17-bit adder-subtractor between flops of one      To be measured at the first
                           slice, about 1.7 ns of slack expected                 synthesis
Sample broadcast           Reader flop, band register, 2K correlators, one       To be measured at the first
                           cycle a hop                                           synthesis
Tap line                   One flop a hop, including the hop from the bottom of  To be measured after
                           a slice to the top of the next                        placement
SRAM read                  DOUT at about 5.4 ns with derate (5.13 to 5.16 ns     To be measured at the first
                           at light load) into a flop beside the macro, about    synthesis
                           1.0 ns of slack after setup and skew
SRAM input hold            Up to 0.97 ns (slow) and 0.37 ns (fast) needed        To be measured after
                           against 0.35 and 0.14 ns of clock-to-output, so one   routing
                           delay cell a pin on about 440 pins, about 10,000 um2
                           in the channels. A falling-edge launch is the
                           fallback.
Gate enables               One cycle across the block to the retiming flop,      To be measured after clock
                           then about 5.9 ns for a short path to the enable      tree synthesis
Symbol-aided path          At most 10 registered stages                          To be measured in the unit
                                                                                 testbench
res_data, res_valid,       Flops at the pins. 7.14 - 0.21 - 2.9 = 4.03 ns        To be measured after
res_epoch                  covers about 2.6 ns of insertion, leaving about       routing
                           1.4 ns for clock-to-output and the wire to the pin
res_ready                  Drives the output register's load enable and the      To be measured after
                           FIFO pop directly (about 70 loads) after arriving at        routing
                           2.5 ns
Port input hold            Minimum input delay is 0 while the port flops are     To be measured after clock
                           clocked after the insertion delay, so inputs need     tree synthesis
                           hold delay cells beside their flops
AHB-Lite                   Address phase registered, hrdata and hreadyout from   To be measured after
                           flops                                                 routing
Crossings                  At most one destination period, hold set false        To be measured after
                                                                                 routing
=========================  ====================================================  ============================

Figures from runs
-----------------

The estimates above are replaced by measured figures as runs come in.

==============================  =======================  =========================================
Figure                          Plan                     Measured
==============================  =======================  =========================================
Cell area                       0.70 mm2 (estimate)      To be measured at the first synthesis
Gated share of clk_core flops   About 73%                To be measured at the first synthesis
Outline                         About 1,990 x 1,245 um   To be fixed after the first synthesis
Array band utilization          About 58%                To be measured at the first placement
clk_core insertion delay        2.6 ns                   To be measured after clock tree synthesis
Enable slack                    About 5 ns               To be measured after clock tree synthesis
Static IR drop                  At most 3% per rail      To be measured at the first power-grid run
Cycles per block                About 2,567              To be measured by the sustained workload
Symbol-aided path               At most 10 cycles        To be measured in the unit testbench
==============================  =======================  =========================================

Figures that rest on the SRAM abstracts or a typical-only SRAM model are marked
as estimates where they are recorded.

RTL freeze
----------

The RTL is not frozen yet. At freeze the outline from the first synthesis
is fixed and joins the specification's limits, and coverage is collected from
then on.
