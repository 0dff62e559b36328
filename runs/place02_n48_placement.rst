place02: N = 48 through placement
=================================

Synthesis, floorplan and placement of the RTL at commit bf8782a with
CORRELATORS = 48, at 8 threads. Slow corner, ideal clocks, functional SDC.
The whole run took 65 s.

Synthesis (its own estimate, before placement)::

    cells                  43584
    buffers                1989
    registers              8496
    cell_area_um2          745379.7
    macro_area_um2         585355.2
    worst_slack_ns         -0.7698

Outline after the scan swap::

    outline: die 2166.24 x 1353.24 um (1.601:1), core 2125.92 x 1315.44 um
    utilization: cells 868791 um2, macros 585355 um2, 52.0% of the core

Placed timing::

    tns max 0.000
    wns max 0.000
    worst slack max 0.834

The worst clk_core paths are the energy sums of the tracking loop
(``early_i`` to ``early_energy``, +0.834 ns) and the dump sums
(``read_data`` to ``sum``, +0.850 ns). Synthesis's own estimate of -0.77 ns
was taken before repair and is not the placed figure.

=====================  =========
Region (R4)            Util %
=====================  =========
West logic             35.8
Sample and code logic  30.3
Array                  47.7
Dump strip             47.7
Bank channels          32.5 to 37.4
=====================  =========

Hold at the SRAM inputs (R9), ideal clocks::

    slow: 471 SRAM input pins timed, 337 miss hold, worst -0.645 ns, 92.76 ns in all
    fast: 471 SRAM input pins timed, 351 miss hold, worst -0.267 ns, 41.35 ns in all

The placed-design check passed in both modes (constraints match, no setup
gap, macros legal, supplies joined) and the floorplan check passed its 46
items. The picture (place02.png) shows the array placed as one mass: the
four bands that the plan aligns with the bank pairs are not imposed yet, and
that is the next floorplan change, together with hold repair at the SRAM
inputs after the clock tree.
