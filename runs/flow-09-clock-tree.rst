Clock trees and global route at 32 channel ends
===============================================

``make route`` took the flow-08 placement (commit 9d9d73e, with the lockup
latch nets renamed) through the clock trees, shift-mode hold repair and
global routing. It stopped at the global-route overflow check::

    clock core_clk: 5515 sinks, insertion 2.024 to 3.511 ns, mean 3.048, skew 1.488, slew 0.241, 17 SRAM pins 2.968 to 3.283
    cts: core_clk misses its limits of 3.50 ns insertion and 0.60 ns skew
    clock link_clk: 390 sinks, insertion 2.740 to 3.052 ns, mean 2.895, skew 0.313, slew 0.196, 4 SRAM pins 2.740 to 2.988
    cts slow: setup WNS 0.060 ns, hold WNS -0.097 ns
    cts fast: setup WNS 4.723 ns, hold WNS 0.013 ns
    shift slow: setup WNS 15.714 ns, hold WNS 0.029 ns
    shift fast: setup WNS 18.709 ns, hold WNS 0.040 ns
    route: 83 pin cells of zero capacity, 30 overflowing cells
    Error: route.tcl, 49 route: global route overflows in 30 cells

The link clock tree meets its balance, but the core clock does not. Its
earliest sinks arrive at 2.02 ns and its latest at 3.51 ns, a spread of
1.49 ns against 0.6 ns, and the latest is 11 ps over the 3.5 ns insertion
limit. The balancing rounds lowered the spread only from 1.52 to 1.49 ns, so
the early branches need delay added near their leaves rather than more
rounds. At 20 channel ends the tree read 0.48 ns on the scratch placement (backend-01). The
likely cause is the larger channel-end block, which spreads across the
north-east quarter. This has not been traced.

Setup holds after the tree at both corners in both modes. Hold is met at the
fast corner and misses by 97 ps at the slow corner in ``func``, after 435 hold
buffers.

Global routing used 14.7% of the capacity and left 30 overflowing cells. The
flow treats overflow as a stop, so timing at global route was not reported
and detailed routing was not started. Because the SRAM rows block vertical
routes (DR-23), timing at global route is expected to miss as it did at 20
channel ends (-5.1 ns).

==========================  ===============  ===============
After the tree, slow         20 ends          32 ends
==========================  ===============  ===============
core_clk insertion (ns)      2.91 to 3.37     2.02 to 3.51
core_clk skew (ns)           0.46             1.49
link_clk skew (ns)           0.28             0.31
Setup WNS func (ns)          +0.033           +0.060
Hold WNS func (ns)           -0.098           -0.097
Global-route overflow        0                30
==========================  ===============  ===============
