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
At 160 MHz the same block lasts 3,413.3 cycles (section The 160 MHz grade),
so the figures below, which are worked at 140 MHz, hold there with more room.

The array holds N correlators, a multiple of 8 from 48 to 80 (``CORRELATORS``
in the shared package). They are arranged as eight lanes and K = N / 8
slices. One replay tests a window of N consecutive hypotheses, and a sweep
over the 2,048 hypotheses takes W = ceil(2048 / N) replays.

We build N = 48 (K = 6, W = 43). The architecture plan asked for about 30,000
cells. Synthesis over the range (run syn01) gave 42,431 cells at N = 48 and
47,884 at N = 64, which is about 370 cells a correlator on about 24,700 cells
that do not depend on N. No N reaches 30,000, and 48 is the value nearest to
it. The planned size is therefore corrected to 44,000 cells, the count of the
frozen netlist (44,065 cells at RTL freeze, 7d0fb71, with every register
kept), and sign-off allows 1.5 times that. The cost is throughput. The last
window of a sweep holds only the 32 hypotheses 2,016 to 2,047, and a block
averages 476.3 phases over whole sweeps, against 640 at N = 64.

The frozen netlist divides as below (counted by flow/unit_cells.py, which
gives a gate the unit of the registers it feeds and counts a gate that feeds
several units as glue). The slices grow with N, by 2,965 cells a slice or 371
a correlator. Elsewhere N only sets constants and a capture flop a band and
slice in the replay reader, so the remaining 26,275 cells change little.

==================  ======  ================================================
Unit                Cells   Grows with N
==================  ======  ================================================
``corr_slice`` x 6  17,790  Yes, one slice for every eight correlators
``dump_rmw`` x 8     6,755  No, N sets only its step constants
``track_loop``       6,146  No
``search_ctrl``      4,125  No
``code_feeder``      1,966  No
``ahb_regs``         1,904  No
``peak_search``      1,769  No
``range_out``        1,632  No
``code_generator``     712  No
``smp_capture``        661  No
``replay_reader``      275  By four capture flops a slice
Glue and the rest      330  No (gates shared between units, clock gates,
                            reset synchronizers, macro ties, the top level)
Total               44,065
==================  ======  ================================================

A block gets ten replays of 256 cycles each, back to back. The first sample
is issued two cycles after the block is ready, and each sample accumulates
five cycles after its issue (section Replay pipeline below). The last sample
of the tenth replay therefore accumulates 2 + 2,559 + 5 = 2,566 cycles after
block-ready, which leaves 421 cycles (14%) against 2,987. The dump of the
tenth replay (2K + 5 steps, at most 25) would still leave at least 395 cycles
if it were counted as well. The workload run of the testbench measures the
same 2,566 cycles.

A block whose windows are all full updates 10 N phases. The last window of a
sweep is short whenever N does not divide 2,048, and its missing phases are
not dumped. The throughput figure is therefore the average over whole sweeps,
which is 20,480 / W.

===  ===  ===  ===========  ==========================  ==============  ==========
N    K    W    Last window  Phases in a block with it   Average phases  Dump steps
===  ===  ===  ===========  ==========================  ==============  ==========
48   6    43   32           464                         476.3           17
56   7    37   32           536                         553.5           19
64   8    32   64           640                         640.0           21
72   9    29   32           680                         706.2           23
80   10   26   48           768                         787.7           25
===  ===  ===  ===========  ==========================  ==============  ==========

The throughput limit is therefore ten replays a block within 2,987 cycles, at
every N (case R8 of the design review). The workload run of the testbench
reports the cycles per block, replays per block, phases per block (averaged
over whole sweeps) and N.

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
``code_feeder``      clk_core, ``code``    North-west, under   Drives the tap and shadow code streams
                                           the code bank       of the array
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
``sync_2ff``, ``reset_sync`` and ``reset_sync_shared``), and no unit names a
kit cell.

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
into half b mod 2, chosen by its own sample count, while the core replays the
other half. A block that is ready before the core has finished the previous
one is an overrun (section Overrun and ending a search below), and the core
then leaves the half that the sample side fills next. An assertion in the RTL
checks that the core never reads the half being written.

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

As an example, at N = 48 hypothesis 1,234 lies in window 25 (base 1,200) as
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
copies its I and Q sums into its stage of the lane's dump chain and restarts
from that sample, and the tap line is loaded from the shadow line at the same
edge. The code reaches the array as two serial streams from ``code_feeder``,
one for the tap line and one for the shadow line. Both enter at slice K - 1,
the east end of the array, and move west one flop a cycle, and slice 0 ends
both lines. The dump chains leave at slice K - 1 as well, towards the banks.

A shadow load reads three code-bank words and shifts 2N code samples into the
shadow line. During a replay this prepares the next one. At search start and
after an overrun there is no replay to hide it in, so the shadow line is
pre-filled in 2N + 8 cycles before the first replay is issued.

Replay pipeline
~~~~~~~~~~~~~~~

A sample issued by ``replay_reader`` in cycle R0 goes through the stages below.
The buffer holds two samples a word, so the reader reads a word every other
cycle.

=========  ==============================================================
Cycle      Stage
=========  ==============================================================
R0         Issue, address flop loaded at the end of the cycle
R0 + 1     Macro read (port B)
R0 + 2     DOUT registered beside the macro
R0 + 3     Sample select (upper or lower half of the word)
R0 + 4     Band register
R0 + 5     Sample accumulated at the end of the cycle
=========  ==============================================================

Sample 0 of a replay meets the capture flag at the accumulators at the end of
R0 + 5. The broadcast register has one copy per band, each feeding the band's
2K correlators. The capture (restart) flag reaches about 70 flops in every
correlator, so its flop has one copy per band per slice, and no copy drives
more than two correlators. The first issue of a block comes two cycles after
block-ready.

Dump timing
~~~~~~~~~~~

A single-port accumulator bank takes one access a cycle. A dump therefore runs
through 2K + 5 steps after the capture edge, and each value of the lane's
chain gets a read slot and a write slot. Value m comes from slice K - 1 - m,
and its events fall on the edges below, where edge s ends step s.

==============================================  ========
Event                                           Edge
==============================================  ========
Bank word read                                  2m + 2
``|I|`` and ``|Q|`` registered                  2m + 2
Their sum registered                            2m + 3
Old word registered again at the channel mouth  2m + 4
New total registered                            2m + 5
New total written back                          2m + 7
==============================================  ========

Until release 1.2 the new total was registered at 2m + 4 and waited a cycle
for its write. At 6.25 ns the old word's wire from the bank channel to the
strip, the first-sweep zero and the 32-bit add no longer fit one cycle, so
release 2.0 registers the old word at the channel mouth in that idle cycle,
with the first-sweep zero applied there. The write edge, the step count and
the dump gates stay as they were (case S2 of the design review, section
Release 2.0).

Reads fall on even edges and writes on odd ones, so they never meet. The dump
owns the bank port for steps 1 to 2K + 4 (16 cycles at N = 48, 24 at N = 80)
and is done long before the next capture, 256 cycles later. That leaves at
least 232 free port slots a replay for the peak search and readback. The step,
the window base and the write mode are registered beside each bank on the
ungated clock, so no control path crosses the die in one cycle (run place01
found one that did).

The first sweep of a dwell writes the update without reading the old word.
Words of the last window beyond 2,047 are skipped, and every phase gets exactly
one update a sweep. The bank port serves the dump first, since its deadline is
the next capture, then the peak search, then AHB readback.

Dwell and peak search
~~~~~~~~~~~~~~~~~~~~~

A dwell is DWELL whole sweeps and can end in any replay of a block. At N = 48
a dwell of one sweep (43 replays) ends in the third replay of the fifth block.
The next dwell starts with the next replay, and no replay is ever idle (case
R6 of the design review).

The peak search starts after step 2K + 5 of the dwell's last dump and waits
two cycles for its gate. It then reads word 0 to 255 of all eight banks
together in the slots that the dumps leave. The peak record reaches
res_valid 256 + 2K + 19 cycles after the end of the dwell's last replay, and
256 + 4K + 23 when the next dwell's first dump falls inside the search (287
and 303 cycles at N = 48). The eight values of one word are
reduced pairwise in three registered stages along the bank column and then
compared with the running maximum. A new word replaces the maximum only when it
is strictly greater, and within a word the lower bank wins a tie, which gives
the lowest hypothesis among equal values.

The next dwell's first dump writes words 0 to K - 1 one replay later, when the
search has read more than 220 words, and the writes advance by only K words a
replay after that. The search thus stays ahead of them and shares the port
without adding block time. The peak record follows a few cycles after the last
read, more than a block before tracking starts.

Overrun and ending a search
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An overrun lies outside the operating point, and the testbench provokes it by
slowing clk_core to 9 ns. When a block is ready before the previous block's
ten replays are done, the replay in progress is dropped and the old block's
remaining replays are skipped. After a pre-fill of the shadow line the new
block resumes with the dropped window. OVERRUN is set, and the dwell's peak
record carries the overrun flag.

STOP, START and the loss of the sample side end what is running. A dump that
has already been triggered completes. A dump not yet triggered and a running
peak search are cancelled, and no record is sent. START crosses to the sample
side as a 2-bit Gray number, and the sample side returns it as a tag with
block-ready and with the reference mark of the sample stream. A block or a
reference sample tagged by an older START is therefore ignored. A START while
the sample side is in reset sets SAMPLE_LOST, and the block stays idle.

Code generator and code bank
----------------------------

The generator is an 18-stage LFSR with the fixed recurrence a(i + 18) =
a(i + 7) xor a(i), starting from all ones. At START it jumps to chip c0 =
CODE_OFFSET div 4 by square-and-multiply, one bit of the offset a cycle.
Squaring modulo the polynomial is one constant 18 x 18 matrix over GF(2), and
a single step is a shift with feedback. The polynomial is fixed because the
jump matrices are constants (case R3 of the design review). Code positions in
the bank are counted from c0, and word i holds 64 chips from c0 + 64 i on. The
fill takes 18 jump cycles, one cycle to map the residue to the register state,
and 256 word writes, so it is done about 280 cycles after START.

The code bank is used as a ring of 256 words. A searched block spans 64 chips
of received code, and its 2,048 hypotheses reach 1,023.5 chips further, so one
block needs 1,088 consecutive chips, which is 17 words, or 18 when the block
does not start on a word boundary. The next block starts 64 chips later, one
word further on. After the first fill, each searched block B >= 1 has the
generator add word 256 + B - 1 into ring slot (B - 1) mod 256, over the oldest word,
which the search no longer needs. The only code-bank reads are the three words
of each shadow load, and the generator writes in any other cycle. The ring
then always holds the 256 words from the current block onwards, about 238
words more than the search needs, and a search can run for any number of
dwells. Without the refill the bank would run out after 240 blocks, about
5.1 ms, which is less than one dwell of 256 sweeps (about 1,100 blocks at
N = 48).

Only the first 18 words must be in place when the first searched block is
ready. That block begins at the reference sample or later and is ready at
least 256 samples (2,987 cycles) after it, long after the fill.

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
replica there. The start phase and the replica are loaded 22 cycles after the
arm from ``search_ctrl``, long before that sample. The code bank and its gate
are not needed in tracking. The NCO has an 18-bit chip index and a 24-bit
fraction, and advances each sample by NCO_RATE plus the two loop corrections.
The default NCO_RATE of 0x400000 is a quarter chip a sample.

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

The interface specification asks for sums wide enough for a symbol of 2^20
samples. A sample adds at most 128 in magnitude, so the six E/P/L sums and H
are 28-bit signed.

Symbol-aided path
~~~~~~~~~~~~~~~~~

The path runs from the clk_core register that takes a sample from the stream
handshake, which is where a sample enters the core, to the register of X. Each
sample walks six registered stages: the chips and symbol events from X, the
sums with the symbol closing (the six magnitudes of the closed symbol are
registered here) and the mid-symbol term M, the energies E and L and the
prompt power, the delay-lock term D, the clipped advance NCO_RATE + D + M, and
the write of X with its wrap at 2^18 - 1. X takes its new value 7 cycles after
the sample enters the core. Release 1.2 summed the energies in the magnitude
stage and took 6 cycles; a 28-bit magnitude and its sum do not fit one
6.25 ns cycle.

The bound is 10 clk_core cycles, fixed by the stability of the coupled loops.
Samples enter the core 11.67 cycles apart on average and at least 10 cycles
apart at 140 MHz (13.33 and 12 at 160 MHz), because the synchronizer can see
one toggle an edge late and the next on time. With a path of 7 cycles each
update is in X before the next sample reads it. An assertion in the RTL checks
that no sample enters while the one before is in the pipeline, and the unit
testbench of the tracking loop measures 7 cycles against the bound.

Result port
-----------

``range_out`` keeps a FIFO of four entries behind the output register. A
record made in one cycle is written into the FIFO at its end and loaded into
the output register at the next edge, so it can be on res_valid two cycles
after it is made. res_epoch is registered from the epoch record's valid and
comes one cycle after the record is made, as the interface specification
requires (section Result records).

Clocks
------

=========  =================  ===================================  ===============
Clock      Period             Pin                                  Insertion, skew
=========  =================  ===================================  ===============
clk_core   6.25 or 7.14 ns    West edge, at the south-west corner  3.0 ns, 0.6 ns
clk_smp    83.333 ns, 12 MHz  West edge, north half                2.7 ns, 0.5 ns
hclk       20 ns, 50 MHz      South edge, west half                2.7 ns, 0.5 ns
=========  =================  ===================================  ===============

The layout is built with clk_core at 6.25 ns (160 MHz grade) and also signed
off at 7.14 ns (140 MHz part). The three clocks are asynchronous to each
other. The insertion and skew limits hold at every flop and SRAM clock pin,
gated regions included. The modes are
``func`` and ``shift``, the second being scan shift with every clock at 40 ns.

Clock gating
~~~~~~~~~~~~

Release 2.1 adds gates for whole units and for register groups beside the
seventeen below (section Release 2.1: power in tracking and idle).

Seventeen regional gates (``clock_gate`` on sg13g2_slgcp_1, with SCE driven by
scan_en) sit at the trunk's taps inside their regions.

================  ====================================================  ===============================
Gate              Drives                                                Open for
================  ====================================================  ===============================
``lane0`` to      Lane l's accumulators, its share of the tap and       Replays, their captures and
``lane7``         shadow flops, its dump chain                          chain shifts, shadow loads
``dump0`` to      ``dump_rmw`` l and the CLK pin of bank l              Dump steps, the peak search,
``dump7``                                                               and a pending BANK_DATA read
                                                                        of bank l
``code``          Generator, feeder and the CLK pin of the code bank    The search state, and a shadow
                                                                        load still running
================  ====================================================  ===============================

In tracking and idle all seventeen are closed, except that a pending BANK_DATA
read opens the dump gate of its own bank. That enable comes from ungated logic
in ``search_ctrl``, and the read is issued two cycles later in a free slot, so
a read completes in every state (case S2 of the design review, section Second
review).

In the routed layouts of runs route06 and route10, 65.2% of the clk_core flops
sit behind the gates, against the 60% required (the trunk plan counts them). The earlier
estimate of 73% was made for N = 64 and before the band registers and the
local dump registers were added, which are ungated. The array makes up most of
the gated flops, so the share is lowest at N = 48, the value built.

Each enable is issued two cycles ahead (case R7 of the design review). It leaves
``search_ctrl`` from a flop, crosses the block to a retiming flop beside its
gate in one cycle, and from there takes a short path to the gate's enable. The
gate passes exactly the first edge that a replay, dump or code fill needs, and
closes after the last. The gate's CLK arrives about 1 ns before the clock of
the flops it drives, since it sits above the four leaf levels, and the retiming
flop is clocked with those flops. The short path thus has about 7.14 - 1.0 -
0.21 = 5.9 ns at 140 MHz (6.25 - 1.0 - 0.19 = 5.06 ns at 160 MHz), less the
gate's setup and the derate, for one clock-to-output delay and a short wire. Both legs are checked at both corners against the early
gate clock. In run route10 the enables have at least 4.84 ns of setup slack
at the slow corner and 0.48 ns of hold slack at the fast one, timed with the
wires (the figures of release 1.0, 5.25 and 0.34 ns, were timed without them).

The trunk
~~~~~~~~~

Release 2.1 gives the trunk a tap for each new unit gate and moves the
padding below the taps, and this subsection describes the trunk of releases
1.0 to 2.0 (section Release 2.1: power in tracking and idle).

The clk_core trunk is placed and wired by the layout flow's trunk script
(flow/trunk.tcl) before the tree builder runs. The tree builder then makes only
the leaf trees, one below each regional gate and one below each ungated tap
buffer, and the trees of clk_smp and hclk, and it leaves the trunk as placed.
Every point of the trunk is computed from the macros and from the seventeen
gates that the floorplan places. The placer's flops only decide which ungated
tap a flop hangs from, and each ungated flop takes the nearest tap. A missing
gate stops the floorplan.

=====================  ===================================  =========================================
Point                  Place                                Feeds
=====================  ===================================  =========================================
Root                   Beside the clk_core pin              Hub, through three repeaters
Hub                    Spine, level with the result gap     North and south nodes, west node
North, south           Spine, between bank pairs 0 and 1,   Two branch nodes each, and the result tap
                       and between pairs 2 and 3            from the south node
Branch node p          Spine, level with channel p          Lane node p, dump node p, strip tap p
Lane node p            Spine, level with channel p          Lane gates 2p and 2p + 1, band register
                                                            tap p
Dump node p            Mouth of channel p                   Dump gates 2p and 2p + 1
West node              Level with the hub, halfway across   Code gate, control taps, replay tap
                       the code bank
Control taps           South-west and centre                Ungated ``search_ctrl``, ``track_loop``,
                                                            register bridge and ``ahb_regs``
Replay tap             Between the sample buffer and the    ``replay_reader`` and the sample buffer's
                       code bank                            read clock
Strip tap p            Strip, level with channel p          ``dump_rmw`` flops of pair p, the peak
                                                            search, the enable retiming flops
Result tap             Strip, level with the result gap     ``range_out``
=====================  ===================================  =========================================

In run route06 the spine lies at x = 1,258 um, the channel mouths at
x = 1,718 um, and the hub at y = 681 um. The west branch leaves from the hub
rather than from the root, so that every tap sees a similar length of trunk
(2.4 to 3.2 mm). Wire delay is what the placement's estimate gets least right,
and an error common to all taps costs no skew.

Lengths and stages. The trunk is built from sg13g2_buf_16, with a repeater
wherever a wire would run longer than 500 um and a driver of its own for a run
of more than 100 um from a node to a tap. The longest path, from the pin to
the dump gates of pair 0, is about 1,870 um to the hub, 345 um north, 160 um to
the branch node and 460 um to the channel mouth, 2,835 um in all.

===============================  ===========  ========  ==========  ==========
Segment                          Length (um)  Buffers   Slow (ns)   Fast (ns)
===============================  ===========  ========  ==========  ==========
Pin to hub (root, 3 repeaters)   1,870        4         0.53        0.26
Hub to north, south or west      345 or 816   1 or 2    0.17-0.32   0.08-0.15
North or south to branch node    160 to 180   1         0.16        0.07
Branch node to lane or dump      40 to 460    1         0.13-0.14   0.06-0.07
node
Node to gate or tap buffer       25 to 90     1         0.13        0.06
Padding stage (sg13g2_buf_4)     \-           1         0.134       0.057
Regional gate and leaf tree      \-           gate and  0.9-1.0     0.40-0.45
                                              4 to 6
                                              levels
===============================  ===========  ========  ==========  ==========

The stage delays are the placement's estimate at the tree stage, without
derate. A trunk stage costs 0.13 to 0.17 ns at the slow corner and 0.06 to
0.08 ns at the fast one, so the clock reaches the taps after 1.25 to 1.4 ns at
slow and 0.6 to 0.65 ns at fast.

Balance. Every tap stands eight buffers below the pin, except the replay tap,
whose long run takes a ninth. Equal depth does not make equal insertion,
because the leaf trees differ: a lane gate drives 432 flops through four
levels, a dump gate 160 flops and a bank through five or six, and a strip tap
some 50 flops through two. The trunk script therefore measures each tap once
the tree builder has made the leaf trees. For each tap it takes the earliest
and latest arrival at its flops at both corners, less its padding, and sets
the padding in whole stages so that all taps fall into one band. It first
brings the middle of each tap's window to that of the latest tap, then moves
single stages while the band narrows, with the fast corner weighted by the
ratio of the corners' insertion. Two such rounds are made, and the result is
the same for a given placement. Padding sits at the head of each tap's run,
beside the node that feeds it, so none of it lands in the strip or the
channels. In run route10 the taps took these padding stages (the tree stage's
and, for ``dump2``, one more from the balance stage below).

==================  =======
Taps                Padding
==================  =======
Lane gates          2 or 3
Dump gates          0 to 2
Code gate           1
Control taps        3
Replay tap          0
Band register taps  6
Strip taps          5 or 6
Result tap          5
==================  =======

The trunk has 44 buffers (nodes, repeaters, run drivers and tap buffers) and
the padding cells that the report of the tree stage lists. The SRAM clock pins
are not padded. In release 1.1 the tree builder clocked each SRAM 0.15 to
0.2 ns ahead of the flops of its own leaf tree, which helps the hold of the
SRAM inputs and the read paths. Padding them into the flops' band (tried on
that layout) took the hold repair from about 600 to about 660 delay cells and
tipped global routing over capacity in one gcell, so we kept the early SRAM
clock. Release 2.0 sets the lead by rule instead, 0.25 ns ahead of each pin's
DOUT flops (section The 160 MHz grade).

Balance on the routed layout. The tree stage sets the padding on the
placement's estimate, before hold repair and routing. A balance stage between
the route fix and fill (flow/balance.tcl) then measures the trunk on the routed
layout and corrects the padding where the extracted wires ask for it. It is an
ECO on the routed database, so only the trunk's padding and the nets around it
change. The stage extracts the wires with the kit's rules and finds the trunk
again by its cell names. For every tap it times the earliest and latest arrival
at the tap's flops and, separately, at its SRAM clock pins, at both corners and
without the derate, as the trunk plan reads them. The padding is decided by
the same procedure as in the tree stage, with two differences. It starts from
the padding in place and moves one stage at a time only where that narrows
the band by 5 ps or more, and the band spans every clk_core sink, SRAM clock
pins included. New padding cells take free sites beside the node that feeds
the tap, so no other cell moves. The nets whose pins changed lose their wires
and are routed again under the trunk's rule, and the new cells and nets are
marked dont_touch like the rest of the trunk. The stage then extracts again,
checks setup and hold in both modes at both corners (and repairs hold on the
routed layout if an end now misses), and checks that the router finds no
marker. It stops with an error if the flops spread over 0.3 ns at slow or
0.15 ns at fast, if all sinks spread over the specification's 0.6 ns, or if a
marker or a timing miss remains.

We chose an ECO on the routed layout over a corrected estimate, because the
estimate is not wrong by one factor. For the trunk's double-width wires on
Metal4 and Metal5 it takes the platform's single-width resistance (0.63 and
0.68 ohm/um, where the extraction gives about 0.26 ohm/um) and too little
capacitance (about 0.076 fF/um against 0.099 to 0.138 fF/um extracted). On the
replay tap's 3.7 mm run of release 1.0 the two errors cancel, and the estimate
reaches the tap buffer 11 ps after the extraction at the slow corner. On
another layout they need not cancel, and hold repair and routing change the
leaf trees after the tree stage in any case. The ECO measures what the layout
has and reroutes a few nets in seconds.

The release 1.0 trunk plan gave an all-sink spread of 0.446 ns at slow and
0.186 ns at fast, with the replay tap 0.2 to 0.3 ns ahead of the others. Those
figures were timed without wire parasitics, because the clock-tree script did
not hand its extraction to the timer. With the wires, the same layout (route06)
spreads 0.356 ns at slow and 0.152 ns at fast, and the replay tap's flops
arrive 0.03 to 0.16 ns ahead of the lanes. The script now reads the wires.

In run route10 the stage added one padding stage to the tap of ``dump2``,
whose SRAM clock pin set the bottom of the band at the slow corner, and
rerouted two trunk nets. Arrivals are without derate and slack with it.

=========================================  ===============  ===============
Figure (route10)                           Before the ECO   After the ECO
=========================================  ===============  ===============
Spread of the flops, slow / fast           0.228 / 0.083    0.228 / 0.072
Spread of all sinks, slow / fast           0.347 / 0.142    0.314 / 0.125
SRAM pins' share of the spread, slow/fast  0.119 / 0.059    0.086 / 0.053
Insertion, all sinks, slow                 1.963 to 2.309   1.996 to 2.309
Insertion, all sinks, fast                 0.860 to 1.002   0.877 to 1.002
Padding stages                             82               83
Hold cells                                 1,011            1,011
Worst hold, fast, both modes               +0.087           +0.087
Worst setup, slow, functional              +0.686           +0.686
Clock network power, slow (mW)             13.213           13.218
=========================================  ===============  ===============

The flops meet the planned 0.3 ns at slow and 0.15 ns at fast. All sinks meet
0.15 ns at fast and spread 14 ps more than 0.3 ns at slow. The SRAM clock pins
stay 0.15 to 0.2 ns ahead of the flops of their own tap on purpose, as above,
and add 0.086 ns to the flops' spread at slow. A whole padding stage (0.13 ns
at slow) cannot close the last 14 ps without moving the flops of the same tap
past the top of the band. Every sink stays well inside the specification's
0.6 ns. The power is the clock network's at the slow corner with the timer's
default activity, since the constraints set none.

Routing rule. The trunk's nets, from the pin to each tap, are routed on Metal4
and Metal5 with a non-default rule of double width and double spacing on those
two layers (``clock_trunk``). The wider wire halves the resistance and the
spacing keeps coupling off the trunk. Setup and hold repair, global and
detailed routing take the rule without complaint, and sign-off's routing check
passes (it holds such nets to the LEF's spacing, not to the rule's). In run
route06 the trunk carries 13.3 mm of wire under the rule. Once the padding is
set, the trunk's cells and nets are marked dont_touch, so that repair and
legalization leave them as placed.

Planned and measured figures. We plan for a clk_core skew of 0.3 ns at the
slow corner and 0.15 ns at the fast one over the flops, half of the
specification's 0.6 ns, with insertion of at most 2.6 ns against its 3.0 ns.
The measured figures are in the README and the run records. The trunk plan
(the generated document "Clock trunk plan") gives each trunk point, buffer and
gate, and each region's insertion delay, skew and enable slack in both modes at
both corners, read one corner at a time from the extracted layout without
derate and over every flop and SRAM clock pin. Its spread over all clk_core
sinks is wider than sign-off's skew, which is measured at the port registers.
The trunk plan check holds the layout to the planned points within 20 um and
every region to the specification's limits.

Before the designed trunk, the tree builder built the whole tree from the pin
(run route04). The table compares the two on the extracted layouts.

===============================  =========================  =========================
Figure                           Tree builder (route04)     Designed trunk (route06)
===============================  =========================  =========================
clk_core insertion, all sinks,   0.794 to 1.284 ns          1.488 to 1.934 ns
slow (trunk plan)
All-sink spread, slow / fast     0.489 / 0.216 ns           0.446 / 0.186 ns
(trunk plan)
Lane regions, slow               1.158 to 1.284 ns          1.754 to 1.889 ns
clk_core clock wire              211 mm, 11.6 mm under a    218 mm, 43.6 mm under a
                                 non-default rule           non-default rule
Worst setup, slow (flow)         +0.666 ns                  +0.936 ns
Worst hold, fast (flow)          +0.057 ns                  +0.052 ns
Sample broadcast, worst setup    +0.843 ns                  +0.996 ns
at slow
===============================  =========================  =========================

The designed trunk has more insertion than the tree builder's own tree, since
every tap is padded up to the slowest, and stays well inside 3.0 ns. The rows
marked trunk plan in this table were read without wire parasitics, as
explained under Balance above, and compare the two trees on that footing only.
With the wires, route06 spreads 0.356 ns at slow and 0.152 ns at fast.

Resets
------

rst_core_n, rst_smp_n and hresetn are active low and asserted asynchronously.
They are released through ``reset_sync`` in the clock domains below, and in
scan shift test_mode selects the raw pin for each reset. The hclk side takes
hresetn directly, because AHB-Lite releases it on a rising edge of hclk. What
each reset alone does is given in the interface specification, section Resets.

Two synchronizers in clk_core clear registers that the core reads while it
runs on: the core side of the sample crossing, which rst_smp_n alone clears,
and the core side of the register bridge, which hresetn alone clears. Had
either pin cleared them at once, at any point of a clk_core cycle, the
registers that read them (the search state, the track stop, the command
strobes) could take the clear at different edges. ``reset_sync_shared``
therefore takes the other domain's pin through two flops, so the clear
asserts just after a clk_core edge and every reader sees it at the next one,
while rst_core_n still clears at once. The other side's toggles clear at once
and can pass their synchronizer up to an edge ahead of that clear: the
sample crossing takes them through its event register and the bridge through
a third request flop, so no change is decoded before the clear lands. The
held command and read data are loaded on flags that hresetn can only clear,
because a command may still be decoded in the edges after hresetn falls.

=====================  ============================  ==========  ==============================================
Synchronizer           Input                         Clock       Clears
=====================  ============================  ==========  ==============================================
Core                   rst_core_n                    clk_core    The core logic
Sample side            rst_smp_n                     clk_smp     Pin register, sample count and buffer writes
Sample/core crossing   rst_smp_n AND rst_core_n      clk_smp     Sample side of the block-ready, sample-stream
                                                                 and START crossings
Sample/core crossing   rst_core_n, and rst_smp_n     clk_core    Core side of the same crossings
                       through two flops
Bridge                 rst_core_n, and hresetn       clk_core    Core side of the register bridge's handshakes
                       through two flops                         and event toggles
Core up                rst_core_n                    hclk        Core-up level for CORE_RESET and the ERROR
                                                                 response
=====================  ============================  ==========  ==============================================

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
would add blocks at a different code phase (case S3 of the design review,
section Second review). A
new START with a fresh offset is needed afterwards.

The reset network
~~~~~~~~~~~~~~~~~

Each synchronizer in section Resets drives its flops' asynchronous reset pins
through one AND-OR gate, which passes the raw pin under test_mode, and then a
buffer tree. Assertion is asynchronous, but for rst_smp_n and hresetn in the
two clk_core synchronizers of ``reset_sync_shared``, which assert on an edge. The release leaves the second stage on
a clock edge and must reach every reset pin within one period of that clock
(recovery), and no earlier than the hold window of the same edge (removal). It
is timed like any other register path, so no timing exception is needed.
``make reset-network`` runs flow/reset_report.tcl on the routed database. It
measures the flops, the buffer depth and the arrival of the release of every
network, and its recovery and removal slack at both corners in both modes.

The table gives the networks as built in route10, the layout of release 1.1,
with extracted parasitics, in functional mode. Depth counts the buffers from
the second stage to a reset pin. Arrival is counted from the clock edge at the
clock pin, and the figure in parentheses is the part after the second stage's
output.

===================  ======  =======  =====  ===============  ===================  =================
Reset                Flops   Buffers  Depth  Latest at slow   Recovery slow, fast  Removal slow, fast
                                             (ns)             (ns)                 (ns)
===================  ======  =======  =====  ===============  ===================  =================
Core                 7,865   2,053    3-27   7.103 (4.527)    +1.790, +4.717       +0.812, +0.345
Sample side          109     27       2-9    3.249 (2.240)    +77.874, +79.638     +0.879, +0.325
Crossing, clk_smp    70      22       0-10   3.587 (2.595)    +77.582, +79.512     +0.738, +0.260
Crossing, clk_core   63      17       1-10   5.344 (2.638)    +3.438, +5.533       +0.756, +0.274
Bridge               34      8        1-3    3.591 (0.873)    +5.377, +6.297       +0.871, +0.310
hresetn (hclk)       202     42       2-6    10.954 (1.446)   +8.590, +9.657       +0.572, +0.198
===================  ======  =======  =====  ===============  ===================  =================

The core-up synchronizer in hclk drives no reset pin. Its output is a level
taken by one flop. hresetn has no synchronizer, and its arrival includes the
bus input delay of 9 ns. In shift the synchronizers' paths have at least
33.6 ns of recovery slack (21.0 ns for hresetn, whose input delay is 16 ns
there), removal is as in functional mode, and the raw pins reach every reset
pin within their 40 ns bound with at least 33.6 ns to spare.

How the core network was built. No script plans the reset networks. Their
buffers come from three repairs, which we traced on the layout of release 1.0
(route06) by measuring the core network after each step of a copy of the
placement stage.

1. Timing-driven global placement runs a repair of its own partway through and
   keeps its buffers. It put 1,432 buffers on the 7,865 pins at a depth of up
   to 13, where a tree of fanout 8 needs 5.
2. The repair after the port buffers ran on the final places, where many of
   those buffers stood far from their loads. It added 300 buffers, mostly for
   slew, and the depth reached 26.
3. Timing repair after the clock tree took 354 buffers out again and left the
   depth at 26, with 39% of the flops at a depth of 17 or more (6% before).

The worst recovery path, to the peak search, shows the result. It passes 24
buffers after the gate at (537, 947) um. The first thirteen, twelve of them
sg13g2_buf_8 with one or two loads and ten of those slew repeaters from step 2,
take 1.55 ns. Eleven smaller buffers of the tree take 2.82 ns more. Port
buffering plays no part, because the synchronizer's output is an internal net,
and neither does a single fanout repair. The shape is not the same from one
run to the next. Given a tree that had been built before it, timing-driven
placement took that tree out and made one of depth 31. In route10 the timing
repair after the tree was taken back by the repair itself (it ended worse
than it began), so it removed none of the placement's buffers, and the core
network kept 2,053 buffers against 1,378 in route06, with about the same depth
and recovery slack.

Why the repaired network stands. We built the alternative and ran it through
routing on the flow of release 1.0, before the spare cells. It is a tree
planned like the clock trunk, built in the placement stage after global
placement. The core reset gets one branch per region (west logic, sample and
code logic, and one for each of the four lane bands with its bank pair). Inside
a region the reset pins are clustered by eight from the flops up, with a buffer
at the centre of each cluster, so that every net keeps the kit's fanout of 8.
The tree is kept from repair, and only the net from the gate to the six region
roots is left to it. The smaller networks get the same tree with a single
region. Both layouts below come from the same floorplan and flow.

=================================  ===================  ===================
Core reset, routed                 Repaired (route06)   Planned
=================================  ===================  ===================
Buffers                            1,378                1,148
Depth                              3-26                 6-11
Release after the second stage,    4.518 ns             2.512 ns
latest at slow
Arrival window at slow             2.958-7.125 ns       3.364-5.109 ns
Recovery slow, fast                +1.714, +4.732 ns    +3.717, +5.584 ns
Removal slow, fast                 +1.031, +0.370 ns    +1.188, +0.463 ns
Wire of the network                126 mm               165 mm
Worst setup, slow (flow)           +0.936 ns            +0.827 ns
Worst hold, fast (flow)            +0.052 ns            +0.087 ns
Cells and macros in the core       55.1%                55.4%
Gcells over capacity at the        0                    1
first global route
=================================  ===================  ===================

The planned tree doubles the recovery slack and adds 0.09 ns of removal slack
at the fast corner, but the repaired network needs neither. Its recovery slack
(+1.714 ns in route06, +1.790 ns in route10) is a quarter of the period and
more than the block's worst setup slack, and its removal slack at the fast
corner is seven times the hold uncertainty. It reaches every unit, from x = 29
to 2,150 um and y = 55 to 1,314 um. The spread of arrival does not matter,
because every flop sees the release before the next edge and leaves reset on
the same one. The planned tree costs 31% more wire. In both of our runs with a
planned tree, built before and after timing-driven placement, the first global
route overflowed beside the dump logic of banks 4 and 5, by 3 gcells and then
by 1, and the flow stops there. That spot stood at 96% in route06, and the same
flow without the tree kept it there. Taking the tree in would reopen the
layout's closure for margin that nobody needs. The repaired network therefore
stayed in release 1.1 and 1.2. Release 2.0 builds a planned tree from every
reset synchronizer (section The 160 MHz grade, The reset tree). The shape of
every network is measured on every layout.

Clock-domain crossings
----------------------

Every crossing is one of the listed synchronizers, a toggle handshake with data
held until it is acknowledged, or part of the reset scheme. Crossing paths are
bounded with set_max_delay -ignore_clock_latency to the destination period and
have set_false_path -hold. No scan chain ends on a synchronizer's first stage.

=======================  ===================  ===============================================
Crossing                 Direction            How it is made safe
=======================  ===================  ===============================================
Block ready              clk_smp to clk_core  Toggle through ``sync_2ff``, with the half,
                                              a searchable flag and the START tag held.
                                              The half it names is complete. A block
                                              tagged by an older START is not searched.
Sample stream            clk_smp to clk_core  One toggle a sample. The sample, the reference
                                              mark with its sample count, the block-start
                                              mark and the START tag are held for a whole
                                              clk_smp period (83.3 ns), and the core takes
                                              them 2 to 3 cycles (at most 21.4 ns) after
                                              the toggle, so they are stable for more than
                                              60 ns when sampled. The count of a reference
                                              mark with the current tag is kept as
                                              REF_SAMPLE.
START to sample side     clk_core to clk_smp  2-bit Gray number through ``sync_2ff``, one
                                              step a START. The next sample taken becomes
                                              the reference sample.
Bus commands             hclk to clk_core     Request toggle with the command and the
                                              configuration copied at START held until the
                                              acknowledge toggle returns. The COMMAND write
                                              waits with ahb_hreadyout low meanwhile.
Core reads               hclk to clk_core     Request toggle with the register index and
                         and back             BANK_ADDR held, reply toggle with the read
                                              data held until the next request.
Events                   clk_core to hclk     One toggle per event kind, held for eight
                                              clk_core cycles before the next. An event
                                              that comes during the hold waits for it, and
                                              events set sticky IRQ_STATUS bits.
Core up                  rst_core_n to hclk   ``reset_sync`` in hclk and one more flop.
                                              While low, core register accesses get ERROR.
                                              Its rise sets CORE_RESET.
Reset synchronizers      all                  As listed in section Resets.
=======================  ===================  ===============================================

Neither test_mode, which is static, nor scan_en, which is used only in shift,
is a crossing.

Scan
----

There are ten chains, each stitched by location after a first global
placement. During shift scan_en holds the regional gates open. Traced on the
placed netlist of run place02, the chains hold these flops.

=========  =========  ===============
Chains     Clock      Flops a chain
=========  =========  ===============
0 to 7     clk_core   998
8          clk_smp    183
9          hclk       319
=========  =========  ===============

Release 2.0 has more flops, and the scan shift check traces chains 0 to 6 at
1,085 flops, chain 7 at 1,086, chain 8 at 183 and chain 9 at 321 on its
routed layout.

Spare cells
-----------

A late fix in this block is most likely a register-map or control fix in
``search_ctrl``, ``track_loop`` or the register bridge: a decode term, an
enable, a flop for a new state bit. For such a fix to need only new metal, the
cells must already stand near the logic it changes. The block therefore holds
groups of spare cells, placed by the layout flow (flow/spares.tcl) and listed
for the next fix in the generated document "Spare cells".

Each group holds the cells below and four tie cells (sg13g2_tielo). Every input
of a spare is wired on its own to one of the group's tie cells, at most eight
to a tie cell (the Liberty's fanout limit), so that a fix frees one input by
cutting its branch and leaves the others tied. Outputs stay open.

==================  ===============  ======  ===============================================
Spare               Cell             Count   Use in a fix
==================  ===============  ======  ===============================================
Flop with reset     sg13g2_dfrbp_1   2       A new state bit or a retimed control signal
NAND2, NOR2         sg13g2_nand2_1,  2 each  Any decode term, and with the inverters any gate
                    sg13g2_nor2_1
Mux                 sg13g2_mux2_1    1       An enable or hold term for a flop, a select
AOI21, OAI21        sg13g2_a21oi_1,  1 each  A set or clear term folded into a next state
                    sg13g2_o21ai_1
XOR2, XNOR2         sg13g2_xor2_1,   1 each  A parity, compare or polarity fix
                    sg13g2_xnor2_1
Inverter            sg13g2_inv_2     2       Polarity, and with a NAND or NOR an AND or OR
Buffer              sg13g2_buf_4     1       Driving a changed net across a region
==================  ===============  ======  ===============================================

A group is 68 um of row (257 um2). We place no spare clock gate. A gate added
by a metal fix would have to join a leaf net of the balanced trunk, and the
gate's own delay would move every flop behind it out of the trunk's band, so
hold and skew would need new cells, which a metal-only fix cannot have. A fix
that must hold a register uses a spare mux as a feedback enable instead.

Spare flops have D, CLK and RESET_B tied low. With the clock pin tied they
stand on no clock tree, so the tree builder neither balances nor buffers them,
and they draw no clock power. With RESET_B low their output stays at 0. They
are plain flops and stand in no scan chain, since the chains are stitched
before the spares are placed and a chain must not change when a fix takes a
spare. A flop taken into use by a fix is therefore not scanned. A fix
connects the flop's clock pin to a net of the tree of the clock that the
group's region uses (hclk in the bus region, clk_smp in the sample region,
clk_core elsewhere). The nearest leaf net is not always free: the tree builder
fills each leaf net to the Liberty's fanout limit of 8, which sign-off applies
to clock nets too. In release 1.1 every hclk leaf net but one
(``clknet_leaf_17_hclk``, 7 pins) drives 8 clock pins, and the six nets above
them drive 6 or 7 buffers, so the fix of release 1.2 put its second flop on an
upper net (section Metal-only changes).

Release 2.0 keeps room on the leaves. Right after the tree builder, the clock
tree stage looks for each group's leaf nets of its region's clock, a leaf net
being one that drives a register or macro clock pin, and measures from the
centre of the group's cells to the nearest cell on the net. Every group needs
a leaf with two free loads (six of eight used at most) within the 300 um
reach. Where no leaf has them, the nearest leaf in reach whose parent net can
drive one more load is split in two: a second buffer of the same cell on the
same parent net takes the half of the leaf's sinks nearest the group, and is
placed at their centre. Both halves stay at the depth they had, so the skew
barely moves. The final stage measures the leaves again on the routed layout
and stops the flow if a group has no leaf with two free loads in reach. We
chose the split over a smaller cluster size for the regions with spares
because it touches only the leaves that lack room.

Regions. The groups follow the logic, which we find from the flops. A flop on
hclk belongs to the bus region and one on clk_smp to the sample region. Of the
clk_core flops, the correlator slices go to the band of the bank pair nearest
them, the peak search, the read-modify-write and the result port to the strip,
the code generator and feeder to the code region, and the rest (the search
controller, the tracking loop, the core side of the bridge, the replay reader)
to the control region. Each region takes a planned number of groups, about one
for 300 flops in the control, code and band regions, where fixes are likely,
and at least two in every region, so that a fix has two flops of each clock
near it. The strip's logic is wide and regular and is planned two groups; its
channels need more for reach, as below.

The points of a region's groups are the k-means centres of its flops,
started from the flop nearest the region's centre and then the farthest flops.
Each point is then moved onto the nearest flop of the region outside the gaps
narrower than 100 um between stacked macros. Those gaps carry the wires of the
macros' pins and of the logic packed beside them, and a group in the gap under
the sample buffer tipped global routing over capacity there (run route07). The
channels of the bank pairs stay open to spares, since they hold only the flops
at the pins and their delay cells. Groups are then added wherever a standard
cell still lies more than 250 um from a group, each at the farthest cell (or
the nearest cell outside a gap) and given to the region of the flop nearest
it. The 50 um left to the limit below takes the cells that repair and the tree
add later.

Reach. Every standard cell lies within 300 um (Manhattan, from the cell's
centre to the centre of its group) of a group. A fix that routes a signal to a
spare and back adds up to 600 um of wire. At the kit's wire estimate (about
2.1 ohm and 0.17 fF a micron) that is 1.2 kohm and 105 fF, about 0.07 ns of
wire delay and a load that the group's buffer drives in a few tenths of a
nanosecond at the slow corner. A fix of that kind costs about 0.5 ns, which
the control paths have in hand (the worst path of the block, in the dump
logic, keeps +0.69 ns at the slow corner in the flow's timing of run route10).

Placement. The spares are set down after global placement, the scan chains
and the port buffers, and before repair, at their points in two short rows,
and the detailed placer legalizes them with the rest. They are then fixed, so
that the tree, the repairs and the router leave them where they are. The
combinational spares and the tie cells and nets are dont_touch. The spare
flops are not, because a dont_touch flop stops the tree builder. The check in
flow/spares.tcl runs in the placement stage and again in the final stage on the
routed layout. It counts the complete groups of each region (the whole mix,
fixed, every input tied within the group, the combinational spares kept) and
measures the largest distance from any standard cell to a group, and it stops
the flow if a region falls short of its planned count or a cell lies over
300 um from every group.

In run route10 the flow placed 49 groups, 882 cells with their tie cells, 2.0%
of the 44,055 synthesized cells and 1.3% of the cell area.

==========  =======  =================  ===============================
Region      Planned  Placed (route10)   Logic
==========  =======  =================  ===============================
Control     6        10                 ``search_ctrl``, ``track_loop``,
                                        core side of the bridge, replay
                                        reader
Bus         2        2                  ``ahb_regs`` on hclk
Sample      2        2                  ``smp_capture`` on clk_smp
Code        2        5                  ``code_generator``, ``code_feeder``
Strip       2        17                 Peak search, read-modify-write,
                                        result port, bank channels
Band 0-2    3 each   3 each             Slices of lanes 0 to 5
Band 3      3        4                  Slices of lanes 6 and 7
==========  =======  =================  ===============================

The strip takes most of the added groups, along the four bank channels, whose
far ends lie 400 um east of the strip. The largest distance from a standard
cell to a group is 282.5 um after placement and after routing, against the
300 um limit.

Metal-only changes
------------------

A fix after the base layers are out changes metal and vias only. The first one
was release 1.2, register map revision 0x02 (interface specification, section
Revisions), made on release 1.1's layout. Release 2.0 has revision 0x02 in its
RTL, so the patch, its sign-off configuration and its make rules have left the
repository. Release 1.2 is rebuilt from its own commit (4832aba), where they
still stand. What carries over to release 2.0's layout is the method below and
its scripts: the applier (flow/eco_apply.tcl), the scratch route
(flow/eco_route.tcl), the splice (flow/eco_splice.py), the final checks and
views (flow/eco_finish.tcl), the slack at the patch's ends
(flow/eco_endpoints.tcl), the spare check of a patched layout and the patch
lines it reads (flow/eco_spares.tcl, flow/eco_patch.tcl), the design
description of a patched source copy (flow/eco_design.py), the layout
checksums (flow/layout_sums.py) and the picture (flow/picture_eco.py). A next metal-only change on release 2.0 gets
its own patch folder, configuration and make rules, written for it.

Sources. The RTL, testbench and flow of the released layout stay as they are,
so that ``make`` still rebuilds that layout. The change's RTL, testbench and
unit-bench edits are patches in a folder of their own, which the make rules
apply to a copy under build/. The patched RTL is synthesized only as the
reference for equivalence: it is never laid out.

The base. Before the patch, the rebuilt final DEF and GDS of the released
layout are checked against committed checksums (the GDS with its stream dates
cleared, since the stream writer stamps the time). The patch starts from that
database and from nothing else.

The netlist patch. It is written by hand, as small changes at the existing
logic. It names ports, register pins, spare cells and a few nets of the
synthesized netlist that already decode what the change needs, never a net
that repair or the trees made, whose names differ between layouts. The
applier binds three kinds of source by rule: an input port means the net
after its input buffer, a clock means a net of that clock's tree with a free
load (leaf nets before upper nets, most free load first, then the nearest
driver), and a reset means a net of the named register's reset buffer tree
with a free load, nearest driver first. Before the trees exist (the placed
database) the clock is the port's own net. So the one file applies to the
placed database, where CI proves the patched netlist equal to the patched
RTL, and to the routed one. Sign-off's equivalence of the patched layout with
the patched RTL is the patch's proof. The applier stops if a spare input it
frees is not on its group's tie cell, if a spare it uses drives nothing, or if
a net loses its driver. It writes the nets that the patch touched: new nets,
nets that lost a pin and nets that only gained one.

Routing. The router moves neighbouring nets and the trunk when it routes a
change, even nets marked fixed or dont_touch. The patch is therefore routed in
a scratch session from the patched DEF: every net that the patch leaves alone
becomes special, its wires copied shape by shape as special wires, so that the
router can neither rip nor move it. New nets and nets that lost a pin are
routed again on Metal2 and Metal3. A net that only gained pins is routed again
too if its wires stay on Metal1 to Metal3; otherwise its wiring stays in place
and the new pins get a stub, a net of their own from the pins to a terminal
cut into the old wire on Metal2 or Metal3. The splice then copies the routed
nets into the patched DEF whole and appends each stub's wiring to its net. The
final stage reads the spliced DEF, runs the router's check, the wiring check
for opens and the antenna check, and stops on any fault. It writes the patch's
paths with their slack at both corners in both modes. Metal4 and above, with
Via3 and the vias above it, stay untouched, because the trunk, the upper parts
of the leaf clock wires and the grid are there. Sign-off's [frozen] section
holds them, with the base layers, the pins and the outline.

Checks. The base layout's spare check counts only groups whose every input is
still tied, so it fails on a patched layout by design. The patched layout has
its own: each spare that the patch names is wired as the patch says, its other
inputs stay tied, and every other spare is where it was, whole and tied. On
release 1.2 it was seen to fail on the unpatched layout and on a patched copy
with one unlisted spare input wired. Its inventory is a generated document of
the patched layout, held to the layout by sign-off.

Release 1.2 took 18 cells of the two bus groups of release 1.1's layout, as
below. Release 2.0's layout is new, and all of its groups are whole.

======================  ========================================  ============================================
Part of the change      Spares (groups ``spare_bus_0``, ``1``)    Built from
======================  ========================================  ============================================
Reserved addresses      nand1, oai, nor1 of group 0               The synthesized address decodes of word
                                                                  bits [9:8], [7:5] and the low nibble are
                                                                  ANDed into the error entry's no-error net,
                                                                  whose three loads move to the new net
ID version 0x02         mux of group 1, xnor of group 0           The existing ID-read decode clears the D of
                                                                  ``ahb_hrdata[8]`` and sets that of ``[9]``
IRQ_STATUS[6]           flop1, nand1, aoi, inv1 of group 1,       Set from the decode of state BUS_ERROR,
                        nor2 of group 0                           which every ERROR response passes, and
                                                                  cleared by the existing IRQ_STATUS write
                                                                  decode
IRQ_ENABLE[6]           flop2 and mux of group 0                  The existing IRQ_ENABLE write decode
``ahb_irq``             aoi and inv1 of group 0                   Bit 6 ORed into the existing D
Read-back of bit 6      nand2, oai, xnor of group 1,              The existing bus-register read decode,
                        nand2 of group 0                          gated by words 8 and 9
======================  ========================================  ============================================

Scan. In release 1.2 the two patched flops stood in no scan chain. Their D
cones and outputs were observed through scan flops where the patch fed
``ahb_hrdata[6]`` and ``ahb_irq``, but about 40 stuck-at faults of the flops'
own pins, against some 400,000 of the block, were left to the bus-side
functional test. Release 2.0 has both registers in the RTL, so they are
scanned like every other flop.

Floorplan
---------

The outline is 1.6:1 (width to height), and the core is sized so that the
cells after the scan swap and the macros fill 52% of it. The first estimate,
0.70 mm2 of cells, gave a core of about 1,990 x 1,245 um. The outline was
fixed at RTL freeze (section RTL freeze below), and the locked limits hold the
die area to it. Since release 2.0 the floorplan script sets the die to these
figures instead of sizing the core from the cells. Release 2.0 adds about 400
flops (the dump's mouth registers and the tracking loop's new stage), and a
core sized at 52% from its cells grew the die to 2,204.64 x 1,375.92 um in
runs route11 and route12, outside the locked area. In the fixed outline the
cells and macros of release 2.0 fill 53.2% of the core.

=========================  ==============================  ==============================
Figure                     Run route02 (frozen netlist)    Run route18 (release 2.0)
=========================  ==============================  ==============================
Die                        2,181.60 x 1,360.80 um          2,181.60 x 1,360.80 um
                           (1.603:1)                       (1.603:1)
Core                       2,141.28 x 1,323.00 um          2,141.28 x 1,323.00 um
Cells after the scan swap  887,673 um2                     920,509 um2
SRAM                       585,355 um2                     585,355 um2
Core utilization           52.0%                           53.2%
=========================  ==============================  ==============================

Bank column. The eight accumulator banks form one column along the east edge,
as four mirrored pairs. In pair p bank 2p is placed in R0 above bank 2p + 1 in
MX, so both pin rows face a shared channel of 72 um. The channel holds only
the flops beside the macro pins and their hold delay cells, and its mouth
passes some 150 nets between the strip and the pins of its two banks. A gap of
60 um between pairs 1 and 2 carries the result pins to the east edge, and the
other pairs stand 11.4 um apart. Soft blockages keep logic out of the
channels and the gaps. The column is about 420 um wide. With 50 um channels
and the strip's logic spilling into the result gap, global routing overflowed
at the channel mouths (run route04).

Strip. ``dump_rmw``, the peak-search stages and ``range_out`` sit in a strip
about 100 um wide just west of the bank column, with 140 um more between it
and the array. Bank l's logic faces the channel of its pair. The first stage of
the peak search for pair p is placed in a box of 130 x 100 um beside that
pair's channel, so that each pair's read data meet at the pair, and the later
stages run along the strip. Left to the placer, the first stages of the four
southern banks sat together beside bank 4 and overflowed global routing there.

Array. The array fills the east side from x = 875 um to 140 um short of the
strip. It is cut into four horizontal bands, band p holding lanes 2p and
2p + 1 and lined up with bank pair p, so that the dump chains run straight
east along the lanes into their banks and each lane gate's leaf tree stays in
its band. The K slices are columns from west to east, with slice K - 1 next to
the strip. The two code streams enter at slice K - 1 and move west, and the
sample broadcast enters each band through its band register. Each band is a
placement region for both placement passes, holding its lane flops and every
cell whose loads all lie in the band (adders, band registers, capture
copies), and the regions are removed before legalization, so that the tree
and the repairs can put cells anywhere. Before the bands, lanes 4 and 5
reached up into band 1, and lanes 2 and 3 spread west under the code bank
(route04).

=====  ================================  =================================
Lane   Flops, y range in route04 (um)    Flops, y range in route06 (um)
=====  ================================  =================================
0, 1   1,002 to 1,300                    1,028 to 1,312
2, 3   711 to 1,074 (x from 539)         707 to 1,017
4, 5   491 to 1,111                      336 to 646
6, 7   19 to 348                         53 to 325
=====  ================================  =================================

North-west. The sample buffer takes the north-west corner (R0, pins south) with
its write and read logic under it. The code bank follows 60 um below (R0, pins
south), with the generator and feeder under it. Both stand 60 um in from the
core's west edge, since their wires between the gap and the logic below the
code bank pass west of them, and the 20 um margin that was left at the core's
edge overflowed global routing (route04). The flops at both macros' outputs
are placed beside their pins. The code streams run from the feeder east to
slice K - 1.

South-west and centre. The clock root, ``search_ctrl``, ``track_loop`` and the
core side of the register bridge sit between the clock pin and the array, and
``ahb_regs`` lies along the south edge under its pins.

Pins. The clk_core pin and rst_core_n are on the west edge at the south-west
corner, next to the chip's clock pad. The sample port and clk_smp are on the
west edge, in the gap between the code bank and the sample buffer, where the
sample writer lies. AHB-Lite takes the west
half of the south edge, the scan and test pins the east half. The result port
and res_epoch leave on the east edge through the gap between bank pairs 1 and
2, towards the ranging processor. The pin counts per edge are listed in the
integration notes, section Pins.

Run route06 puts every region under 50% at placement, against the limit of
70% (case R4 of the design review). Global routing reports no gcell over its
capacity, and the flow stops before detailed routing if it does.

=====================  =============
Region                 Utilization
=====================  =============
West logic             43.0%
Sample and code logic  37.3%
Array                  45.7%
Dump strip             49.8%
Bank channels          23.8 to 24.1%
=====================  =============

Power grid
----------

The standard-cell rows have Metal1 followpins. TopMetal1 straps, 3.2 um wide at
a 100.8 um pitch, run north to south over the whole core, reach the Metal1
rails by stacked vias, and are the block's supply pins. Each SRAM has its own grid of
Metal5 straps across the macro, which crosses its Metal4 supply pins and meets
the TopMetal1 straps. A ring on Metal5 and TopMetal1 closes the grid. Nothing
is drawn on TopMetal2, which belongs to the chip.

Metal5 straps over the logic were left out. They run parallel to the Metal1
rails and join nothing below, and the grid generator could not place the
rails' via stacks under them.

Up to release 1.2 the straps stood 50.4 um apart. A strap's via stack to the
rails in every row takes half the vertical tracks of its gcell column, and at
that pitch one such column ran through the dump strip beside every bank pair.
At 6.25 ns the strip carries more wire and the first global route stood a
track over in that column, so release 2.0 doubles the pitch. The static drop
was 0.04% at the closer pitch against the 3% allowed, so there is room for
it.

The chip's TopMetal2 straps are assumed horizontal at a 100 um pitch, about 13
over the block's height. Static IR drop is judged with feed points where they
cross our TopMetal1 straps, and must stay within 3% per rail (36 mV of the
nominal 1.2 V). The IR drop is measured by sign-off with the activity of the
workload run: 0.042% on release 1.1's grid, and 0.081% (0.97 mV, on VDD) on
release 2.0's at 160 MHz.

Timing budgets
--------------

The slow corner gives 7.14 - 0.21 = 6.93 ns for a clk_core path before the 5%
derate at 140 MHz. This section keeps the budgets and figures of release 1.1
at that period. The budgets at 6.25 ns and the path classes that they change
are in section The 160 MHz grade. The port budgets are in the integration
notes, section Port budgets.
Run place02 was timed with ideal clocks, and its worst clk_core setup slack of
+0.834 ns (the energy sums of the tracking loop) bounds every path below that
it covers.

=========================  ====================================================  ============================
Path                       Plan                                                  Measured
=========================  ====================================================  ============================
Accumulate loop            One 17-bit adder-subtractor between flops of one      At least +0.834 ns at
                           slice, about 1.7 ns of slack expected                 placement (place02)
Sample broadcast           Reader flop, band register, 2K correlators, one       At least +0.834 ns at
                           cycle a hop                                           placement (place02)
Tap line                   One flop a hop, including the hop from one slice to   At least +0.834 ns at
                           the next                                              placement (place02)
SRAM read                  DOUT at about 5.4 ns with derate (5.13 to 5.16 ns     At least +0.834 ns at
                           at light load) into a flop beside the macro, about    placement (place02)
                           1.0 ns of slack after setup and skew
SRAM input hold            Up to 0.97 ns (slow) and 0.37 ns (fast) needed        At placement 337 (slow) and
                           against 0.35 and 0.14 ns of clock-to-output, so one   351 (fast) of 471 pins miss,
                           delay cell a pin on about 440 pins, about 10,000 um2  worst -0.645 and -0.267 ns
                           in the channels. A falling-edge launch is the         (place02). Repair after
                           fallback.                                             the clock tree.
Gate enables               One cycle across the block to the retiming flop,      At least +4.84 ns setup
                           then about 5.9 ns for a short path to the enable      (slow), +0.48 ns hold (fast),
                                                                                 route10
Symbol-aided path          At most 10 registered stages                          7 cycles in release 2.0, 6
                                                                                 before (unit testbench)
Result outputs             res_data, res_valid and res_epoch from flops at the   Met in signoff07 (slack
                           pins. 7.14 - 0.21 - 2.9 = 4.03 ns covers about 2.6    check, both modes)
                           ns of insertion, leaving about 1.4 ns for
                           clock-to-output and the wire to the pin
res_ready                  Drives the output register's load enable and the      Met in signoff07 (slack
                           FIFO pop directly (about 70 loads) after arriving at  check, both modes)
                           2.5 ns
Port input hold            Minimum input delay is 0 while the port flops are     Met in signoff07 (slack
                           clocked after the insertion delay, so inputs need     check, both modes)
                           hold delay cells beside their flops
AHB-Lite                   Address phase registered, hrdata and hreadyout from   Met in signoff07 (slack
                           flops                                                 check, both modes)
Crossings                  At most one destination period, hold set false        Met in signoff07 (slack
                                                                                 check, both modes)
=========================  ====================================================  ============================

Figures from runs
-----------------

Each figure names its run. The bench check is the sign-off run of the
testbench, and its figures are the FIGURE lines of the workload run.

================================  ===================  ============================================  ===========
Figure                            Plan                 Measured                                      Run
================================  ===================  ============================================  ===========
Cells, scan not included          About 30,000         42,431 at N = 48, 47,884 at N = 64            syn01
Cells at N = 48                   About 30,000         43,584 (RTL of commit bf8782a)                place02
Cell area after the scan swap     0.70 mm2             868,791 um2                                   place02
Die                               1,990 x 1,245 um     2,166.24 x 1,353.24 um, 52.0% of the core     place02
Worst region utilization          Under 70%            47.7% (array and dump strip)                  place02
Worst setup slack, ideal clocks   At least 0           +0.834 ns                                     place02
Gated share of clk_core flops     At least 60%         64.1% (5,114 of 7,984)                        place02
SRAM input pins missing hold      About 440            337 slow, 351 fast, of 471                    place02
block_cycles                      At most 2,987        2,566                                         bench check
replays_per_block                 10                   10.00                                         bench check
phases_per_block                  476.3 at N = 48      476.3                                         bench check
correlators                       48                   48                                            bench check
================================  ===================  ============================================  ===========

The routed figures of the layout that was signed off (route10, run
signoff07) are in the README: every path in the table above meets setup and
hold in both modes at both corners (worst +0.825 ns setup at slow and
+0.077 ns hold at fast), the clk_core insertion stays under 2.6 ns in the trunk
plan, the enables keep at least 4.84 ns of setup slack, and the static IR drop
is 0.042%. Figures that rest on the SRAM abstracts or a typical-only SRAM
model are marked as estimates where they are recorded. The figures of
release 2.0's layout, route18, are in section The 160 MHz grade.

RTL freeze
----------

The RTL is frozen at commit 7d0fb71. From there on an RTL change needs a
reason from a report, a review case or a failing test, and the bench's line
and branch coverage runs with every landing (99.1% of lines and 98.8% of
branches when the RTL was frozen).

The frozen netlist, laid out in run route02, gives the outline that the
layout keeps:

==================================  ===========================================
Figure                              Run route02
==================================  ===========================================
Standard cells, scan included       887,673 um2 (44,065 cells before the scan swap)
SRAM                                585,355 um2 (ten macros)
Core at 52%                         2,141.28 x 1,323.00 um = 2,832,913 um2
Die (1.603:1)                       2,181.60 x 1,360.80 um = 2,968,721 um2
==================================  ===========================================

Release 2.0 changes the frozen RTL for reasons from reports and review cases:
register map revision 0x02, which release 1.2 carried as a patch, and the two
register stages that the 160 MHz grade needs (section The 160 MHz grade).

The 160 MHz grade
-----------------

Release 2.0 is a new set of base layers for the same block, closed with
clk_core at 6.25 ns so that it can share a 160 MHz clk_core with the
receiver's faster blocks. The same layout is signed off twice: at 6.25 ns as
the 160 MHz grade and at 7.14 ns as the 140 MHz part. Its function is release
1.2's, and the outline, pin sides and order, macros and their orientation are
kept, so that the chip's floorplan keeps its slot. The released layout is run
route18, built by ``make final`` at 8 threads.

Budgets
~~~~~~~

The functional constraints take clk_core's period from the variable
CORE_PERIOD_NS (6.25 ns when it is not set), and every bound that follows from
the period is computed from it: the setup uncertainty of 3%, the scan port
budgets of 40% in the functional mode, the one-period max delays of the
crossings into clk_core and of rst_core_n and rst_smp_n, and the bound of
hresetn into clk_core, which is the bus input budget of 9 ns plus one period.
The flow builds the layout at 6.25 ns, and each sign-off configuration sets
the variable to its own period.

===============================================  ===================  ===================
Quantity                                         140 MHz part         160 MHz grade
===============================================  ===================  ===================
clk_core period                                  7.14 ns              6.25 ns
Setup uncertainty (3%)                           0.214 ns             0.1875 ns
Budget before the 5% derate                      6.926 ns             6.063 ns
A 256-sample block                               2,986.7 cycles       3,413.3 cycles
Ten replays with fill                            2,566 cycles         2,566 cycles
Samples into the core, apart                     at least 10 (11.67   at least 12 (13.33
                                                 on average)          on average)
Symbol-aided path, bound 10 cycles               7 cycles             7 cycles
Result outputs (2.9 ns), left from the mean      4.03 ns              3.16 ns
clock arrival
res_ready (2.5 ns), left likewise                4.43 ns              3.56 ns
Gate enable, short path to the gate              about 5.9 ns         about 5.06 ns
Scan ports in the functional mode (40%)          2.856 ns             2.5 ns
Crossings into clk_core, rst_core_n and          7.14 ns              6.25 ns
rst_smp_n into clk_core
hresetn into clk_core                            16.14 ns             15.25 ns
===============================================  ===================  ===================

Everything else stays as specified: clk_smp, hclk, scan shift at 40 ns, the
port budgets in ns, the insertion and skew limits, the gated share, the
outline, the layers and the IR-drop limit. No stage was added to the replay,
so the block time of 2,566 cycles and every port latency are the same at both
grades.

Path classes at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~

Before any change, release 1.2's databases were timed again at 6.25 ns (run
paths01). The routed layout missed setup by 0.177 ns at 56 endpoints, and
release 1.1's slacks at 7.14 ns lost about 0.89 ns. Each class below was
taken up by what the report showed.

===================================  =======  =====================================================
Class                                Worst    What was done
===================================  =======  =====================================================
Dump, bank word into the new total   -0.177   The old word is registered at the channel mouth in
                                              the cycle the total waited before its write
                                              (section Dump timing). The channel wire becomes a
                                              cycle of its own.
Tracking loop, E and L energies      -0.160   The six magnitudes are registered before the
                                              energies are summed, one stage more (section
                                              Symbol-aided path).
Sample broadcast, band register      -0.118   Nothing in the RTL. It was +0.013 ns at placement,
into the accumulators                         so the miss came from wire and repair, not logic,
                                              and no broadcast stage was added (case S1 of the
                                              design review, section Release 2.0).
Dump, magnitudes                     -0.087   No RTL change, left to synthesis, placement and
                                              repair
Bank word into the peak search       -0.021   Left to placement and repair
Peak search reduction                +0.005   Left to placement and repair
Result port                          +0.087   None. Its budget is in ns and unchanged.
SRAM read, DOUT into its flop        +0.252   The SRAM clock lead below
Core reset release (placed only)     -0.197   The planned reset trees (section The reset tree
                                              below).
===================================  =======  =====================================================

Worst setup slack in ns at the slow corner, on the routed layout of release
1.2 unless noted. The first synthesis of the changed RTL gave -0.179 ns at
placement with ideal clocks, on the peak search's second stage. The tree stage
then gave +0.291 ns with the SRAM reads worst, and +0.389 ns once the SRAM
clock lead was in.

SRAM clock schedule
~~~~~~~~~~~~~~~~~~~

DOUT of every SRAM goes straight into a flop beside the macro. At the slow
corner the single-port macros give DOUT 5.13 to 5.16 ns after their clock and
port B of the sample buffer 5.29 to 5.33 ns, about 5.4 to 5.6 ns with the
derate, and that part of the path does not scale with the period. At 6.25 ns
the read keeps only +0.1 to +0.4 ns, and there is no logic to remove. The
SRAM inputs, on the other hand, need at most 0.85 ns of setup and keep about
4 ns of room.

We therefore clock every clk_core SRAM clock pin ahead of the flops that take
its DOUT. The target is counted from those flops, not added to the lead that
the tree builder already gives, so that the spread over all sinks stays
bounded. The read gains the lead, the SRAM inputs lose it from their room,
and their hold need falls by the same amount.

=========================  ===========================  ==========  ===============  =================================
Tap                        SRAM clock pin               DOUT flops  Target at slow   Lead at slow, route18
=========================  ===========================  ==========  ===============  =================================
Dump gates ``dump0`` to    CLK of ``u_acc_bank[l]``     32 each     0.25 ns          0.279 to 0.313 ns, but 0.185 and
``dump7``                  (port A)                                                  0.184 ns for banks 1 and 6
Code gate ``code``         CLK of ``u_code_bank``       64          0.25 ns          0.197 ns
                           (port A)
Replay tap                 CLK of ``u_sample_buf``      32          0.25 ns          0.262 ns
                           port B
=========================  ===========================  ==========  ===============  =================================

The lead is the mean late arrival at the pin's DOUT flops less the pin's own
arrival, at the slow corner without derate, as the tree stage reports it on
the placement's estimate. Port A of the sample buffer, on clk_smp, only
writes and keeps the clock that the tree builder gives it.

The tree builder gives each SRAM clock pin a chain of single-load buffers of
its own. The clock tree stage (flow/sram_clock.tcl) takes stages off the head
of that chain, one at a time, until the pin leads its DOUT flops by the
target, and reports each pin's lead before and after. A stage whose input net
feeds other sinks is not taken, because that would move them too. In
route18 one stage came off every chain. The chains of the code bank and of
banks 1 and 6 are shared above that stage, so those pins stop at 0.197 and
0.184 ns. Their macros are single-port, with DOUT 0.13 to 0.2 ns sooner than
port B of the sample buffer, which more than covers the 0.053 and 0.066 ns
that they fall short (case S8 of the design review, section Release 2.0).
At sign-off their reads keep +0.442 ns (code bank) and +0.484 ns (banks)
against +0.381 ns for port B of the sample buffer.

The spread over every clk_core flop and SRAM pin is planned at 0.5 ns at
most at the slow corner, inside the specification's 0.6 ns: the flops' own
spread of about 0.23 ns and the 0.25 ns lead give 0.48 ns. Had the lead been
added to the tree builder's own 0.15 to 0.2 ns, the spread would have reached
about 0.56 ns. The flops keep their planned 0.3 ns at slow and 0.15 ns at
fast.

=======================================  ============  =========================================
Figure                                   Plan          Release 2.0 (route18)
=======================================  ============  =========================================
Spread of the flops, slow / fast         0.3 / 0.15    0.194 / 0.095 ns
Spread of all sinks, slow                0.5           0.417 ns
Insertion, all sinks, slow               at most 3.0   2.193 to 2.610 ns
Worst SRAM input hold, fast              0             +0.040 ns (A_DIN of bank 6)
Worst SRAM read setup, slow, 6.25 ns     0             +0.381 ns (port B of the sample buffer)
=======================================  ============  =========================================

The spreads and the insertion are the balance stage's, on the extracted
wires without derate. The slacks are sign-off's, with the derate, over all
471 SRAM input pins and all 352 DOUT flops.

The reset tree
~~~~~~~~~~~~~~

At 6.25 ns the repaired core reset network loses recovery margin like every
other path, and on the placed database its release into the peak search
missed by 0.197 ns before the clock tree. Its shape also changes from run to
run, up to 27 buffers deep in release 1.1. Release 2.0 therefore builds a
planned tree from each reset synchronizer (flow/reset_tree.tcl), after
timing-driven global placement and in place of that placement's own repair
buffers on the reset nets. The reset pins are grouped by eight within zones
(the west logic, the sample and code logic, each band, each band's part of
the strip and each bank channel), the groups are joined by eight within each
zone, and the zone roots are joined by location up to a root buffer beside
the synchronizer's output gate. Leaves are sg13g2_buf_4, the rest
sg13g2_buf_8 and the root sg13g2_buf_16. Every cell of the trees is kept from
repair, and each tree net takes its buffer's name with the suffix _reset,
since the netlist holds nets and instances in one name space. The zones keep
each leaf and branch net on one side of the dump strip's edges.

The trees add about 33 mm of branch wire over the repair's chains, and the
first global route then left one gcell a horizontal track over in the array
beside band 2 (x = 1,030 um, y = 670 um), where the branches cross between the
bands. Metal3 keeps 0.35 of its capacity back instead of 0.4
(flow/layers.tcl), and route17 and route18 route with no gcell over
capacity.

=================================  ===================  ===================
Core reset, 8,290 pins, routed     Repaired (route15)   Planned (route18)
=================================  ===================  ===================
Buffers                            1,524                1,201 (1,200 of the
                                                        tree)
Depth                              3-16                 4-6
Latest release at slow, from the   6.790 ns             4.884 ns
clock edge
Recovery slow, fast                +1.386, +4.135 ns    +3.306, +4.865 ns
Removal slow, fast                 +0.855, +0.311 ns    +1.200, +0.494 ns
Wire of the network                178 mm               162 mm
=================================  ===================  ===================

The figures are the reset-network check's at 6.25 ns, with extracted wires.
The other synchronized networks are 3 or 4 deep, with 7 to 19 buffers. hresetn
is not a synchronizer's: it resets the bus side directly, and keeps the
network that repair builds (6 deep, recovery +8.712 ns and removal +0.178 ns).

Spare clock leaves
~~~~~~~~~~~~~~~~~~

The groups stay where release 1.1 put them by rule, the strip's along the
bank channels included, since the 300 um reach needs them there (case S3 of
the design review, section Release 2.0). The dump's new stage at the channel
mouth takes the channel wire out of the sum path that the spares lengthened
in release 1.1. The clock tree stage now leaves each group a leaf net with
two free loads within reach, splitting a leaf where none has them, and the
final stage checks it (section Spare cells).

Floorplan and routing
~~~~~~~~~~~~~~~~~~~~~

- The floorplan stage reads the constraints after the scan swap. The swap
  rebuilds every flop under its own name, and when the constraints were read
  before it, the 22 crossing constraints that name flops were dropped with
  the old flops. The floorplan stage then timed without them and wrote its
  constraints out without them. The later stages read the constraints afresh
  and were not affected.
- The outline is set to release 1.2's 2,181.60 x 1,360.80 um (section
  Floorplan), and the cells and macros fill 53.2% of the core. Runs route11
  and route12 sized the core from the cells and grew the die outside the
  locked area, so they were not kept.
- The TopMetal1 straps stand 100.8 um apart instead of 50.4 um (section Power
  grid).
- Global routing holds back 0.5 of Metal2, 0.35 of Metal3, 0.1 of Metal4
  and 0.05 of Metal5 (flow/layers.tcl), and placement reads the same figures. At
  6.25 ns the strip beside bank pairs 1 and 2 carries the peak search's bank
  words north and south past the reset and control wires, and two gcells
  there stood one vertical track over with Metal4 at 0.15. In the fixed
  outline the first global route then left six gcells a track over around
  the trunk's hub on the spine, where the trunk's branches leave east and west
  on Metal5 at double width and spacing across the dump's magnitudes and the
  peak search's words. Metal3 at 0.4 instead of 0.45 left two, and Metal5 at
  0.05 instead of 0.1 none. A half-density placement keep-out beside the hub
  was tried instead and left four over, with the tree stage's slack down to
  +0.137 ns, so the layout has no keep-out at the hub. Metal3 went to 0.35
  for the wire of the reset trees (section The reset tree).
- The router's own hold repair after detailed routing pads only the ends
  that miss its 0.05 ns margin. Hold is repaired before routing with a
  margin of 0.1 ns, which covers the routed wires.
- A route fix stage (flow/route_fix.tcl) runs on the routed layout between
  routing and the trunk balance. It takes out any buffer between the two
  stages of a reset synchronizer, and it puts a port buffer on every data
  input that meets logic without one. On route14 the reset-network check
  found that placement's timing repair had buffered the net between the
  stages of ``u_core_reset``, to split off the scan input that the first
  stage also drives, and sign-off's electrical check found rst_smp_n driving
  logic directly, because repair had put a buffer on it before the port
  buffers were placed and took it out later. The stage took the buffer out of
  ``u_core_reset`` and added port buffers on rst_smp_n and scan_in[8], routed
  5 nets again with no router marker, and left the flow's timing as it was.
  The same mend in the tree stage moved the first global route's overflow
  again (two gcells over), so it is made on the routed database, where only
  the touched nets are routed again. On route15 the stage named the new net
  of scan_in[8] after the bus bit, brackets and all, and the router left it
  unwired, which sign-off's parasitics check found. The stage now strips the
  brackets and fails if a net that it touched has no wires. On route18 it
  makes the same three changes.

Figures
~~~~~~~

The timing figures below come from sign-off's slack check of each
configuration on route18, by endpoint at the slow corner for the path
classes, and the cell, spare and hold figures from the flow's reports of
route18. ``make signoff`` from a clean checkout (runs signoff10 and
signoff11) rebuilt route18 and ended with SIGNOFF PASS in both
configurations, 31 checks each, and every own check passed; in signoff11
the hand-off views' check passed too.

======================================  ===========================  ===========================
Figure                                  140 MHz part (7.14 ns)       160 MHz grade (6.25 ns)
======================================  ===========================  ===========================
Worst setup, slow, functional           +1.245 ns                    +0.381 ns
Worst hold, fast, both modes            +0.036 ns                    +0.036 ns
clk_core skew over the port registers   0.108 ns                     0.108 ns
at slow (sign-off's clock skew)         (0.252 ns)                   (0.252 ns)
Dump logic, worst setup, slow           +1.458 ns                    +0.595 ns
Tracking loop, worst setup, slow        +1.363 ns                    +0.499 ns
Sample broadcast, worst setup, slow     +1.529 ns                    +0.665 ns
Cells placed, hold cells                54,564, 806                  same layout
Largest distance from a cell to a       249.2 um (limit 300 um)      same layout
spare group
Static IR drop, worst rail              0.071% (0.85 mV)             0.081% (0.97 mV)
block_cycles, symbol-aided path         2,566, 7 cycles              2,566, 7 cycles
======================================  ===========================  ===========================

The worst setup path of both configurations is the read of the sample
buffer's port B. The dump logic's worst end is the new total, from the sum of
the magnitudes. The tracking loop's is its sample counter, fed by the valid
flag of the sample stream. Its magnitudes and energies, which missed in run
paths01, keep at least +0.737 ns at 6.25 ns. The broadcast's worst end is
the band capture flag into the accumulators.

Release 2.1: power in tracking and idle
---------------------------------------

Release 2.1 is a new set of base layers for release 2.0's block, with the
same function, ports, register map, outline, macros and grades. It lowers the
power that the block draws while it tracks or waits. At 160 MHz and the
typical corner release 2.0 drew 23.5 mW in tracking and 23.2 mW in idle, and
the release's targets are at most 12.0 and 10.0 mW, with search no higher
than its 57.4 mW. ``make power-states`` judges them. The new gates must not
change what any port or register does, cycle for cycle, so the locked
testbench is the check at both periods.

Where the power went
~~~~~~~~~~~~~~~~~~~~

Run power02 split the power of route18 by cell class before any gate went in
(mW, 160 MHz, typical corner):

============================================  ======  ======
Part                                          track   idle
============================================  ======  ======
Flops of the ungated taps (3,039)             10.441  10.323
Leaf buffers of the ungated taps (527)         9.082   9.082
Padding stages (150, above the taps)           1.142   1.142
Tap drivers and tap buffers                    0.817   0.817
Trunk nodes and repeaters                      0.785   0.785
clk_smp and hclk, networks and flops           0.833   0.835
Logic                                          0.210   0.059
SRAMs and all that the regional gates hold     0.157   0.158
Total                                         23.468  23.201
============================================  ======  ======

Almost all of it is clk_core running into flops that have nothing to do:
19.4 mW of tracking's 23.5 mW goes to the ungated flops and their leaf
buffers, about 6.4 uW a flop, while everything behind the seventeen regional
gates draws 0.05 mW. Most of those flops belonged to ``track_loop`` (959)
and ``search_ctrl`` (832), which is why the work went in this order: enable
gating in those two units, gates by unit for the rest, and the padding moved
below the gates.

Gates by unit
~~~~~~~~~~~~~

A tap clocks whatever flops lie nearest it. In route18 the replay tap also
clocked the sample crossing's synchronizers and stream register, and none of
``range_out``'s 330 flops hung from the result tap (cases P2 and P3 of the
design review, section Release 2.1, power recovery in tracking and idle). So
each new gate drives named units, wired by instance in ``rngcorr``, and
stands at a tap of the trunk like a regional gate.

====================================  ======================================  =====  ========================================
Gate                                  Drives                                  Flops  Open
====================================  ======================================  =====  ========================================
``u_gate_replay``                     ``replay_reader`` except its band       85     From a replay's start, while the
                                      registers, and port B of the sample            reader's pipeline or any band capture
                                      buffer                                         bit is busy, and one edge more
``u_gate_band0`` to ``u_gate_band3``  Band b's sample register and capture    22     As the replay gate
                                      flops (clock input clk_band of          each
                                      ``replay_reader``)
``u_gate_rmw0`` to ``u_gate_rmw7``    ``dump_rmw`` l's clk_core flops (the    16     From two edges before dump gate l's
                                      step, base and write-mode copies)       each   first edge for a dump, or one edge
                                                                                     before it for a bank read or the peak
                                                                                     search, to one edge after its last
``u_gate_result``                     ``range_out``                           330    While a record arrives, waits in the
                                                                                     FIFO or sits in the output register
``u_gate_peak``                       ``peak_search``                         345    While the peak search runs or a dump
                                                                                     gate passes edges, and seven edges more
====================================  ======================================  =====  ========================================

Each ``dump_rmw`` gate was first planned to carry its lane's share of the
peak search. The peak search's reduction joins all eight lanes, so the unit
got one gate of its own instead. Its reduction stages follow the bank
read data, which changes at dump-gate edges, and its word pipeline trails the
last read by six edges, hence the seven edges after. In the trunk it counts
as a group gate (below) and has no planned tap.

Group gates in the control units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register groups of ``search_ctrl``, ``track_loop`` and the core side of
``ahb_regs`` that load only on an event sit behind a ``clock_gate`` of their
own, enabled by the group's own load condition. A gated register therefore
takes the values it took before, at the same edges.

======================  ======================  =====  ==============================================
Unit                    Gate                    Flops  Enable
======================  ======================  =====  ==============================================
``search_ctrl``         ``u_gate_plan``         242    A replay issued, completed or aborted, a block
                                                       accepted, the prefill, the end of a search
``search_ctrl``         ``u_gate_report``       166    The peak report
``search_ctrl``         ``u_gate_statistics``   160    A first issue, a counted replay, a longer
                                                       block, a START
``search_ctrl``         ``u_gate_dump_setup``   51     A dump's start
``search_ctrl``         ``u_gate_read``         43     A core read request, and the bank word's
                                                       return
``search_ctrl``         ``u_gate_reference``    40     The reference sample
``track_loop``          ``u_gate_arm``          179    The arm sequence's steps
``track_loop``          ``u_gate_capture``      48     A sample into the core (stream_valid)
``track_loop``          ``u_gate_chips``        94     Stage 1 of a tracked sample
``track_loop``          ``u_gate_sums``         231    Stage 2
``track_loop``          ``u_gate_symbol``       258    A new symbol in stage 2, a closed symbol in
                                                       stage 3
``track_loop``          ``u_gate_advance``      77     Stages 4 and 5
``track_loop``          ``u_gate_nco``          61     An NCO write, the replica load after an arm
``ahb_regs``            ``u_gate_config``       102    Any command
``ahb_regs``            ``u_gate_read``         48     A read taken in or answered
======================  ======================  =====  ==============================================

The configuration gate opens on any command, not only on START, because the
command bits are hclk-side data and must not reach a gate's enable. What must
see every edge stays on an ungated leaf: 146 flops of ``search_ctrl`` (among
them the state, the timers and the gate enables), 11 of ``track_loop`` and 38
of the bridge's core side (among them the synchronizers and handshake
flops). The enables in
``track_loop`` and the bridge also pass edges while the core is in reset. In
silicon the asynchronous reset needs no clock, but a simulation that starts
with the reset already low sees no reset edge, and flops behind a closed gate
would keep their start values through it.

Every unit and group gate has a simulation-only assertion that no flop
behind it would have changed at an edge that the gate held back (in
``rngcorr``, ``track_loop`` and ``ahb_regs``). scan_en drives SCE of every
gate, so scan shift opens all 47 of them.

Windows
~~~~~~~

A gate stays open until every flop behind it has taken its last change,
clears included (case P4). The replay and band gates follow the reader's
pipeline and the band capture bits, because band_capture is cleared on the
edge after the last band sample and an aborted replay takes up to five edges
to drain. After a core reset they pass three edges more, in which the read
word, the sample and the band registers take up the sample buffer's output,
which the reset does not clear.

The ``dump_rmw`` gates take their enables from ``search_ctrl``'s own flops,
with no retiming flop (case P1). Gate l opens one edge before dump gate l
for a BANK_DATA read or the peak search, and closes one edge after it. For a
dump it opens two edges before the dump gate's first edge, on step_early,
because ``dump_rmw``'s window base and write-mode copies take the new dump's
values at the edge after the dump's start. The first plan said one edge before
in both cases, and such a gate would hold that change back for a cycle
(case P6).

The result gate also opens in the cycle after a record arrives, because a
record pushed into an empty FIFO waits there for a cycle with res_valid low.

Padding and the trunk's taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 the padding stood between the trunk's node and each tap, and
ran every cycle (1.14 mW in tracking). It now stands below each tap: the gate
or tap buffer, then padding stages of sg13g2_buf_2, then the leaf tree. The
padding stops with its gate. The stages are chosen for delay, not drive.
Every tap takes at least one stage, which at an ungated tap stands for the
delay of a gate, so every tap has the same structure (case P5). Group gates
hang from the output of the nearest ungated tap, stay where the placer put
them amid their registers, and take padding below them too.

Every tap of the trunk is now a gate or an ungated tap buffer:

======================  ======  ==============================================  ========================================
Tap                     Kind    Place                                           Drives
======================  ======  ==============================================  ========================================
Regional gates          Gate    As in release 2.0                               The regions of section Clock gating
``band0`` to ``band3``  Gate    Spine, level with channel b                     Band registers of band b
``rmw0`` to ``rmw7``    Gate    Strip, beside dump gate l                       ``dump_rmw`` l's clk_core flops
``replay``              Gate    Between the sample buffer and the code bank     ``replay_reader`` and port B of the
                                                                                sample buffer
``result``              Gate    Among the control logic below the code bank     ``range_out``
``control_sw``          Buffer  As in release 2.0                               Free control flops, and the group gates
                                                                                near them
``control_centre``      Buffer  As in release 2.0                               The same
``crossing``            Buffer  Between the code bank and the sample buffer     The sample crossing's flops
``strip``               Buffer  Strip, level with the hub, from the south node  The strip's few free flops
======================  ======  ==============================================  ========================================

The floorplan places the 31 gates at their taps, and the tree stage joins the
16 group gates to theirs. The balance stage on the routed layout now weighs
the flops' own band against its limit as well as the band over all sinks,
and it takes each tap's window less its padding at the mean stage delay of
all the padding in place. The SRAM clock stage takes a stage off a pin's
chain only where the pin is more than 0.05 ns, half a stage, short of its
0.25 ns lead (case P12).

Insertion and enable timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate in series with a tap adds about 0.35 ns at the slow corner, and a tap
whose padding is moved below it can give back only what it had. With a gate
or a padding stage at every tap, the insertion at slow was planned to rise
from release 2.0's 2.61 ns to about 2.85 ns of the 3.0 ns allowed, with the
all-sink spread still planned at 0.5 ns against the specification's 0.6 ns.
In run route20 the insertion at slow is at most 2.40 ns and the all-sink
spread 0.402 ns, without the derate. Moving the padding below the gates cost
less than planned, because the trunk's own stages are fewer (35 buffers
against 45) and the padding stage is a smaller, quicker buffer.

A regional gate's enable setup falls by the delay moved below it, from
about 4.0 ns at slow, and its hold rises by the same. The unit and group
gates have no retiming flop. Their enables leave flops at the full insertion
delay and meet a gate clock that is early by the padding and leaf tree below
the gate. Each is timed at setup and hold, in both modes and at both
corners, against its own gate's clock. In route20 the worst enable setup
slack is 0.771 ns at slow (the band gates) and the worst hold slack 0.497 ns
at fast (the ``search_ctrl`` reference gate), with the derate.

Gated share
~~~~~~~~~~~

The specification's share counts the flops behind the seventeen regional
gates, and the trunk plan reports it beside the share behind any gate. Of the
8,703 clk_core flops of the synthesized netlist, 5,642 (64.8%) sit behind the
regional gates, against the 60% required, and 8,418 (96.7%) behind a gate of
any kind. The 285 left on ungated leaves are the sample crossing (61), the
reset synchronizers (6), the regional gates' retiming flops and the unit
gates' settle flops at the top (23), and the free flops of ``search_ctrl``,
``track_loop`` and the bridge above.

Flow
~~~~

Two structural findings of route18 are now avoided where they arose, so the
route fix stage only checks and is left for ECOs. The reset synchronizers'
first-stage nets are marked dont_touch in the placement stage once the scan
chains are stitched, so no repair can buffer them. The tree and route stages
put back any port buffer that their timing repair took out.

Figures
~~~~~~~

The layout of this release is run route20, signed off in run signoff13, whose
``make power-states`` gives the power (typical corner, 160 MHz). Timing and
spreads are the flow's own, after the balance stage.

=========================================  =======================  =====================
Figure                                     Plan                     Release 2.1
=========================================  =======================  =====================
Tracking, gates closed (160 MHz, typical)  at most 12.0 mW          5.86 mW
Idle after reset                           at most 10.0 mW          5.30 mW
Search                                     at most 57.4 mW          37.80 mW
clk_core insertion, all sinks, slow        about 2.85 ns, max 3.0   2.40 ns
Spread of all sinks, slow / fast           0.5 ns planned           0.402 / 0.173 ns
Spread of the flops, slow / fast           0.3 / 0.15 ns            0.236 / 0.102 ns
Worst gate enable setup, slow              above 0                  +0.771 ns
Worst setup, slow, 6.25 ns                 above 0                  +0.361 ns
Placed cells                               at most 54,564           54,514
=========================================  =======================  =====================

Release 2.2: the flow at sign-off's corners
-------------------------------------------

Release 2.2 is a new set of base layers for release 2.1's block, with the
same function, outline, pins, macros, grades and power. Release 2.1 signed
off with +0.142 ns of setup at 6.25 ns where the flow's own routed report
read +0.361 ns, so the margin that release 2.0 had was lost without any flow
report showing it. This release makes the flow time and repair exactly as
sign-off judges, takes the margin back to +0.30 ns, and fixes the fanout and
routing-margin items of release 2.1 where they arise.

How far the flow stood off sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run corr01 (``make correlate`` on route20, record runs/corr01_route20.rst)
set the flow's timing of route20 beside sign-off's, endpoint by endpoint.
The flow read +0.219 ns more setup than sign-off on the worst path and up to
0.34 ns more on the dump and control classes, while slow hold read 26 to
84 ps less. Four causes were found, each moved by itself in a trial:

- Sign-off scales every capacitance by 1.12 at slow (maximum RC) and 0.88
  at fast (minimum RC), resistance unscaled. The flow timed both corners at
  nominal. This alone moved the worst setup by 0.43 ns.
- Sign-off reads the standard cells' Liberty from the flow scripts' platform
  (revision 0.1.3); the flow read the kit's 0.1.4, whose tables differ in
  eleven cells, by up to 0.08 ns on the worst path.
- The platform's RC table sets the cut layers to a tenth of the LEF's
  resistance (2 ohm a Via1 cut instead of 20), which moved fast hold by up
  to 47 ps on scan paths.
- The port budgets take their reference register when the SDC is read.
  Sign-off reads it after its parasitics, the flow before them, which moved
  clk_core output paths by up to 0.16 ns.

A fifth came up when the fix was tried: the router's own extraction, with
the same rules and cut resistances, reads 3.7% more capacitance than
OpenROAD's extractor (median over the nets of route20), and set the worst
setup path 29 ps off sign-off's, more than the 20 ps allowed.

One definition of the corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/kit.tcl`` holds the definition, and every stage, the own checks, the
hand-off views and the power runs call it:

=========================  ==============================================
Part                       What the flow takes
=========================  ==============================================
Cell Liberty               the flow scripts' slow and fast files, as
                           sign-off reads them; the SRAMs' from the kit
Estimates                  the platform's layer values, capacitance x1.12
(placement, tree, global   in the slow scenes and x0.88 in the fast ones,
route)                     cut layers at the LEF's resistance
Extraction after routing   OpenROAD's extractor on the layout's DEF, the
                           kit's rules for the flow scripts, the LEF's cut
                           resistances with Via3 at 20 ohm
Per scene                  the nominal SPEF with its C_UNIT set to 1.12
                           (slow, shift_slow) or 0.88 (fast, shift_fast)
Constraints                read again after each extraction
=========================  ==============================================

A scene takes its corner from its name, so a scene that names no single
corner stops the run. With this definition the flow reads sign-off's worst
setup and hold of route20 to within 0.1 ps (+0.1418 and +0.0596 ns).

Margins
~~~~~~~

Setup repair aims at +0.30 ns, the release's target at 6.25 ns, and hold
repair at +0.070 ns, the target of +0.050 ns plus the 20 ps by which the
flow may stand off sign-off. Both hold in every scene. The global routes'
estimate at slow reads about 0.1 ns below the extraction, and repairing to
the full aim there put about 470 more buffers in than the layout needed
after routing, so the global-route repair aims at +0.15 ns and a repair on
the extraction after detailed routing takes every scene to its aim,
routing again only the nets that change. The router's own routed repair,
which extracted at nominal, is no longer used.

Release 2.1's worst path, ``dump_rmw`` 4's step copy into its magnitude
register, was long because the magnitude register and the inverters in front
of it sat 350 to 770 um west of the step register, where the placer had
spread the middle pairs' dump logic along the result gap. With the dump
logic kept by the strip (below) and repair at the right corner the path now
has more than the aim, and no path class is below it.

The balance stage
~~~~~~~~~~~~~~~~~

The balance stage moves the trunk's padding by whole stages after every
repair. It now counts the ends below the aims at sign-off's corners, keeps
a padding move only where the worst paths captured at and launched from the
tap stay at the aims at both corners (or get no worse), repairs on the
extraction after its edits, and fails below the aims rather than below zero.
The all-sink spread there is held to the planned 0.5 ns.

The SRAM clock lead is trimmed in the same stage, on the extracted wires at
slow. A whole stage moves a pin's lead by 0.12 to 0.14 ns, and so do taking
its buffer out or hanging it a level higher, so the stage sizes the pin's
own buffer and the leaf buffers of its DOUT flops instead, each size moving
the lead by 2 to 30 ps. A size is kept only where every sink that it moves
stays inside the band that the spread limits allow above the earliest flop,
and where no sink's rising slew at slow passes 0.20 ns. Sign-off holds the
clock pins' slew to 150 ps at the typical corner, and without that bound
the trim of route22 left 95 DOUT-flop clock pins at up to 173.6 ps there
(0.272 ns at slow), which failed sign-off's clocks check. Within the bound
the trim reaches the target at four of the ten pins, and the other six stay
0.023 to 0.043 ns short, as in release 2.1. Each pin is reported against
0.25 ns within 0.02 ns, and a lead outside it is reported, not failed, since
the SRAM reads are held to the setup aim like every other path.

Fanout
~~~~~~

The Liberty's fanout limit of 8 binds clock nets too. Release 2.1 left two
nets over it, which the route-fix stage mended as an ECO. The south-west
control tap drove its padding stage and nine group gates: a tap buffer now
keeps its padding stage and its seven nearest gates, and the rest hang from a
second buffer of the same cell at the same point, so no gate moves. The core
reset's root drove the tree's top buffer and nine data loads (the enables of
gates that stay open through a reset): those loads now take a branch of
planned tree buffers of their own. The tree stage's setup repair also took
out the scan-enable buffers, which case analysis holds constant, and merged
twelve SCE pins on one net, so the scan-enable and test-mode networks are
kept from repair once placement has built them. Every stage from placement
to final fails on a net over the limit, and the route-fix stage finds
nothing on a clean run.

Routing margin
~~~~~~~~~~~~~~

``make route-margin`` counts the gcells that the first global route leaves
with no track in the hub's 100 um square, the strip and the three gaps
between the bank pairs. route20 had 487 of them by this count. The nets
through them were mostly the middle pairs' dump logic: the lane bands are
fenced during global placement, the strip and its 140 um margin were too
small for the dump logic, and banks 2 to 5's magnitudes, sums and old values
ran west along the result gap, the one opening, beside the peak search's
reduction and the result port bus. The bands now stop 220 um short of the
strip, the result gap is kept clear across the array, the peak boxes are
half as wide, the strip takes cells up to 80% of the placer's density, and
the padding hops between the trunk's levels no longer take the trunk's
wide-wire rule. With the new corners one gcell then stood over capacity
beside the code bank's east edge, where wires between the sample buffer's
corner and the logic below pass on Metal2, and the 45 um there take cells up
to half the density. The density caps are partial blockages, which no DEF
can carry soft, so they stay in the database through the tree stage and are
left out of every DEF.

The first global route of route23 has 15 gcells with no track in those
areas and none over capacity, against the target of none at capacity: 9 on
Metal2 and 2 on Metal4 in the gap between pairs 0 and 1 (at the code bank's
south-east corner and where the peak reduction crosses between the pairs),
2 on Metal4 in the gap between pairs 2 and 3, and one each in the hub and
the strip. This was the second attempt at the margin, and it stays a listed
miss.

Figures
~~~~~~~

The layout of this release is route23. Sign-off's figures are those of run
signoff15 on it, and the flow's are its routed reports (run corr03 pairs
them).

==============================================  ====================  ======================
Figure                                          Target                Release 2.2 (route23)
==============================================  ====================  ======================
Sign-off setup, functional, 6.25 ns             at least +0.30 ns     +0.373 ns
Sign-off setup, 7.14 ns                         above 0               +1.236 ns
Sign-off hold, every corner and mode            at least +0.050 ns    +0.071 ns
Flow against sign-off, worst of each check      within 20 ps          within 1 ps
Flow against sign-off, 100 worst of each check  within 20 ps          within 4 ps but one
                                                                      output in scan shift
                                                                      (-150 ps)
Nets over the fanout limit after any stage      none                  none
Gcells at capacity, first global route          none                  15, none over
SRAM clock lead, routed, slow                   0.25 +- 0.02 ns       0.207 to 0.242 ns,
                                                                      six pins short
Spread of all sinks, slow / fast                at most 0.5 ns        0.345 / 0.173 ns
Spread of the flops, slow / fast                0.3 / 0.15 ns         0.184 / 0.101 ns
Placed cells                                    at most 55,000        54,595
Sign-off's workload power, 6.25 / 7.14 ns       within 3% of 21.9 /   22.27 / 21.31 mW
                                                21.0 mW
==============================================  ====================  ======================

The power of each state, measured by ``make power-states``, is in the
integration notes.
