place01: first floorplan and placement at full size
====================================================

First run of the floorplan and placement scripts on a full-size netlist
(N = 64, the RTL before its first commit, scan swapped after the floorplan and
ten chains stitched by location). Slow corner, ideal clocks, functional SDC.

Outline and utilization
-----------------------

The scan swap changed 9,191 flops to their scan twins and added 133,409 um2.
Sized after the swap, the die came out at 2,228.64 x 1,391.04 um (1.602:1)
with a core of 2,188.32 x 1,353.24 um at 52.0% (954,520 um2 of cells and
585,355 um2 of SRAM).

=====================  =========
Region (R4)            Util %
=====================  =========
West logic             37.2
Sample and code logic  24.5
Array                  48.6
Dump strip             41.6
Bank channels          31.9 to 37.5
=====================  =========

No region is above 70%.

Timing
------

With the flops at the SRAM inputs and outputs both held in the bank channels
the worst setup slack was -1.553 ns. Holding only the flops that capture the
SRAM outputs gave::

    tns max 0.000
    wns max 0.000
    worst slack max 0.115

The worst path ran from ``u_search_ctrl.dump_write_mode`` to
``u_acc_bank[1].u_dump.bank_din[31]``, the 32-bit read-modify-write sum, which
crosses from the control logic in the west to the bank strip in the east in
one cycle. The reset tree's recovery path had 1.19 ns.

Hold at the SRAM inputs (R9), ideal clocks::

    slow: 471 SRAM input pins timed, 319 miss hold, worst -0.654 ns, 90.26 ns in all
    fast: 471 SRAM input pins timed, 332 miss hold, worst -0.271 ns, 39.35 ns in all

This agrees with the review's estimate of about 440 delay cells, which the
channels have room for.

What followed
-------------

- ``dump_rmw`` registers its sum and keeps local copies of the write mode and
  base, so that no control path crosses the die in one cycle.
- The layout scripts read the technology LEF that sign-off reads, after the
  early sign-off run stopped on a via rule that only the kit's copy has.
- Metal5 straps over the logic were left out of the grid: they run parallel to
  the Metal1 rails and the grid generator could not place the rails' via
  stacks under them. The TopMetal1 straps reach the rails by stacked vias.
