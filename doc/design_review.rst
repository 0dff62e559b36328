Herneshaw-RNG design review
===========================

The architecture plan was reviewed against the requirements by reviewers who
had no part in it, working concrete cases through it by reading and hand
arithmetic without running any flow. Only faults shown with a failing case are
listed, and the plan was fixed for every one of them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The accumulator banks are single-port. With one dump value a cycle, the
       edge that writes a word would also have to read the word two ahead, so
       six of every eight updates of a replay are lost (a read and a write at
       one edge write through one address).
     - high
     - ``dump_rmw`` takes one value every two cycles, a read slot and then a
       write slot, and a dump takes 2K + 3 cycles. The bank port serves the
       dump, then the peak search, then AHB readback.
     - Unit testbench of ``dump_rmw`` (432 dumps with peak-search and bus
       reads in the free slots, 9,899 checks). The testbench runs acquire_busy
       and cases read every bank word back and compare it with the model.
     - pass
   * - R2
     - res_ready fed a single flop. With res_ready held high, a record in the
       output register is taken at one edge and again at the next, because
       the register cannot react to a ready it has not yet seen.
     - high
     - res_ready drives the output register's load enable and the FIFO pop
       directly, so the register loads when it is empty or being taken.
     - Unit testbench of ``range_out``, and the testbench run stalls with
       res_ready random, stalled and held high. Every record arrives once
       and in order.
     - pass
   * - R3
     - The LFSR taps were programmable while the jump matrices are constants.
       With x^18 + x^11 + 1, which is also maximal, a jump of 1,024 chips
       lands on the state of the default polynomial, the bank holds the wrong
       segment, and no peak forms.
     - high
     - The polynomial is fixed at x^18 + x^7 + 1. Only the start offset is a
       register.
     - Model tests of jump-ahead against single steps for random offsets and
       of the period. Every search of the testbench runs from the code bank
       and matches the model's peaks and bank words.
     - pass
   * - R4
     - The banks and their logic do not fit the east half as first drawn. Two
       ``dump_rmw`` units need about 28,000 um2 against 17,000 to 21,000 um2
       of channel, and the array (about 0.48 mm2) would fill 68% of the space
       west of the banks while the west half holds 0.14 mm2 on 1.05 mm2.
     - high
     - The channels hold only the flops at the macro pins and their delay
       cells. ``dump_rmw``, the peak-search stages and ``range_out`` move to a
       100 um strip west of the banks, and the array starts at about x = 800.
     - Run place02, with the utilization of each region recorded. No region
       may exceed 70%, and every region is under 50%.
     - pass at placement
   * - R5
     - rst_smp_n alone during replay 4 of a block. The writer restarts at half
       0, word 0, and writes about 68 words under replays 5 to 10, so two
       blocks mix in 384 updates and the two ports collide on a macro with no
       conflict handling.
     - high
     - The first fix aborted the replay without a dump and resumed the
       windows with the next whole block. It is replaced by the fix of S3.
     - Replaced by S3.
     - see S3
   * - R6
     - A dwell of one sweep at N = 64 ends in the second replay of the fourth
       block. The peak search, reading words 0 to 255 in about 260 cycles,
       meets the next dwell's first dumps on the same port, or else replays
       stand idle and the phases per block drop from 640 to 512.
     - medium
     - A dwell can end in any replay. The next dwell starts at once and its
       first sweep writes instead of adding. The peak search uses the slots
       the dump leaves and reads upwards, so it stays ahead of the new
       writes.
     - Testbench run dwell_mid_block. The peak records and the next dwell's
       words match the model, and no replay is idle.
     - pass
   * - R7
     - Gate enables were issued one cycle ahead and then retimed, so the
       first gated edge came one edge after the replay's first sample, and
       the shadow copy and the accumulator restart were missed.
     - medium
     - Enables are issued two cycles ahead, counting the retiming flop.
     - Unit testbench of the gate enables, and the RTL assertions
       ``replay_first_edge`` and ``dump_last_edge``. The first gated edge is
       the replay's first and the last is the dump's last.
     - pass
   * - R8
     - At N = 80 (W = 26) a block that holds the sweep's last window searches
       768 phases, not 800, and at N = 48 it searches 464, not 480. A limit
       of 10 N phases per block fails at every N except 64.
     - medium
     - The throughput limit is ten replays a block within 2,987 cycles.
       Phases per block are recorded as the average over whole sweeps,
       20,480 / W.
     - Testbench run workload, which prints the cycles, replays and phases
       per block over whole sweeps. It gives 10 replays a block, 2,566
       cycles and 476.3 phases.
     - pass
   * - R9
     - Hold at the SRAM inputs. A_ADDR needs 0.97 ns of hold at the slow
       corner and 0.37 ns at the fast one, against 0.35 and 0.14 ns of
       clock-to-output, so about 440 pins miss hold by 0.3 to 0.7 ns.
     - medium
     - One delay cell a pin, about 10,000 um2 budgeted in the channels. A
       falling-edge launch is the fallback.
     - Hold need at placement recorded in run place02 (337 of 471 pins miss
       at the slow corner, worst -0.645 ns, and 351 at the fast corner,
       worst -0.267 ns). Hold repair after the clock tree added 533 delay
       and buffer cells, mostly at the SRAM inputs (run route01), and the
       sign-off command's slack check on the routed layout passed at both
       corners with +0.075 ns of hold at the fast one (run signoff01).
     - pass

The same review found these parts sound: the lane mapping h mod 8 for every N
from 48 to 80, the 17-bit accumulators and 32-bit bank words, the block time
against 2,987 cycles, the double-buffered sample buffer with its two toggles,
the outline arithmetic, the macro sizes and pins, the SRAM read slack, the
accumulate loop, the enable setup, the insertion delay estimate, the gated
flop share, the pin counts per edge and the static IR drop in the logic.

Second review
-------------

A second review of the plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - The code bank holds 16,384 chips and a block needs about 18 words of
       it, one word further on each block. Without a refill the bank runs out
       after 240 blocks, well inside a long dwell.
     - high
     - The bank is used as a ring. The generator writes one new word per
       searched block over the word the search no longer needs.
     - Testbench case code_ring, a continuous search of 262 blocks. It is
       run by hand and left out of the testbench's eleven runs for its time.
       The reference model, which has no code bank, gives its peaks.
     - pass
   * - S2
     - An AHB read of BANK_DATA during tracking waits for a bank whose dump
       gate is closed, so the bus hangs with ahb_hreadyout low.
     - high
     - A pending readback opens its bank's gate from ungated logic, and a
       BANK_DATA read completes in every state.
     - Testbench run track reads BANK_DATA while tracking, and the runs
       acquire_busy and cases read it in search and idle.
     - pass
   * - S3
     - A dwell resumed after rst_smp_n adds blocks taken at a different code
       phase, since the sample count restarts from 0.
     - medium
     - rst_smp_n ends the search or track and sets SAMPLE_LOST. A new START
       with a fresh offset is needed. This replaces the fix of R5.
     - Testbench run reset_alone, with rst_smp_n in search and in tracking,
       then a new START whose search matches the testbench's model.
     - pass
   * - S4
     - The start offset had no defined time, so no peak hypothesis could be
       checked against a code position.
     - high
     - CODE_OFFSET is the code position at the reference sample, the first
       sample taken after START reaches the sample side, and its count is
       readable as REF_SAMPLE.
     - Every case run of the testbench checks REF_SAMPLE, and the peak
       against the model built from REF_SAMPLE and CODE_OFFSET.
     - pass

Review of release 1.0 for hand-off
----------------------------------

Release 1.0 was read again as a chip's physical design lead reads a block for
hand-off. Four cases were found, and a fifth came up while the trunk was
measured for the first of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - H1
     - No spare cells. A register-map or control fix found after tape-out
       needs new cells, so it would take new base layers instead of a change
       of metal.
     - medium
     - 49 groups of spare cells (two flops with reset, gates, a mux, AOI,
       OAI, XOR, XNOR, inverters, a buffer) at computed points in every
       region, tied off and fixed, within 300 um of every cell. The plan's
       section Spare cells derives the mix, counts and reach. A generated
       inventory lists them for the next fix.
     - Run route10 (the flow's spare check, 282.5 um largest distance) and
       run signoff07, whose structure, equivalence, RTL, gate-level
       simulation, LVS and crossings checks pass with the spares.
     - pass
   * - H2
     - The trunk's padding is set on the placement's estimate. On the
       extracted layout the trunk plan gave an all-sink spread of 0.446 ns at
       slow, against the planned 0.3 ns, with the replay tap 0.2 to 0.3 ns
       early.
     - medium
     - A balance stage on the routed layout times every tap on the extracted
       wires and moves padding stages as an ECO, rerouting only the trunk
       nets it touches. The SRAM clock pins stay early for hold, and the plan
       gives their share.
     - Run route10: flops spread 0.228 ns at slow and 0.072 ns at fast, all
       sinks 0.314 and 0.125 ns, within the specification's 0.6 ns. The
       stage stops the flow if the flops miss 0.3 or 0.15 ns.
     - pass over the flops, 14 ps over 0.3 ns with the SRAM pins
   * - H3
     - The trunk plan and the clock-tree check timed the routed trees
       without wire parasitics, since the extraction was not handed to the
       timer. Every insertion and skew figure in the trunk plan of release
       1.0 was therefore too small (0.446 ns of spread where the wires give
       0.356 ns, and insertion 0.4 ns short).
     - medium
     - The script hands the extraction to the timer, and the trunk plan is
       written again from the layout.
     - Trunk plan of run route10 and the clock-tree check in the own checks
       of run signoff07.
     - pass
   * - H4
     - The core reset's network was built by timing repair, not designed.
       Its depth, arrival and slack were not known from any document.
     - low
     - The plan's section The reset network gives the network as built and
       its recovery and removal slack at both corners, and the reasons for
       keeping it.
     - Reset network report (make reset-network) in the own checks of run
       signoff07: recovery +1.790 ns at slow, removal +0.345 ns at fast.
     - pass
   * - H5
     - The power that the receiver's tracking-only budget asks about was not
       measured. The regional gates exist for it, but the only figure was
       sign-off's workload power.
     - medium
     - A power measurement of each operating state (search, tracking with
       the gates closed and held open, idle, scan shift) at the typical and
       slow corners, from gate-level activity on the routed netlist with its
       extracted wires.
     - make power-states in the build of run signoff07, given in the
       integration notes: the gates save 42.0 mW of 61.6 mW in tracking at
       the typical corner.
     - pass

Release 1.2, register map revision 0x02
---------------------------------------

Revision 0x02 was made as a metal-only change on release 1.1's layout. The
first three rows are the change's cases and their tests. The other five are
cases that the release's plan did not foresee and that were met while the
change was made, each with the run or test that closes it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - A transfer to a reserved address read 0 and wrote nothing, so a
       driver's wrong address went unseen.
     - medium
     - Reserved addresses join the error entry of the transfer state
       machine and get the two-cycle ERROR with no effect.
     - Top bench run registers in run signoff08 (14 reserved addresses read and written,
       nothing changed) and the unit bench's reserved list, which replaces
       the revision 0x01 test that read those addresses as 0.
     - pass
   * - E2
     - No bus error was recorded, so software could not tell that a
       transfer had been refused.
     - medium
     - IRQ_STATUS[6] BUS_ERROR, set in state BUS_ERROR by every ERROR
       response and cleared by writing 1, enabled by IRQ_ENABLE[6].
     - Top bench run bus_error (nine sources, with and without the enable,
       a clearing write right before an ERROR) and the unit bench. The
       event and a clearing write can never fall in one cycle, since the
       bit is set one cycle after the refused address phase, so the order
       of the two inside the register is not seen at the ports.
     - pass
   * - E3
     - Software could not tell revision 0x01 from the new one.
     - low
     - ID[15:8] reads 0x02.
     - Every top bench run reads ID 0x524E_02_30.
     - pass
   * - E4
     - Every hclk leaf net but one already drove 8 clock pins, the
       Liberty's fanout limit, which sign-off applies to clock nets. The
       plan said a fix takes the nearest leaf net.
     - medium
     - The applier binds a clock pin to the tree net with the most free
       load, leaf nets first. IRQ_STATUS[6] joins
       ``clknet_leaf_17_hclk`` and IRQ_ENABLE[6] the upper net
       ``clknet_3_4__f_hclk``. The plan gives the tree as built and a note
       for the next tree.
     - Sign-off's clocks and electrical checks and the clock-tree own check
       on the patched layout in run signoff08; hclk skew 0.137 ns at slow
       against 0.5 ns (run eco01).
     - pass
   * - E5
     - The router moves neighbouring nets and the trunk when it routes a
       change, even nets marked fixed or dont_touch, so Metal4 and above
       would change.
     - high
     - A scratch route with every held net made special, only the touched
       nets routed on Metal2 and Metal3, stubs onto the old wiring of nets
       with wires above Metal3, and the wiring spliced into the patched DEF.
     - Sign-off's frozen check in run signoff08: Cont, Metal4, Metal5,
       TopMetal1, TopMetal2 and Via3 and up unchanged, with the base layers
       and the clock tree.
     - pass
   * - E6
     - The cones of ``ahb_hrdata[6]``, ``[8]`` and ``[9]`` hold over 100
       cells each, so copying the changed cones would need far more than
       the bus region's 24 combinational spares.
     - high
     - The patch reuses the synthesized decodes that exist (the error
       entry, the ID read, the bus-register read, the IRQ write decodes)
       and adds 16 gates and 2 flops.
     - Sign-off's equiv and rtl checks of the patched layout against the
       patched RTL in run signoff08, and the proof of the same patch on the
       placed database in CI.
     - pass
   * - E7
     - The release 1.1 spare check counts only fully tied groups and stops
       on a region below plan, and the inventory is held to release 1.1's
       layout, so both fail on a patched layout by design.
     - medium
     - A spare check of its own for the patched layout and a second
       generated inventory, held by a rebuilt entry of the release 1.2
       configuration.
     - The check (seen to fail on the unpatched layout and on an unlisted
       input) in the patch's final stage, and sign-off's rebuilt check, both in run
       signoff08.
     - pass
   * - E8
     - A patch written against the routed layout's net names would not apply
       to the placed database that CI proves, since repair and the trees
       name their nets differently.
     - medium
     - The patch names ports, register pins, spares and synthesized nets
       only, with clock and reset bound by rule, so the same file applies
       to both.
     - Equivalence of the patch on the placed database in CI, at release
       1.2's commit: the patched placed netlist equals the
       patched RTL.
     - pass

Release 2.0, the 160 MHz grade
------------------------------

Release 2.0 puts revision 0x02 into the RTL and closes the block on new base
layers at 6.25 ns, with the same layout signed off at 7.14 ns as the 140 MHz
part. Its plan was reviewed against the requirements and the released design
for faults at the budgets and at the cases that a faster clock creates. That
review gave S1 to S4 (these rows are not the cases of the second review
above). The plan was fixed for three of them, and the fourth was not adopted,
for the reason given. Rows S5 to S11 are cases that the plan did not foresee
and that came up while the release was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A second broadcast register moves the capture and the tap-line load to
       the edge that ends R0 + 6, while the hand-over at replay_timer 2 still
       puts code position base + 2N on the feeder's active bit in R0 + 5.
       Every later code sample is then a quarter chip early (correlator 0 is
       wrong from sample 95, correlator 47 from sample 2). The lane-gate
       enables, built from the reader's valid_pipe[3] and [4], still close at
       S + 6 while the trailing capture moves to S + 7, so the tenth replay's
       sums never reach the dump chain.
     - high
     - No broadcast stage was added, so the case does not arise. The
       broadcast class is not logic-bound (+0.013 ns at placement in run
       paths01), and the replay timing, block_cycles (2,566) and every port
       latency are unchanged. A stage added later must derive the capture
       flag, the hand-over, the ahead taps of the lane gates and the end of
       STAT_MAX_CYCLES from one band-stage constant in the reader.
     - The testbench's acquire, workload and dwell_mid_block runs (exact bank
       compares) at 7.14 and 6.25 ns, the two lane-gate assertions, and
       FIGURE block_cycles at 2,566.
     - pass on the RTL
   * - S2
     - Moving the dump write two edges later, as first planned, loads the
       write-data flop at 2m + 8, when the sum register already holds value
       m + 1, so each word gets its neighbour's total.
     - high
     - The old bank word is registered again at the channel mouth, in the
       step that the total used to wait before its write. The write stays at
       2m + 7, and DUMP_STEPS, the peak-search start and the dump gates are
       unchanged.
     - Unit testbench of ``dump_rmw`` with a distinct value in every chain
       stage, read at 2m + 2 and write at 2m + 7 followed edge by edge. It
       was seen to fail on a copy of the RTL that writes at 2m + 9. The
       acquire run's bank readback.
     - pass
   * - S3
     - Taking the spare groups out of the bank channels, as first planned,
       leaves a tie cell or DOUT flop at a channel's east end (x about
       2,150 um) at least 430 um from any group, over the 300 um reach. The
       spare check then stops the placement stage (place03 stopped at
       469.5 um before groups were allowed in the channels).
     - medium
     - The groups stay in the channels. The dump's new stage sits at the
       channel mouth, so the channel wire is a cycle of its own and no longer
       costs the sum path.
     - The spare check at placement and after routing of route18, largest
       distance 249.2 um both times against 300 um, and the dump logic
       positive at 6.25 ns in sign-off's slack check, +0.595 ns at slow.
     - pass
   * - S4
     - The pending list's one allowed row, ``*``, also covers the
       configuration of the 140 MHz part, so a miss of that part on the new
       layout could end in SIGNOFF OPEN instead of failing.
     - medium
     - Not adopted. The row stays ``*``, because the release bars need
       nothing open in either configuration and every listed row carries
       its figure. A miss of either configuration is listed as a row of its
       own with its figure.
     - ``make release`` for both configurations with nothing open (runs
       release04 and release05, SIGNOFF PASS for both). The pending list holds no row of
       either configuration, so a miss of either fails its sign-off run.
     - pass
   * - S5
     - Each TopMetal1 strap drops a via stack to the Metal1 rails in every
       row, which takes half the vertical tracks of its gcell column. At the
       50.4 um pitch one such column ran through the dump strip beside every
       bank pair, and at 6.25 ns the first global route stood a track over
       there.
     - medium
     - The straps stand 100.8 um apart. Static IR drop was 0.04% at the
       closer pitch against 3%, so the wider pitch has room. The chip's feed
       points move with the straps (integration notes, section Release 2.0
       and the 160 MHz grade).
     - The first global route with no gcell over capacity, where the flow
       stops otherwise, and sign-off's power-grid and IR-drop checks. The
       worst rail drops 0.081% (0.97 mV, VDD) at 160 MHz on route18.
     - pass
   * - S6
     - Release 1.2 found every hclk leaf net but one full, at the fanout
       limit of 8 that sign-off applies to clock nets. A tree built the same
       way again leaves a spare flop with no leaf to join near its group.
     - medium
     - After the tree is built, every group needs a leaf net of its region's
       clock with two free loads within 300 um. Where none has, the nearest
       leaf whose parent net can drive one more load is split in two: a
       second buffer of the same cell on the same parent net takes the half
       of the sinks nearest the group, at the same depth.
     - The spare check of the final stage, which stops the flow on a group
       without such a leaf. In route18 four leaves were split (for groups
       bus_0, sample_0, control_7 and code_5), and the fewest free loads on a
       leaf within reach of a group is 2, at group control_6.
     - pass
   * - S7
     - The floorplan stage read the constraints before the scan swap. The
       swap rebuilds every flop under its own name, so the 22 crossing
       constraints that name flops (max delay and hold false path pairs)
       were dropped with the old flops. The floorplan stage timed without
       them and wrote its constraints out without them.
     - low
     - The floorplan stage reads the constraints after the scan swap.
     - The floorplan stage's log, with no constraint dropped (22 before the
       fix), in route18.
     - pass
   * - S8
     - The SRAM clock lead is made by taking stages off the head of each SRAM
       clock pin's own buffer chain. Where a chain is shared with other sinks
       above its first stage, only that stage can go. In route18 this holds
       the code bank's pin at 0.197 ns ahead of its 64 DOUT flops and the pins
       of banks 1 and 6 at 0.185 and 0.184 ns, against the planned 0.25 ns at
       slow.
     - low
     - None. The single-port macros give DOUT 0.13 to 0.2 ns sooner than
       port B of the sample buffer (5.13 to 5.16 ns against 5.29 to
       5.33 ns at slow), which is more than the 0.053 and 0.066 ns that
       these pins fall short. Taking the shared stage off would move the
       chain's other sinks as well.
     - The tree stage's SRAM clock report, and sign-off's slack check on the
       read paths at 6.25 ns, slow: +0.442 ns for the code bank and
       +0.484 ns for the accumulator banks, against +0.381 ns for port B of
       the sample buffer.
     - pass
   * - S9
     - At 6.25 ns the repaired core reset network loses recovery margin like
       every other path, to about +0.93 ns from release 1.1's +1.790 ns, and
       on the placed database its release into the peak search missed by
       0.197 ns. Its shape changes from run to run.
     - medium
     - A planned tree from each reset synchronizer, built after
       timing-driven placement in eights by zone (run reset02). Its branch
       wire left a gcell over capacity at the first global route, which
       Metal3 held back 0.35 instead of 0.4 cured (route17, route18). Each
       tree net takes its buffer's name with a suffix: with the same name
       as its buffer, sign-off read no parasitics for the 1,248 tree nets
       of route17.
     - The reset-network check on route18: 8,290 pins, 1,201 buffers, depth
       4 to 6, recovery +3.306 and +4.865 ns, removal +1.200 and +0.494 ns
       at slow and fast, at 6.25 ns. Sign-off's recovery, removal and
       parasitics checks in both configurations.
     - pass
   * - S10
     - On route14, placement's timing repair had put a buffer between the
       two stages of the core reset synchronizer ``u_core_reset``, to split
       off the scan input that the first stage also drives, so the second
       stage no longer took the first stage's output directly. Repair had
       also buffered rst_smp_n before the port buffers were placed and taken
       the buffer out later, so the port met logic with no buffer.
     - medium
     - A route fix stage on the routed layout, between routing and the
       trunk balance, takes any buffer out from between a synchronizer's
       stages and puts a port buffer on every data input that meets logic
       without one. On route14 it took one buffer out and added port buffers
       on rst_smp_n and scan_in[8], and routed 5 nets again with no router
       marker (route15). On route15 the new net of scan_in[8] kept the bus
       bit's brackets and was left unwired, which sign-off's parasitics
       check found. The stage now strips them and fails on a touched net
       without wires (route16 on).
     - The reset-network check, which failed on route14 and passes from
       route15 on. Sign-off's electrical check, which failed on route14 and
       passes from route15 on, and its parasitics check, which failed on
       route15 and passes on route18.
     - pass
   * - S11
     - The floorplan sized the core from the cells at 52%. With about 400
       flops more at 6.25 ns, runs route11 and route12 grew the die to
       2,204.64 x 1,375.92 um, outside the locked die area (2,968,000 to
       2,969,500 um2) and the chip's slot.
     - high
     - The outline is fixed at release 1.2's 2,181.60 x 1,360.80 um, at
       53.2% utilization. The routing room that this cost around the
       trunk's hub is won back by holding back 0.35 of Metal3 and 0.05 of
       Metal5 in global routing. A placement keep-out at the hub was tried
       and not kept.
     - Sign-off's die-area goal (2,968,721 um2) and the first global route
       of route18 with no gcell over capacity.
     - pass

Release 2.1, power recovery in tracking and idle
------------------------------------------------

Release 2.1 keeps release 2.0's function, ports and grades on new base
layers, and gates whole units and register groups so that far fewer flops
see clk_core in tracking and idle. Its plan was reviewed against the
requirements and the released design for faults between the parts once the
gates are in, in ordinary operation, at resets and mode changes and against
the budgets. That review gave P1 to P5, and the plan was fixed for each
before the work began. Rows P6 to P13 came up while the release was built.
The unit benches are those of the document Unit benches, and the power
bench is the testbench of the power-by-state runs (integration notes,
section Power by operating state).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - A BANK_DATA read in tracking sets back_pending at edge t and
       dump_enable[l] at t + 1, and the retiming flop must load at t + 2 so
       that dump gate l passes t + 3. A gate over the strip opened like a
       regional gate first passes t + 3, so the retiming flop and
       ``dump_rmw``'s step, base and first-sweep copies miss their edge. The
       bank is never read and the read returns stale data, a search dump
       skips its first read slot, and a strip gate that closes before the
       retiming flop clears leaves dump gate l running through tracking.
     - high
     - The retiming flops stay on an ungated leaf. The rmw gate of lane l
       drives only ``dump_rmw`` l's clk_core flops, takes its enable from
       ``search_ctrl``'s own flops with no retiming flop, opens one edge
       before dump gate l (two before a dump, case P6) and closes one edge
       after it.
     - ``gates_window_tb``: BANK_DATA reads in idle, in tracking and after
       STOP return the bank word, only lane l's rmw and dump gates pass
       edges for them, and the rmw window is checked edge by edge. The
       locked testbench's acquire_busy and track runs. The power bench's
       edge counts per gate in tracking.
     - pass on the RTL and on route20 (the power bench, every gate 0 edges
       in tracking but the result gate and the per-sample groups)
   * - P2
     - The replay tap's 381 sinks are about 85 ``replay_reader`` flops and
       port B of the sample buffer, plus the flops that lie nearest it, the
       sample crossing's synchronizers and stream register and the code
       gate's retiming flop. With that tap gated for replays, no sample would
       enter the core in tracking (no NCO update, no epoch), after rst_smp_n
       alone smp_up would stay 0 and every START end at once, and from idle a
       START would never fill the code bank.
     - high
     - Each new gate drives named units, wired by instance.
       ``u_gate_replay`` drives ``replay_reader`` without its band registers,
       and port B. The sample crossing's flops hang from an ungated tap of
       their own (``crossing``), and the retiming flops stay ungated.
     - The locked testbench's track, workload, reset_alone and reset_cycles
       runs. ``gates_window_tb`` (idle with samples streaming, tracking with
       epochs) and ``gates_abort_tb`` (rst_smp_n alone in a replay and in
       tracking, then an exact search). The trunk plan's gate and tap rows.
       The power bench in tracking, with its epochs counted.
     - pass on the RTL and on route20 (the power bench, every gate 0 edges
       in tracking but the result gate and the per-sample groups)
   * - P3
     - The result tap holds 50 sinks, while ``range_out``'s output register
       alone has 67 flops, so most of the unit hangs from other taps (in
       route18 all 330 of its flops hung from the control taps). With those
       taps gated in tracking, an epoch record or a pop under back-pressure
       would leave their bits at the previous record.
     - high
     - ``range_out`` is gated as one unit by ``u_gate_result``, which is open
       while a record arrives, waits in the FIFO or sits in the output
       register.
     - ``gates_result_tb``: res_ready held low across eight epochs or more
       keeps the first five records, pulses res_epoch for every epoch and
       sets RECORD_LOST. Every later record is then taken once and in order
       with res_ready random, and the gate closes once the port drains. The
       locked testbench's stalls and track runs.
     - pass on the RTL
   * - P4
     - band_capture is cleared on the edge after the last band sample, when
       band_valid is already 0. A band gate open only for replays leaves the
       flag at 1, and every later chain shift restarts the sums and loads
       the stage from the accumulator, so each block's last dump is
       corrupted. After an aborted replay (hand-over, STOP, START,
       rst_smp_n) valid_pipe needs up to five edges to drain, and a replay
       gate closed at once leaves ahead_valid and the lane gates on through
       tracking.
     - high
     - A gate stays open until every flop behind it has taken its last
       change, clears included. The replay and band gates stay open while
       the reader's pipeline or any band capture bit is busy, and one edge
       more.
     - The locked testbench's acquire_busy, workload and dwell_mid_block runs
       (exact bank compares). ``gates_abort_tb``: replays aborted by the
       hand-over, by STOP and START at two points and by rst_smp_n at three,
       each followed by a search that is exact in every bank word. The power
       bench's edge counts in tracking.
     - pass on the RTL and on route20 (the power bench, every gate 0 edges
       in tracking but the result gate and the per-sample groups)
   * - P5
     - A gate in series with the replay tap's buffer adds about 0.35 ns at
       slow against one padding stage of 0.134 ns to give back. Its sinks
       move to about 2.79 ns while the SRAM pin of ``dump2`` stays at
       2.194 ns, a spread of 0.59 ns, over the 0.5 ns planned and 10 ps
       inside the specification's limit.
     - medium
     - Every tap has the same structure, a gate or a tap buffer with at
       least one padding stage below it, which at an ungated tap stands for
       the gate. The insertion at slow is planned at about 2.85 ns of
       3.0 ns, with the all-sink spread at 0.5 ns.
     - The own clock-tree check at both corners (insertion and all-sink
       spread), the trunk plan and the balance stage's report.
     - pass on route20: at most 2.397 ns at slow and an all-sink spread of
       0.402 ns (0.173 ns at fast), in the own clock-tree check
   * - P6
     - The first plan opened each ``dump_rmw`` gate one edge before its dump
       gate for a dump too. ``dump_rmw``'s window base and write-mode copies
       take the new dump's values at the edge after the dump's start, two
       edges before the dump gate's first, so that gate held the change back
       for a cycle and the copies differed from release 2.0's.
     - medium
     - The gate also opens while step_early is nonzero, two edges before a
       dump's first dump-gate edge. A bank read still opens it one edge
       before.
     - ``gates_window_tb``'s rmw window, edge by edge, and the assertion
       that no copy changes behind the closed gate. The acquire_busy run's
       bank readback.
     - pass on the RTL
   * - P7
     - After an aborted replay the replay and band gates passed one edge
       past their window, with the reader idle (seven edges after the abort,
       where six are needed). ``gates_abort_tb`` found it.
     - low
     - The enable now holds for one edge after the pipeline and the band
       capture bits are clear, as planned.
     - ``gates_abort_tb``'s window check at every abort, six edges after
       each.
     - pass on the RTL
   * - P8
     - After a search that ends by itself (CONTINUOUS 0, the dwell ending
       inside a block), ``search_ctrl`` leaves its replaying flag set and the
       replay timer runs on. The plan group's enable is then true once in 256
       cycles, and ``u_gate_plan`` passes that edge in idle.
     - low
     - None. Release 2.0 does the same on the ungated clock, and the gate
       only makes it visible. Clearing the flag would change a
       register's behaviour, which this release keeps cycle for cycle, and
       the edge costs about 6 uW (242 flops at about 6.4 uW a flop, one
       edge in 256).
     - ``gates_window_tb`` and ``gates_abort_tb`` allow a group gate one edge
       in 256 cycles in idle after such a search, and none otherwise with
       the sample port and the bus quiet.
     - left, pass on the RTL
   * - P9
     - The result gate was first placed in the strip, at release 2.0's
       result tap, while ``range_out``'s flops lie among the control logic
       below the code bank, beside the sources of the records. Its leaf tree
       crossed the array.
     - medium
     - The floorplan places ``u_gate_result`` among the control logic below
       the code bank, fed from the west node.
     - The trunk plan's result row and the own clock-tree check.
     - pass on route20: the result region's 330 flops within 0.011 ns
       (2.300 to 2.311 ns at slow)
   * - P10
     - With ``dump_rmw`` and the peak search behind gates, the four strip
       taps of release 2.0 held 0 to 17 free flops each. A tap without sinks
       has no window to balance, and each tap's driver and padding run every
       cycle.
     - low
     - One strip tap from the south node, level with the hub, takes the
       strip's free flops.
     - The trunk plan and the tree stage's log.
     - pass on route20: 32 flops on the strip tap, 0.005 ns apart at slow
   * - P11
     - Group gates moved beside their tap buffer spread all their leaf trees
       from the control taps, and their wires overflowed global routing east
       of the centre tap.
     - medium
     - The group gates stay where the placer put them, amid their
       registers, with one wire each from the tap.
     - The first global route with no gcell over capacity, where the flow
       stops otherwise.
     - pass on route20 (no gcell over capacity). The margin of a track at
       the hub, in the strip and between the bands is not kept (the open
       items of the release's record)
   * - P12
     - The SRAM clock stage took a stage off a pin's chain whenever the pin
       was short of its 0.25 ns lead. A pin 0.04 ns short lost a whole stage
       and ended 0.1 ns long, which the all-sink spread pays for.
     - low
     - A stage comes off only where the pin is more than 0.05 ns, half a
       stage, short of its lead.
     - The tree stage's SRAM clock report and the balance stage's all-sink
       spread.
     - pass on route20: leads of 0.202 to 0.222 ns, no stage taken off
   * - P13
     - A simulation that starts with the core reset already low sees no
       reset edge, and the simulator applies an asynchronous reset only at
       the next clock edge. Flops behind a closed gate of ``track_loop`` or
       the bridge's core side then kept their start values through the
       reset.
     - low
     - The enables of those gates also pass edges while the core is in
       reset. In silicon the reset needs no clock, so nothing else changes.
     - ``track_latency_tb`` and ``ahb_regs_tb``, which start in reset, and
       the locked testbench's reset_min run from random start values.
     - pass on the RTL

Release 2.2, the flow at sign-off's corners
-------------------------------------------

Release 2.2 keeps release 2.1's function, ports, outline, macros and grades on
new base layers. It makes the flow time and repair at the parasitic corners
that sign-off judges, takes back the setup margin that release 2.1 lost
without any flow report showing it, and fixes at their cause the fanout and
routing-margin items that release 2.1 mended after routing or left open. The
plan was reviewed against the flow as released in 2.1 (kit, tree, route,
route-fix, reset-tree, balance, SRAM-clock, finish and report scripts, the
views rules and the sign-off configurations), which gave C1 to C5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - The balance stage runs after every repair and moves padding by whole
       stages (about 0.134 ns at slow) by spread alone, and fails only below
       zero slack. Release 2.1's worst path runs from the rmw 4 gate (six
       stages) to the dump 4 gate (three), so one stage moved on either side
       shifts it by nearly half of the +0.30 ns aim and the stage still
       passes.
     - high
     - The balance stage counts the ends below the aims (+0.30 ns setup,
       +0.070 ns hold) at sign-off's corners, refuses a padding move that
       would take its tap's worst paths below them, repairs after its edits
       on the extraction and fails below the aims.
     - The balance report's before and after rows at slow with maximum RC
       and at fast with minimum RC. Seen to fail once: the stage run on
       route20's tree with the setup aim raised to 0.45 ns stopped with
       "32 setup ends below 0.45 ns".
     - pass on route23: no end below the aims after the stage, sign-off setup +0.373 ns and hold +0.071 ns (run signoff15)
   * - C2
     - The router's own timing repair after routing runs its own extraction
       with the nominal rules, which never sees a corner definition made
       elsewhere, and pads hold only to 0.05 ns, the hold target itself.
     - high
     - One procedure gives every extraction its corner
       (``extract_kit_parasitics``): OpenROAD's extractor, which sign-off
       runs, on the layout's DEF, read by every scene with capacitance x1.12
       at slow and x0.88 at fast. Repair after routing runs
       ``repair_timing`` on that extraction, aiming hold at +0.070 ns, and
       routes the changed nets again.
     - ``make correlate``: the flow's 100 worst hold endpoints at fast
       against sign-off's, within 20 ps, and the worst at or above
       +0.050 ns.
     - pass on route23 (run corr03): fast hold +0.071 ns in both, 100 worst within 4 ps
   * - C3
     - Hold at slow and in scan shift fall outside a corner definition that
       names only fast hold: the SRAM inputs' hold is set at slow and moves
       with the SRAM clock lead, and the shift scenes are built apart from
       the functional ones.
     - medium
     - Every scene, functional and shift, slow and fast, takes its corner
       from its name and reads its own scaled SPEF.
     - ``make correlate``: slow and shift hold, 100 worst endpoints each,
       within 20 ps of sign-off's and at or above +0.050 ns.
     - pass on route23 (run corr03): slow hold +0.212 ns and shift hold +0.071 ns, 100 worst within 4 ps
   * - C4
     - A fanout fix in the tree stage that moved gates to another tap moved
       the placement in release 2.1 and put the first global route a track
       over beside band 1. The route stage stops on any gcell over capacity,
       so the fanout step alone could not pass, and one buffer for nine data
       loads stays over the limit.
     - medium
     - A tap buffer keeps its padding stage and its seven nearest gates, and
       the rest hang from a second buffer of the same cell at the same point.
       The core reset's root drives the planned tree and a branch of its
       own for the data loads. Placement, the tree stage, routing, the
       route-fix, balance and final stages fail on a net over the limit. The
       strip's density cap, the clear result gap and narrower peak boxes
       keep the middle pairs' dump logic by the strip.
     - ``make final``: no net over 8 after any stage, an empty route-fix
       report, sign-off's electrical check; ``make route-margin`` for the
       first global route. The fanout check was seen to fail on release
       2.1's tree and reset-tree scripts.
     - fanout: pass on route23 (none after any stage, route-fix routed 0 nets, electrical check clean). Margin: missed, 15 gcells at capacity and none over (route20: 487)
   * - C5
     - The SRAM clock lead is set at the tree stage on placement estimates,
       which are off for clock wires, while 0.03 to 0.05 ns of lead decides
       the SRAM read class against +0.30 ns, and the balance stage holds the
       all-sink spread to 0.6 ns, not the planned 0.5.
     - medium
     - The balance stage trims each SRAM clock pin's lead on the extracted
       wires at slow with maximum RC by sizing the pin's own buffer and the
       leaf buffers of its DOUT flops, inside the spread band and below
       0.20 ns of clock slew at slow, and reports it per pin against
       0.25 +- 0.02 ns. The all-sink spread limit there is 0.5 ns. Without
       the slew bound (route22) sign-off's clocks check failed on 95 DOUT
       flops at up to 173.6 ps at typical (run signoff14).
     - The balance stage's SRAM clock report; the all-sink spread in its
       report at both corners; the SRAM read class in sign-off.
     - spread and SRAM reads pass on route23 (0.345 / 0.173 ns, +0.373 ns);
       lead missed at six of ten pins (0.207 to 0.242 ns), where the slew
       bound stops the trim

Release 2.3, START tags and the resets
--------------------------------------

Release 2.3 keeps release 2.2's ports, outline, macros, grades and flow, and
mends three faults of its RTL that were shown with failing cases (D1 to D3).
D4 and D5 follow from the mend of D2 and D3 and were found by reasoning
about it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - The core compared the START tag of a block and of a reference mark
       with start_seq at the edge that loaded them, and held the mark for a
       whole sample interval. A second START written 7 to 9 hclk cycles
       after the first took the first START's reference mark (a peak one
       chip off), and a START that reached the core in the cycle that loaded
       a block let that block, which starts before the new reference sample,
       be searched (a peak 64 chips off).
     - high
     - The mark lasts one cycle, with stream_valid, and both tags are
       compared with start_seq in the cycle in which the core uses them.
     - ``block_start_tag_tb``: two STARTs 0 to 40 cycles apart and STARTs 100
       to 220 ns after a block's last sample, each peak against REF_SAMPLE.
       Fails 4 of 41 and 8 of 31 points on release 2.2's RTL.
     - pass
   * - D2
     - rst_smp_n alone cleared the core side of the sample crossing at any
       point of a clk_core cycle, and registers that only rst_core_n clears
       read it. At the edge nearest the fall the search state could go idle
       while track_stop stayed 0, and the track loop ran on and sent epoch
       records, or SAMPLE_LOST was dropped.
     - high
     - ``reset_sync_shared``: rst_smp_n passes two flops in clk_core, so the
       clear asserts just after an edge and every reader sees it at the next
       one. rst_core_n still clears at once.
     - ``block_reset_split_tb`` (one reader held at its old value for the
       first edge after the fall; 11 of 17 cases fail on release 2.2's RTL)
       and ``make reset-reach`` (211 violations on release 2.2's RTL).
     - pass
   * - D3
     - hresetn alone cleared the bridge's request synchronizer and
       command_seen through different leaves of its network. An edge between
       the two clears decoded a command (cmd_start after an odd number of
       commands) or a read that nobody wrote.
     - high
     - As D2, with hresetn into the bridge's synchronizer.
     - ``block_reset_split_tb`` (14 of 21 cases fail on release 2.2's RTL)
       and ``make reset-reach`` (34 violations).
     - pass
   * - D4
     - With the clear on an edge, hresetn also clears the request toggles in
       hclk at once, and a cleared toggle can pass its synchronizer up to an
       edge ahead of the core's clear and be decoded as a command.
     - high
     - A third request flop before the decode. The SDC bounds hresetn and
       rst_smp_n into clk_core to one period, so the core's clear is at most
       an edge behind; the sample crossing's event registers give the same
       edge there.
     - ``block_reset_split_tb`` with the synchronizer's first stage held; it
       fails with the third flop taken out.
     - pass
   * - D5
     - A command already in the synchronizer can still be decoded in the
       edges after hresetn falls, while the hclk-side held bits and settings
       loaded on a decode of bus_state, which can pass through
       BUS_COMMAND_DATA while hresetn clears it.
     - medium
     - The held data loads on flags that are high exactly in
       BUS_COMMAND_DATA and BUS_READ_START, which hresetn can only clear.
     - ``block_reset_split_tb``, hresetn at ten points during a COMMAND write
       with another command on the bus. This is zero-delay and does not
       model the decode's glitch; the mend rests on the flags' structure.
     - pass

Mutants the testbench cannot reach
----------------------------------

The sign-off command's mutants check leaves the survivors below. Most of them
change logic whose effect never reaches an output for any input that the
interface specification allows, or, for the statistics counter, only after
far more traffic than a run can simulate. They stay listed as survivors.

On the release 2.4 RTL the check caught 27 of 30 mutants of the whole draw
and 17 of 20 of the control draw in both configurations, and six survived.
Mutants 10, 11, 91 and 94 make the same change to the same code as survivors
of release 2.0, and the clock gates leave their reasons as they were. Mutants
102 (new in release 2.1) and 13 (new in release 2.3) can be seen at the
registers. The locked testbench misses them, and a unit bench catches each.
The number, draw and line of each row are those of the release 2.4 draw. The
last four rows are release 2.0 survivors that these draws did not pick.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the testbench misses it
   * - 10 (all), ``rngcorr.sv`` line 228: the retiming flop of the ``code``
       gate enable is never reset
     - The flop drives only the ``code`` gate. Without its reset, a core reset
       that starts during a search leaves the gate open, so the generator,
       the feeder and the code bank are clocked while they are held in reset,
       and they see one more edge after the release before the flop loads the
       enable again. At that edge the generator is idle with its start,
       advance and write acknowledge low, and the feeder changes only its read
       register and its active index.
       The read register is loaded again at every edge before a shadow load
       uses it, and the index is set by the next hand-over. The code bank sees
       no enable. A random start before the first reset gives the same case.
   * - 11 (all), ``range_out.sv`` line 31: ``fill[0]`` stuck at 0 in the
       room check of the epoch record
     - The check then differs only when a peak record and an epoch record
       are made in the same cycle with three records in the FIFO. Peak
       records are made in search and epoch records in tracking. Tracking
       starts at block B_end + 3, long after the peak record that started it,
       and a START, STOP or sample reset ends it with no epoch after the cycle
       of the stop, while the next peak record needs a whole dwell of the new
       search. The two records never meet.
   * - 91 (control), ``search_ctrl.sv`` line 403: the constant of
       ``handover`` in the branch that drops a replay inverted, so a hand-over
       follows every dropped replay
     - The hand-over reaches only the feeder's active engine. A replay is
       never issued in the cycle of a drop, and every replay makes its own
       hand-over in its third cycle. That rewrites the active window and
       index before the replay's first sample reaches the array, where every
       lane reloads its tap line from the shadow line and the active chip, so
       the extra hand-over is always overwritten unused.
   * - 94 (control), ``search_ctrl.sv`` line 253: ``end_now`` stuck at 0 in
       ``accept_block``
     - A block that becomes ready in the cycle of a START, a STOP or the loss
       of the sample side is then accepted, and the command clears it in the
       same cycle. What is left (the block counters, the block timer, the
       pending half and one advance of the code generator) is written again
       or reset by the next START before it is read. OVERRUN is the only
       output it could change, but at 140 MHz a block's ten replays end about
       420 cycles before the next block is ready (2,566 of 2,987 cycles), and
       about 847 cycles before it at 160 MHz, so no block is accepted while
       replays run. On a slowed core clock the
       flag would differ only for a command in the very cycle in which the
       block becomes ready, and the specification leaves the order of the two
       open.
   * - 102 (control), ``search_ctrl.sv`` line 227: ``end_now`` stuck at 0
       in ``dump_start``
     - A replay's dump is triggered at the edge that ends the cycle in which
       its last sample stands two stages ahead of the band registers
       (``ahead_complete``). A START, a STOP or the loss of the sample side
       taken at that same edge cancels the dump, and with the mutant the dump
       runs anyway. After a STOP or the loss of the sample side the replay's
       window is then written and STAT_REPLAYS and STAT_UPDATES count it.
       After a START the statistics are cleared in the same edge, and only
       the bank words differ until the new search's first sweep writes them.
       The trigger comes once in a replay of 256 cycles, and no command of the
       locked testbench lands on it. The unit bench ``mutant_stop_dump_tb``
       holds hclk once, so that a STOP reaches the core in each of the seven
       cycles from three before to three after the trigger of replay 3's
       dump. We applied the mutant by hand to a copy of the RTL. The bench
       then fails in the trigger's own cycle alone, with STAT_REPLAYS 4
       instead of 3, STAT_UPDATES 192 instead of 144 and the 48 words of
       window 3 written, at 6.25 ns and at 7.14 ns. It passes on the RTL.
       The sign-off draw counts only the top testbench, so the mutant stays a
       survivor.
   * - 13 (all), ``reset_sync_shared.sv`` line 24:
       ``u_core_xing_reset.stage1`` stuck at 1
     - rst_smp_n alone then never clears the core side of the sample
       crossing, and the search or track still ends, because the sample
       side's alive level falls. The core keeps its START sequence while the
       sample side's copy is cleared, so when the sample side comes back it
       takes the difference for a START and marks a reference sample, and
       REF_SAMPLE changes with the block idle. The locked testbench reads
       REF_SAMPLE only after a START. The unit bench ``block_reset_split_tb``
       reads it across every rst_smp_n case after one, two and three STARTs,
       and all 20 cases fail on a copy of the RTL with the mutant, at 6.25 ns
       and at 7.14 ns. After a multiple of four STARTs the sequence is back to
       0 and the mutant does not show.
   * - ``track_loop``: the case match for ``ARM_REDUCE`` inverted in the
       logic of ``start_int``
     - ``start_int`` then follows the reduced start phase in every arm state
       but ``ARM_REDUCE`` instead of in that state alone. The reduced phase
       comes from ``start_folded``, which changes only in ``ARM_FOLD``, and
       the only reader of ``start_int`` is ``ARM_MAP``, which follows the 18
       cycles of ``ARM_JUMP``. Both therefore hold the same value at
       ``ARM_MAP``, and a stop or a new arm starts again from ``ARM_SUM``.
   * - ``track_loop``: ``stage2`` inverted as the condition that loads
       ``previous_i``
     - ``previous_i`` then takes ``stage_i`` in every cycle without a stage-2
       sample instead of in the stage-2 cycle. ``stage_i`` changes only when a
       sample enters stage 2, and samples arrive about 11 clk_core cycles
       apart (the assertion ``sample_spacing`` holds that none enters while the
       one before is in stages 1 to 6). ``previous_i`` therefore still holds
       the previous sample's I when the next sample reaches stage 2.
   * - ``search_ctrl``: ``replays_left[1]`` inverted at the flop output
     - The flop holds its value between writes, so with bit 1 inverted at its
       output it flips that bit in every cycle in which it is not written.
       ``replays_left`` is written at each issue and read only when the
       replay timer of that replay reaches 255. The timer runs from 0 with no
       stall, so the read comes after 255 hold cycles, an odd number, and
       sees the value written. A dropped replay is not read, and the next
       issue writes the count again.
   * - ``search_ctrl``: ``updates_high[11]`` stuck at 0
     - This is bit 27 of STAT_UPDATES, which is first set after 2^27
       updates. At N = 48 that takes about 2.8 million replays, or six
       seconds of samples, which no run can simulate in its time.
       Preloading the counter just below the carry does not help either. A
       force on ``u_search_ctrl.updates_high`` and ``updates_low`` after START
       catches the mutant on the RTL, but the testbench must not reach inside
       the design, and the mutant and netlist runs build it against a
       flattened netlist in which the counter has no name, so the testbench
       no longer elaborates there.

The dump gate mutant and where the bus reads fall
-------------------------------------------------

The mutants check draws ``u_gate_dump0`` with clk_core inverted at the cell's
CLK pin. On the current RTL it is mutant 15 in both configurations, a
survivor at 6.25 ns (run mut160) and caught by run acquire_busy at 7.14 ns
(run mut140, as in signoff11). The cell's latch is then open while clk_core
is high and the gate passes the falling edge, so an enable that would pass
the rising edge at t passes the falling edge at t - T/2. Bank 0's dump logic
and its bank get the same edges as before, each half a period early. We
applied the mutant by hand to a copy of the RTL and traced run acquire_busy
(case acquire, seed 2) of the locked testbench at both periods. All 1,665
bank 0 accesses at 6.25 ns (1,663 at 7.14 ns) keep their order, address,
enables and write data, and come 3.125 ns (3.570 ns) early. The bank's 512
writes are unchanged, and so is the final bank compare.

The contents cannot change because everything the dump logic samples comes
from rising-edge flops and holds for the whole cycle: the step, base and
first-sweep copies on the ungated clock, the dump chain, which holds each
value for two steps, and the peak and readback requests. A falling edge in
mid-cycle sees what the next rising edge would, and the read-modify-write
pipeline moves together with the bank. Only the read register leaves the
shifted domain. The readback and the peak search load it three edges after
the edge that takes their request, and with the mutant they see the word
that the bank read for a request of the following cycle, if there was one.
The peak search reads back to back, so lane 0 offers the total of word a + 1
at word a (255 of 256 words, at either period). That can only move a peak
that lies in bank 0, and the acquire case's peak is h 1234 in bank 2.

A BANK_DATA read of bank 0 therefore goes wrong only when its slot is granted
in the cycle just before step 1 of a dump that reads, which is any dump but
those of a dwell's first sweep. There is one such cycle in each 256-cycle
replay of a reading sweep. At 7.14 ns the read of h 320 (word 40) was granted
in the cycle ending at 471,673.911 ns (clk_core cycle 66,060 of the run), and
step 1 of the dump with base 18 followed. The bank read word 40 at
471,677.481 ns and word 23 at 471,684.621 ns, and the readback at
471,695.331 ns returned 449, the total of word 23, instead of 2,259. The read
of h 1672 at cycle 75,023 returned 4,146 from word 203 in the same way. At
6.25 ns the same seed grants its 103 bank 0 reads during the search
elsewhere, the nearest two cycles before a step 1, where the read register
still holds the right word when the readback loads it.

The period therefore decides only which cycle of its replay each read falls
in. The bus reads are paced by hclk and the handshake into clk_core, the
replays by block arrival and fixed cycle counts, and a different core period
moves every read. Neither the sample clock nor the simulator's event order
plays a part, since the shifted edges lie half a period from every clk_core
edge. Over seeds 1 to 16 of the same run the mutant was caught at 6.25 ns
with seeds 1, 10 and 14 and at 7.14 ns with seeds 2, 10 and 11, and in each
of the 32 runs the number of failed reads equals the number of bank 0 reads
granted just before a reading step 1. With about 110 bank 0 reads in a
search and half the replays reading, about 0.2 such reads are expected per
run, so the locked run catches the mutant about one time in five at either
period. The sign-off's own mutated build gives the same results for seed 2
at both periods and for seeds 1, 10 and 14 at 6.25 ns.

The unit bench ``gate_enable_tb``, which watches bank 0's dump clock against
the dump's first step and last write, fails on the mutant with 158 of 386
checks and passes without it. The sign-off draw counts only the top
testbench, so the mutant stays a survivor of the 160 MHz configuration.
