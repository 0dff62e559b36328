corr01: route20's timing in the flow and at sign-off
====================================================

Release 2.1's layout route20 was timed by the flow's own procedures and set
beside sign-off's timing of the same layout (run signoff13, both
configurations), endpoint by endpoint. ``make correlate`` runs
flow/correlate.tcl in the router once per configuration, with
CORE_PERIOD_NS at 6.25 and 7.14 ns. The script reads both modes through
``read_modes``, takes the parasitics from ``layout_parasitics`` as every stage
does, and writes each endpoint's worst slack in the four scenes.
flow/correlate.py pairs these with sign-off's endpoint list (sta.tsv), checks
every path of sign-off's setup.rpt and hold.rpt against that list, and writes
the tables below. The run was::

  make correlate THREADS=4 CORRELATE_DIR=build/corr01 \
    CORRELATE_DB=.../build/pnr/final.odb CORRELATE_SIGNOFF=.../build/signoff

At 4 threads the router took 19 s per configuration (reading, extraction and
all endpoints of four scenes), and the whole target took 57 s.

Sign-off's corners
------------------

By ``signoff help timing``, sign-off takes maximum RC at slow, minimum RC at
fast and a typical corner, with IHP's rules from the flow scripts' platform,
"about 11% from nominal". Its parasitics folder shows how. It extracts once,
with model 0 of the kit's rules file (IHP_rcx_patterns.rules, byte for byte
the rcx_patterns.rules that the flow names). Before the extraction it sets
the resistance of every cut layer to the LEF's value:

======  =======  ==========  =======  =======
Cont    Via1-4   TopVia1     TopVia2  Metal
======  =======  ==========  =======  =======
22 ohm  20 ohm   4 ohm       2.2 ohm  rules
======  =======  ==========  =======  =======

It then writes the same network three times, and only the capacitance unit
differs: ``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical and ``0.88 PF`` at fast.
Every file has ``*R_UNIT 1 OHM``, so resistance is not scaled. Sign-off reads the
standard cells' Liberty from the flow scripts' platform (revision 0.1.3),
and the 256x64 SRAM from its own copy.

The flow's corners differ in three ways:

- ``layout_parasitics`` runs the router's extraction with the same rules at
  nominal capacitance, and both corners take that result.
- ``set_kit_parasitics`` sources the platform's setRC.tcl, which leaves the cut
  layers at 2 ohm (Via1 to Via4), 0.4 ohm and 0.22 ohm (TopVia1, TopVia2).
  That is a tenth of the LEF's values.
- The flow reads the kit's Liberty (revision 0.1.4). Its tables differ from
  0.1.3 in eleven cells: a21oi_1/2, a22oi_1, dfrbpq_1/2, nand4_1, nor4_2,
  o21ai_1, sdfrbp_1/2 and, at slow, sdfrbpq_2.

Worst slack
-----------

The table gives the worst slack in ns. Each difference is the flow's slack
less sign-off's, in ps. "Largest" is the largest difference over sign-off's
100 worst endpoints. "Shared" counts how many of sign-off's 200 worst
endpoints are also among the flow's 200 worst.

===========  ==========  =====  ========  ======  ==========  =======  ======
Config       Scene       Check  Sign-off  Flow    Difference  Largest  Shared
===========  ==========  =====  ========  ======  ==========  =======  ======
rngcorr_160  slow        setup  0.142     0.361   +219        +338     170
rngcorr_160  slow        hold   0.224     0.198   -26         -84      167
rngcorr_160  fast        hold   0.060     0.068   +8          +64      120
rngcorr_160  shift_slow  setup  19.348    19.283  -65         -106     199
rngcorr_160  shift_slow  hold   0.224     0.198   -26         -84      167
rngcorr_160  shift_fast  hold   0.060     0.068   +8          +64      120
rngcorr      slow        setup  1.005     1.224   +219        +338     170
===========  ==========  =====  ========  ======  ==========  =======  ======

The period only moves functional setup, so rngcorr's other rows equal
rngcorr_160's.

Sign-off's worst setup path is still dump_rmw 4's step copy into its
magnitude register (``0.1418 slack (MET)`` in its setup.rpt). The flow puts
that endpoint at +0.480 ns, so it is not among the flow's worst. The flow's
worst is another dump_rmw path (bank 5's mag[0] into sum[24]). The two modes'
hold ends are the same, and so are their figures. Release 2.2's target is
within 20 ps on the worst and on each of the 100 worst endpoints. Only fast
hold meets it on the worst endpoint, and no check meets it over all 100.

By path class
-------------

Path classes are decided by sign-off's startpoint and by the endpoint, with
the first rule that matches:

- scan: the endpoint is a flop's SCD or SCE pin, or either end is a scan_in,
  scan_out, scan_en or test_mode port
- ports: any other top-level port at either end
- SRAM reads: the path starts at an SRAM pin (``u_macro/``)
- SRAM inputs: the path ends at an SRAM pin
- dump and strip: either end is in ``u_acc_bank[n].u_dump``
- broadcast: the endpoint is in an array slice (``g_slice[n].u_slice``) and the
  startpoint is outside that slice
- control: the endpoint is in u_search_ctrl, u_track_loop, u_ahb_regs or
  u_peak_search, or is a regional gate's enable or its retiming register
- other: the rest (code generator and feeder, replay reader, result queue,
  sample capture, paths inside a slice)

The table covers sign-off's 200 worst endpoints of each check in rngcorr_160.
It gives the class's worst sign-off slack in ns. The differences, flow less
sign-off in ps, are at the class's worst slack, the mean and the largest.
rngcorr has the same differences.

==========  =====  ==============  ====  ======  ========  ====  =======
Scene       Check  Class           Ends  Worst   At worst  Mean  Largest
==========  =====  ==============  ====  ======  ========  ====  =======
slow        setup  SRAM reads      196   0.394   -30       -17   -34
slow        setup  dump and strip  2     0.142   +219      +102  +338
slow        setup  control         2     0.457   +186      +256  +327
slow        hold   SRAM inputs     146   0.224   -26       -40   -84
slow        hold   scan            54    0.291   -31       -19   -79
fast        hold   SRAM inputs     88    0.060   +8        +10   +28
fast        hold   scan            112   0.060   +10       +20   +70
shift_slow  setup  ports           195   19.348  -65       -23   +111
shift_slow  setup  scan            5     20.745  -15       -54   -117
==========  =====  ==============  ====  ======  ========  ====  =======

The two dump endpoints at slow setup pull apart. Bank 4's step copy into its
magnitude register reads +338 ps high in the flow, and bank 5's magnitude
into its sum (the flow's worst) reads 135 ps low. Which way a path
goes depends on the gate branches that it launches and captures on, so one
margin can't cover both.

The shift-mode hold rows equal the functional ones. Over every endpoint
(build/corr01/correlation.rst has that table too), the classes that reach the
200 worst only in part differ the most. At slow setup the largest differences
are +338 ps (dump and strip), +337 ps (control) and -309 ps (broadcast). At
slow hold the means are -202 ps (broadcast), -138 ps (dump and strip) and
-118 ps (control).

Where the differences come from
-------------------------------

We reran the dump in a trial copy of flow/correlate.tcl, which is not kept. It
changed one input at a time: the cut resistances set to the LEF's, sign-off's
Liberty, and sign-off's own SPEF files in place of the extraction. The table
gives the difference at sign-off's worst endpoint of each check, and the mean
over the class's endpoints among sign-off's 100 worst, in ps, rngcorr_160.

=========================================  ======  =======  ======  ======  ======
Flow's session with                        Setup   Setup    Setup   Fast    Fast
                                           worst   control  SRAM    hold    hold
                                                            reads   worst   scan
=========================================  ======  =======  ======  ======  ======
its own inputs                             +338    +256     -19     +8      +23
the LEF's cut resistances                  +325    +230     -14     -17     -24
sign-off's Liberty                         +419    +351     -12     +15     +45
sign-off's Liberty and cut resistances     +407    +329     -4      +10     +4
sign-off's Liberty and typical SPEF        +432    +348     -6      -13     -5
the kit's Liberty and sign-off's SPEFs     -82     -90      -9      -28     -29
sign-off's Liberty and SPEFs               +0      -0       -0      -0      -0
=========================================  ======  =======  ======  ======  ======

The typical SPEF (nominal capacitance) was read at both corners in its row.

With sign-off's Liberty and SPEFs the flow's session gives sign-off's slack
within 1 ps at the worst endpoint and over the 100 worst of every check.
Outside the 200 worst, two groups still differ.

- Output paths on clk_core ports differ by up to 160 ps (res_data,
  scan_out). The SDC places these by ``at_mean_arrival``. The flow reads the
  SDC before the extraction, so the reference is taken on wires that carry no
  parasitics yet.
- replay_settle and the replay and band gate enables differ by up to 0.23 ns
  at slow hold and 0.11 ns elsewhere. Their cause was not found.

How we read the differences:

- The scaling of capacitance by 1.12 at slow moves the setup of the long
  crossing paths the most. From sign-off's typical SPEF to its slow one,
  sign-off's worst endpoint loses 432 ps. That path is dump_rmw 4's step copy
  into the magnitude register, whose data path crosses from the rmw gate's
  region to the dump gate's. The control and broadcast classes behave the same
  way. Over every endpoint, slow hold on the dump, broadcast and control
  paths has 120 to 200 ps more slack (mean) at sign-off than in the flow.
  About half of that comes from the same scaling and the rest from the
  Liberty and the cut resistances, so the flow pads slow hold more than it
  needs to.
- The Liberty revision works the other way, by up to 82 ps on the worst setup
  endpoint and 20 to 30 ps on scan hold. If the flow took sign-off's
  capacitance scaling and kept the kit's Liberty, it would read sign-off's
  worst path 82 ps low, and 202 ps low at its worst among the 100. The flow and
  sign-off must read the same Liberty files.
- The cut resistances move setup by only 12 to 26 ps. They move fast hold by
  up to 47 ps, mostly on scan paths, so fast hold depends on them most.
- The router's extraction at nominal capacitance, with the LEF's cut
  resistances, comes within 25 ps of sign-off's typical SPEF at the worst
  setup endpoint.

This sets the order of work for step 2. First, the per-scene capacitance
scaling in ``layout_parasitics`` and in every estimate, because it moves the
worst setup by 430 ps and slow hold by 70 to 100 ps. Second, the same Liberty
files as sign-off, because without them the fix leaves an error of 80 to
200 ps on the dump and control paths. Third, the LEF's cut resistances in
every extraction (after setRC.tcl the session's cut layers hold its via
values), because of fast hold. Fourth, reading the SDC after the parasitics, because of the port paths.
correlate.tcl calls ``layout_parasitics`` and ``read_modes`` unchanged, so
``make correlate`` measures each of these steps as it lands.

Not checked
-----------

Setup at fast and the typical corner were not compared. The classes use
sign-off's startpoint, which can differ from the flow's for the same endpoint.
The trial rows are for rngcorr_160 only. The residual differences on the
replay_settle and gate-enable paths were not diagnosed. correlate.py was seen
to fail (exit 1) in five cases:

- a missing hold.rpt
- a flow row cut short (``unparsed line``)
- a line added to a setup.rpt
- a renamed endpoint (``1 endpoints not paired``)
- an sta.tsv cut short (``no end record``)
