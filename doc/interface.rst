Herneshaw-RNG interface
=======================

The block ``rngcorr`` takes 8-bit I/Q soft samples at 12 Msps on the sample
port, searches the ranging code over 2,048 half-chip hypotheses, tracks the
code once acquired, and sends peak and code-epoch records on the result port.
Software sets it up and reads it back through a 32-bit AHB-Lite subordinate.
This page gives everything that is visible at the ports and registers. A
testbench can be written from it alone.

Ports
-----

=================  =====  =========  ==================================================
Port               Dir    Clock      Meaning
=================  =====  =========  ==================================================
clk_core           in                Core clock, 140 or 160 MHz by grade
rst_core_n         in     async      Core reset, active low
clk_smp            in                Sample clock, 12 MHz
rst_smp_n          in     async      Sample-side reset, active low
smp_i[7:0]         in     clk_smp    I sample, two's complement
smp_q[7:0]         in     clk_smp    Q sample, two's complement
smp_valid          in     clk_smp    Sample present in this cycle
hclk               in                AHB-Lite clock, 50 MHz
hresetn            in     hclk       AHB-Lite reset, active low, released on a rising
                                     edge of hclk as AHB-Lite requires
ahb_hsel           in     hclk       Subordinate select
ahb_haddr[11:0]    in     hclk       Byte address
ahb_htrans[1:0]    in     hclk       Transfer type
ahb_hwrite         in     hclk       Write
ahb_hsize[2:0]     in     hclk       Transfer size
ahb_hwdata[31:0]   in     hclk       Write data (data phase)
ahb_hready         in     hclk       Previous transfer done
ahb_hrdata[31:0]   out    hclk       Read data
ahb_hreadyout      out    hclk       Transfer done
ahb_hresp          out    hclk       Error response
ahb_irq            out    hclk       Interrupt, active high, level
res_ready          in     clk_core   Result sink ready
res_valid          out    clk_core   Result record present
res_data[63:0]     out    clk_core   Result record
res_epoch          out    clk_core   Code-epoch strobe, one cycle
test_mode          in     static     Test mode: raw reset pins, scan configuration
scan_en            in     shift      Scan shift enable
scan_in[9:0]       in     shift      Scan chain inputs
scan_out[9:0]      out    shift      Scan chain outputs
=================  =====  =========  ==================================================

The three clocks are asynchronous to each other. In functional operation
test_mode and scan_en are low. Chains 0 to 7 are clocked by clk_core, chain 8
by clk_smp and chain 9 by hclk.

Clock grades
------------

The block comes in two grades that differ only in the clk_core frequency they
are timed for: the 140 MHz part (7.14 ns) and the 160 MHz grade (6.25 ns).
Both are the same layout. Every latency in this page is given in clk_core
cycles and holds at both grades, so a faster clk_core shortens it in time and
adds no cycle at any port. A 256-sample block lasts more clk_core cycles at
160 MHz, which leaves the search more room.

=============================================  =====================  =====================
Figure                                         140 MHz part           160 MHz grade
=============================================  =====================  =====================
clk_core period                                7.14 ns                6.25 ns
A 256-sample block at 12 Msps                  2,986.7 cycles         3,413.3 cycles
Throughput bound (section Search)              2,987 cycles           3,413 cycles
Ten replays of a block, fill included          2,566 cycles           2,566 cycles
Samples into the core, apart                   at least 10 cycles     at least 12 cycles
Sample to NCO phase X, cycles                  7 (at most 10)         7 (at most 10)
Record made to res_valid                       at least 2 cycles      at least 2 cycles
Epoch's sample to res_epoch                    17.7 to 18.7 cycles    19.3 to 20.3 cycles
Epoch's sample to its update in TRACK_PHASE    at most 21.7 cycles    at most 23.3 cycles
=============================================  =====================  =====================

The last two rows count from the rising clk_smp edge that takes the sample.
The first clk_core edge at which res_epoch is high comes one clk_smp period
plus 6 to 7 cycles later, and the sample's update is in TRACK_PHASE at most
one clk_smp period plus 10 cycles later, so a read whose address phase comes
107 ns (140 MHz) or 101 ns (160 MHz) or more after that edge returns it. Where the synchronizer of the
sample into clk_core resolves late, both come one cycle later.

The sample-to-X figure is 7 cycles in release 2.0 and was 6 before. Only
its bound of 10 cycles is specified, no port latency depends on it, and each
update is in X before the next sample reads it at either grade.

Samples and the reference sample
--------------------------------

A sample is taken on every rising edge of clk_smp at which smp_valid is high
and the sample side is out of reset. Samples taken are numbered from 0 after
each release of rst_smp_n (the sample count, 32 bits, wrapping). Block b holds
samples 256 b to 256 b + 255 of this count. The sample side leaves reset two
clk_smp edges after rst_smp_n rises, so a sample offered at those two edges is
not taken and not counted.

When a START command reaches the sample side, the next sample taken becomes
the reference sample. The reference sample is taken after the address phase
of the START write, and at the latest it is the first sample taken at or
after the third rising clk_smp edge after the write ends, or the fourth where
the synchronizer of START into clk_smp resolves late. Its sample count is
readable as REF_SAMPLE, which reads 0 after a core reset and keeps its value
until the next reference sample is taken. Every time
inside a search or a track is counted from it: sample n is the n-th sample
taken after the reference sample, which is sample 0.

The code
--------

The ranging code is the 2^18 - 1 chip sequence a(i) of the recurrence
a(i + 18) = a(i + 7) xor a(i), i = 0, 1, ..., with a(0) to a(17) all ones.
Chip index i is taken modulo 2^18 - 1, so a CODE_OFFSET of 0xFFFFC or more
gives chip 0 again. A chip value of 0 is the level +1 and a
value of 1 is the level -1, written c(i).

Code positions inside the block are counted in quarter chips (samples), since
the chip rate is a quarter of the sample rate: quarter-chip position k lies in
chip floor(k / 4). The local code sample is c(k) = c(floor(k / 4)).

Search
------

A search compares the received samples with the local code under 2,048
hypotheses h = 0 to 2047, spaced half a chip apart. Hypothesis h states that
sample n carries local code sample::

    k(n, h) = CODE_OFFSET + n + 2 h

so CODE_OFFSET is the code position, in quarter chips, at the reference sample
under hypothesis 0. Software sets it 512 chips (2,048 quarter chips) below its
estimate to centre the estimate in the window of 1,024 chips.

The block searches whole blocks. The first searched block is the first block
whose first sample is the reference sample or later. Each searched block is
replayed ten times. Replay r of the search (r = 0, 1, ... counted over the
whole search, block by block) tests window w = r mod W, the hypotheses
h = w N + j for j = 0 to N - 1 with h < 2048, where N = CORRELATORS (48) and
W = ceil(2048 / N) (43). W consecutive replays make a sweep, which updates
every hypothesis exactly once. A dwell is DWELL sweeps. Dwells follow each
other with no gap, so a dwell can end in the middle of a block.

For one replay of block B (whose samples are n = n0 to n0 + 255) and one
hypothesis h, the correlator sums are::

    SI = sum over the 256 samples of c(k(n, h)) * I(n)
    SQ = sum over the 256 samples of c(k(n, h)) * Q(n)

and the update is ``U = |SI| + |SQ|``. The accumulator of hypothesis h is set to
U by the first sweep of a dwell and increased by U by every later sweep, in
32-bit unsigned arithmetic. Accumulators are read through BANK_DATA.

When a dwell's last update has been made, the peak search finds the largest
accumulator and its hypothesis. Among equal values the lowest hypothesis wins.
It then sends a peak record, updates PEAK_VALUE and PEAK_INFO and sets
DWELL_DONE. The next dwell has already started by then and its first writes do
not disturb the peak search.

After a dwell, in this order:

1. If CTRL.AUTO_TRACK is 1 and the peak value is THRESHOLD or more, the search
   stops, the replay in progress is dropped, and tracking starts (below).
2. Otherwise, if CTRL.CONTINUOUS is 1, the search goes on with the next dwell.
3. Otherwise the search stops and the block is idle, and the accumulators hold
   the finished dwell.

The peak record reaches res_valid 256 + 2K + 19 clk_core cycles after the end
of the dwell's last replay, where K = N / 8, or 256 + 4K + 23 cycles when a
replay of the next dwell is dumped during the peak search (287 and 303 cycles
at N = 48), unless the result port holds it up. A search lasts until its last
dwell's peak record is sent, so rst_smp_n after the last replay and before
that record cancels it and sets SAMPLE_LOST.

With CONTINUOUS 0 the search makes no replay after the dwell's last, so in
cases 1 and 3 the statistics count exactly the replays of the finished dwells.
With CONTINUOUS 1 the next dwell has begun before the peak is known. If
tracking then follows, the replays of that dwell made so far are counted and
the accumulators are not defined.

Throughput: ten replays of a block, pipeline fill included, take at most one
block time from the cycle at which the block is ready to the end of its tenth
replay (2,987 clk_core cycles at 140 MHz, 3,413 at 160 MHz), so every block
is searched. If a block is complete before the
previous block's replays are finished, OVERRUN is set and the peak record of
the dwell carries the overrun flag. The block is still searched. Its sums are
not defined.

Tracking
--------

Let B_end be the searched block (counted from 0 at the first searched block)
that the dwell's last replay replayed. Tracking starts with the first sample of
searched block B_end + 3, more than a block after the peak record. Call
that sample n_T and the peak's hypothesis h. The first searched block starts
at n = (256 - REF_SAMPLE mod 256) mod 256, and each later one 256 samples
after the one before. The chip NCO X is a code position in chips, with an 18-bit
integer part X_int (0 to 2^18 - 2) and a 24-bit fraction X_frac. At n_T,
X = k(n_T, h) / 4.

For each sample n = n_T, n_T + 1, ... in turn, with X the value before the
update:

1. The prompt chip is p = c(X_int). The early chip e is c(X_int + 1) when
   X_frac >= 2^23, else c(X_int). The late chip l is c(X_int - 1) when
   X_frac < 2^23, else c(X_int).
2. The symbol length is S = 2^LOOP.SYM_LOG2 chips and the symbol position is
   u = X_int mod S. Because 2^18 - 1 is not a multiple of S, the symbol
   before the wrap of X_int is one chip short. A new symbol begins when u is less than the previous
   sample's u. A mid-symbol point is a sample with u >= S / 2 whose previous
   sample had u < S / 2. Neither happens at n_T.
3. At a new symbol the previous symbol is closed first: with the sums below,
   ``E = |EI| + |EQ|`` and ``L = |LI| + |LQ|``, the delay-lock correction is
   ``D = floor((E - L) * 256 / 2^DLL_SHIFT)``, TRACK_PROMPT becomes
   ``|PI| + |PQ|``, and the six sums and H are cleared.
4. The sample is added: EI += e I, EQ += e Q, PI += p I, PQ += p Q,
   LI += l I, LQ += l Q. If u < S / 2, H += I.
5. At a mid-symbol point the symbol-timing correction is
   M = -d (I_prev + I) * 2^LOOP.SYM_SHIFT, where d = +1 if H >= 0, else -1,
   and I_prev is the previous sample's I. The first half of a Manchester II
   symbol carries d and the second half -d (MIL-STD-1553 questions and
   answers, the answers on Manchester II encoding: a logic one is a positive
   half followed by a negative half). When the replica leads the signal, the
   local mid-point comes early, both samples lie in the received first half,
   and M pulls X back.
6. X advances by A = NCO_RATE + D + M, counted in units of 2^-24 chip and
   clipped to 0 to 2^24 - 1, so X never steps back and moves less than one
   chip a sample. D and M are 0 at samples without their event. X_int wraps
   from 2^18 - 2 to 0.
7. A code epoch is a sample (not n_T) whose X, the value used in steps 1 to 6,
   has an X_int that differs from the previous sample's and is 0 modulo
   2^EPOCH_LOG2. At an epoch the block sends an epoch record, which carries
   that X and n, and pulses res_epoch.

All sums are signed and wide enough for a symbol of up to 2^20 samples. The
NCO rate and corrections that would stretch a symbol beyond that are outside
this specification. The registered NCO phase X is updated at most 10 clk_core cycles after
the sample enters the core. Tracking goes on until a STOP or START command, a
reset, or the loss of the sample side.

Result records
--------------

=======  ======  =================================================================
Bits     Record  Field
=======  ======  =================================================================
63:62    both    Type: 01 peak, 10 epoch
61       peak    An overrun happened during the dwell
60       peak    Tracking follows (AUTO_TRACK set and the value reached THRESHOLD)
59:44    peak    Dwell number, from 0 at START, wrapping
43       peak    0
42:32    peak    Hypothesis of the peak
31:0     peak    Peak value
61:44    epoch   X_int at the epoch
43:32    epoch   X_frac[23:12] at the epoch
31:0     epoch   Sample number n of the epoch
=======  ======  =================================================================

Records leave in the order made, through a four-record FIFO behind the output
register, so five records can wait. A record can be on res_valid two
clk_core cycles after it is made at the earliest. res_valid stays
high and res_data stays still until a rising edge of clk_core with res_ready
high takes the record. The next record can be taken at the following edge, so
with res_ready held high one record is taken each cycle. A record made while
the FIFO holds four records is lost and sets RECORD_LOST, even if a record
leaves in the same cycle. res_epoch is high for one
clk_core cycle, one cycle after the epoch record is made and one cycle before
the record can first be on res_valid, also when the record is lost, and never
while rst_core_n is low. During a core reset res_valid is low and the FIFO is
emptied.

AHB-Lite subordinate
--------------------

Transfers are 32-bit (ahb_hsize = 2) to word-aligned addresses. IDLE and BUSY
transfers get a zero-wait OKAY at any address. A transfer of another size or
alignment, or to a reserved address, gets an ERROR response with no wait state
before it and has no effect. The reserved addresses are those that are not in
the table below, 0x02C to 0x03C and 0x06C to 0xFFC. A write to a read-only
register gets OKAY and changes nothing, but a core register gets ERROR while
the core is in reset, as below.

Registers marked "bus" are held in the hclk domain and answer with no wait
state. Those marked "core" are answered by the core: the transfer waits with
ahb_hreadyout low until the core has replied, for the wait states below.

==============================================  ============  =============
Access                                          140 MHz part  160 MHz grade
==============================================  ============  =============
COMMAND write                                   5             4 or 5
Read of a core register other than BANK_DATA    5 or 6        5
BANK_DATA, bank free                            7 or 8        7
BANK_DATA behind a dump                         up to 13      up to 12
BANK_DATA behind the peak search                up to 105     up to 92
==============================================  ============  =============

The peak search holds the bank for its 256 reads and one dump of the next
dwell, which sets the worst case. Each of the two synchronizers on the way,
into clk_core and back into hclk, can add one wait state where it resolves
late, so the worst case of the design is two more than the table. An access
to a core register while the core is in reset, or whose reply is cut off by a core reset, ends in
an ERROR response and has no effect. Every ERROR response takes two cycles,
with ahb_hreadyout low and ahb_hresp high in the first and both high in the
second, and sets BUS_ERROR in IRQ_STATUS.

The hclk side leaves reset with hresetn, so a transfer in the first cycle after
hresetn rises is served.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 8 62

   * - Address
     - Name
     - Side
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - bus
     - RO
     - [31:16] 0x524E, [15:8] version 0x02, [7:0] CORRELATORS
   * - 0x004
     - CTRL
     - bus
     - RW
     - [0] CONTINUOUS (0), [1] AUTO_TRACK (0)
   * - 0x008
     - COMMAND
     - core
     - WO
     - [0] START, [1] STOP; a read returns 0 with no wait state, or ERROR while the core is in reset
   * - 0x00C
     - CODE_OFFSET
     - bus
     - RW
     - [19:0] quarter-chip code position (0)
   * - 0x010
     - DWELL
     - bus
     - RW
     - [7:0] sweeps a dwell, 0 means 256 (1)
   * - 0x014
     - THRESHOLD
     - bus
     - RW
     - [31:0] (0xFFFFFFFF)
   * - 0x018
     - NCO_RATE
     - bus
     - RW
     - [23:0] chips a sample times 2^24 (0x400000)
   * - 0x01C
     - LOOP
     - bus
     - RW
     - [3:0] DLL_SHIFT (8), [11:8] SYM_SHIFT (4), [18:16] SYM_LOG2 (4), [28:24] EPOCH_LOG2 (10)
   * - 0x020
     - IRQ_STATUS
     - bus
     - RW1C
     - [0] DWELL_DONE, [1] TRACKING, [2] OVERRUN, [3] SAMPLE_LOST, [4] RECORD_LOST, [5] CORE_RESET, [6] BUS_ERROR (0)
   * - 0x024
     - IRQ_ENABLE
     - bus
     - RW
     - [6:0] (0)
   * - 0x028
     - BANK_ADDR
     - bus
     - RW
     - [10:0] hypothesis for BANK_DATA (0)
   * - 0x040
     - STATUS
     - core
     - RO
     - [1:0] state: 0 idle, 1 search, 2 track (2 from the decision to track, before tracking starts at n_T);
       [2] code fill busy, from START to the end of the first fill (not the one-word refills);
       [3] a peak has been found since START (0)
   * - 0x044
     - PEAK_VALUE
     - core
     - RO
     - [31:0] last peak value (0)
   * - 0x048
     - PEAK_INFO
     - core
     - RO
     - [10:0] last peak hypothesis, [31:16] its dwell number (0)
   * - 0x04C
     - REF_SAMPLE
     - core
     - RO
     - [31:0] sample count of the reference sample (0)
   * - 0x050
     - TRACK_PHASE
     - core
     - RO
     - [17:0] X_int, [31:20] X_frac[23:12] (0)
   * - 0x054
     - TRACK_PROMPT
     - core
     - RO
     - [31:0] ``|PI| + |PQ|`` of the last closed symbol (0)
   * - 0x058
     - BANK_DATA
     - core
     - RO
     - [31:0] accumulator of hypothesis BANK_ADDR; BANK_ADDR then increases by 1, wrapping at 2048
   * - 0x05C
     - STAT_BLOCKS
     - core
     - RO
     - [31:0] blocks whose first replay has started since START (0)
   * - 0x060
     - STAT_REPLAYS
     - core
     - RO
     - [31:0] replays finished since START (0)
   * - 0x064
     - STAT_UPDATES
     - core
     - RO
     - [31:0] hypotheses updated since START (N a replay, 2,048 a sweep, so the last replay of a
       sweep adds 2,048 - (W - 1) N) (0)
   * - 0x068
     - STAT_MAX_CYCLES
     - core
     - RO
     - [31:0] most clk_core cycles from a block being ready to the end of its tenth replay, since START (0)

Bits outside the listed fields read 0 and ignore writes.

CTRL, CODE_OFFSET, DWELL, THRESHOLD, NCO_RATE and LOOP are copied when START is
written and sent to the core with the command. A write to them during a search
or track takes effect at the next START. SYM_LOG2 values below 2 act as 2.
EPOCH_LOG2 values below 4 act as 4 and above 17 as 17. LOOP reads back as
written.

COMMAND: START in any state stops what is running (the replay in progress is
dropped and nothing more of it is written to the accumulators), clears
STATUS[3], the statistics and the dwell number, and begins a new search: the
code generator is loaded at the start position and fills the code bank, and
the reference sample is taken. STOP in any state makes the block idle. START
and STOP written together act as STOP. A COMMAND write waits with
ahb_hreadyout low until the core has taken the command, so commands take
effect in the order written.

IRQ_STATUS bits are set by events in any state and cleared by writing 1.
ahb_irq is high while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. DWELL_DONE is
set at each peak record, TRACKING when tracking starts, OVERRUN at an overrun,
SAMPLE_LOST when rst_smp_n falls during a search or a track, RECORD_LOST when a
record is lost, CORE_RESET when the core is seen to leave a reset while the
bus side is running, and BUS_ERROR at every ERROR response. After power-up
CORE_RESET therefore reads 1 when rst_core_n rises after hresetn. BUS_ERROR is
set by the end of the ERROR response, so a read of IRQ_STATUS in the transfer
right after it returns the bit as 1.

Requests that meet
------------------

Accumulator bank port. Each bank takes one access a clk_core cycle. Dump
updates come first, then the peak search, then AHB reads of BANK_DATA. A
BANK_DATA read during a search returns the accumulator either before or after
an update that falls in the same replay; which of the two is not specified.
Read while idle, or after a dwell that ended the search, the value is exact.
A BANK_DATA read completes in every state, tracking and idle included.

Code bank port. The code bank is used as a ring of 256 words of 64 chips. The
generator fills all 256 words after START, then writes one new word per
searched block over the word that the search no longer needs, in cycles when
the feeder does not read. Fill and feeder never meet on a word in use, so the
search can run for any number of dwells.

Commands and configuration. A configuration write during a search changes
nothing until the next START. A START during a running search restarts it as
above. A COMMAND write while the core is in reset gets an ERROR response.

Interrupt status. An event wins over a write of 1 to its IRQ_STATUS bit in
the same hclk cycle, so the bit reads 1 afterwards. This holds for every bit,
and it is tested on CORE_RESET, whose set edge is the 4th rising hclk edge
after rst_core_n rises, the first at which core accesses are served (the 5th
where the synchronizer resolves the rise late). With the bit set and enabled,
a clearing write that lands in that edge leaves ahb_irq high throughout, while one that
lands an edge earlier or later lets it drop.

BUS_ERROR and a clearing write never fall in one cycle. A write takes effect
at the end of its own zero-wait data phase, while BUS_ERROR is set in the
end of the first cycle of the ERROR response of another transfer, one cycle
after that transfer's address phase. The two nearest cases give these results.

===============================================  ================================================
Sequence                                         BUS_ERROR
===============================================  ================================================
Write of 1 to IRQ_STATUS[6], whose data phase    Cleared at the end of the write's data phase,
is the address phase of a transfer that gets     set again at the end of the ERROR response's
ERROR                                            first cycle, reads 1 afterwards
Write of 1 to IRQ_STATUS[6] in the transfer      Set by the ERROR response, then cleared by the
right after an ERROR response                    write, reads 0 afterwards
===============================================  ================================================

The unit testbench of the register bridge follows both sequences edge by
edge on ahb_irq, with IRQ_ENABLE[6] set.

Sample buffer. The sample side writes block b into half b mod 2 of the buffer
while the core replays the other half. No access order between the two sides
is needed.

Resets
------

Each reset is asserted asynchronously and must stay low for at least its
minimum length below. A shorter pulse is outside this specification.

==========  ===========  ====================================================================
Reset       Minimum low  Effect of this reset alone
==========  ===========  ====================================================================
rst_core_n  400 ns       Core logic idle, FIFO empty, res_valid low, statistics and peak
                         registers 0. Accumulator and code banks keep no defined content.
                         Counting the rising hclk edges from 1 after rst_core_n rises, a
                         core register access whose address phase is sampled at edge 3 or
                         earlier, or while rst_core_n is low, gets ERROR, and one sampled
                         at edge 4 or later is served (edge 5 where the synchronizer
                         resolves the rise late). CORE_RESET is set at the first edge at
                         which accesses are served.
                         The sample side and bus
                         side run on; their handshakes with the core are cleared.
rst_smp_n   400 ns       Sample count 0 and both buffer halves empty. A search or track in
                         progress ends at once, the block goes idle and SAMPLE_LOST is set.
                         The accumulators hold no defined content until a new START's first
                         sweep has written them. Bus registers are kept.
hresetn     100 ns       Bus registers to their reset values, ahb_irq low. A core read in
                         flight is dropped. A command in flight takes effect if the core has
                         already taken it, which STATUS shows. The core's search or track
                         runs on with the configuration it has.
==========  ===========  ====================================================================

A START while the sample side is in reset begins a search that ends at once
with SAMPLE_LOST. The core sees the sample side up only when its alive
level, set at the third rising clk_smp edge after rst_smp_n rises, has
crossed into clk_core, so a START whose address phase comes before that edge
may still end at once with SAMPLE_LOST. Such a START can still take a
reference sample, so REF_SAMPLE can change. The minimum lengths cover four
periods of the slowest clock that each reset must clear a handshake on. The core leaves reset two clk_core edges after
rst_core_n rises and the sample side two clk_smp edges after rst_smp_n rises.
In scan shift (test_mode high) every reset acts at its pin with no
synchronizer.

Revisions
---------

The version field of ID gives the revision of the register map. This page
describes revision 0x02, which is the register map of release 2.0's RTL at
both grades.

========  ============  ==========================================================
Revision  Releases      Change from the revision before
========  ============  ==========================================================
0x01      1.0 and 1.1   First revision. Reserved addresses get OKAY, read 0 and
                        write nothing. IRQ_STATUS and IRQ_ENABLE have six bits.
0x02      1.2 to 2.4    Reserved addresses get ERROR. BUS_ERROR and its enable bit
                        are added. Release 1.2 made it as a metal-only change
                        of release 1.1. Release 2.0 has it in the RTL, on new
                        base layers.
========  ============  ==========================================================

Release 2.1 keeps revision 0x02. It gates clk_core inside the block and
changes nothing at the ports or in the behaviour of any register, so every
port and register does what it did in release 2.0, cycle for cycle, at both
grades. Only the block's clk_core insertion delay changes (2.37 ns
at the port registers at the slow corner, against 2.59 ns in release 2.0),
and the integration notes give it by corner in section Release 2.1, power in
tracking and idle.

Release 2.3 keeps revision 0x02 and the ports. The core takes a command or a
core read one clk_core cycle later than in release 2.2, so a core register
access can wait one hclk cycle more. The wait states in section AHB-Lite
subordinate are release 2.3's. Release 2.4 has release 2.3's logic and
layout, and every figure on this page holds for both.
