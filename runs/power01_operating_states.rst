power01: power of each operating state on release 1.0's layout
===============================================================

``make power-states`` on route06 (release 1.0, no spare cells), 4 threads,
about 9 minutes. Every state check passed and every window annotated all
189,656 pins:

    search: 20 replays, 960 updates in the window; peak record 500007ff00008259
    track: 8 epochs in the window (case 8), 14 records so far
    power search typ: 52.05 mW, 189656 of 189656 pins annotated
    power track typ: 19.72 mW, 189656 of 189656 pins annotated
    power track_open typ: 60.70 mW, 189656 of 189656 pins annotated
    power idle typ: 19.45 mW, 189656 of 189656 pins annotated
    power shift typ: 28.44 mW, 189656 of 189656 pins annotated

=========================  ============  =========
State                      Typical (mW)  Slow (mW)
=========================  ============  =========
Search                     52.05         42.23
Tracking, gates closed     19.72         15.83
Tracking, gates held open  60.70         49.01
Idle after reset           19.45         15.62
Scan shift, 25 MHz         28.44         23.90
=========================  ============  =========

The gates save 40.99 mW in tracking at typical (68% of the gates-open
figure). Tracking costs 0.27 mW over idle; nearly all of its power is the
ungated clock network and the ungated flops' clock pins.

The script was seen to fail on a case that never reaches tracking (six
failures, STATUS 0 instead of 2 and no epochs), on a netlist with one gate's
enable tied high ("regional gate 3 passed 5976 edges in tracking"), on a
wrong chain length, on a window past the end of the dump ("annotates 0 of
189656 pins") and on missing inputs. A trial on the spare-cell layout (idle
and tracking only) first failed on the spare flops, whose tied clock pins
reach no clock; they now count under Other. The release figures come from
the sign-off run of release 1.1.

Not counted: glitch power (zero-delay simulation). The SRAM figures rest on
their Liberty tables alone and the slow corner's capacitance on the nominal
extraction scaled by 1.12, so both are estimates.
