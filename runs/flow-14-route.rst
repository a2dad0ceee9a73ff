First detailed route at full size
=================================

``make route`` took the floorplan of run flow-12, with the clock gates beside
their tree buffers (flow-13) and the channel ends at the core edge kept free,
from synthesis through detailed routing.

After the tree the core clock missed its insertion limit by 0.16 ns and met
its skew limit on placement parasitics. Setup held, and hold missed by
less than 0.11 ns after repair::

    clock core_clk: 5515 sinks, insertion 3.148 to 3.662 ns, mean 3.289, skew 0.514, slew 0.211
    cts slow: setup WNS 0.020 ns, hold WNS -0.106 ns
    cts fast: setup WNS 4.709 ns, hold WNS -0.017 ns
    shift slow: setup WNS 15.670 ns, hold WNS -0.079 ns

Global routing ended with no overflow. Timing on the global routes read as
follows, before and after repair on their parasitics::

    global_route slow: setup WNS -1.625 ns, hold WNS -0.158 ns
    global_route_repaired slow: setup WNS -0.009 ns, hold WNS 0.013 ns
    global_route_repaired fast: setup WNS 4.697 ns, hold WNS -0.220 ns
    clock core_clk: 5515 sinks, insertion 3.104 to 4.235 ns, mean 3.246, skew 1.132, slew 0.749

Setup repair took 393 iterations to bring -1.625 ns to -0.009 ns. The clock
lost its balance on the routed wires, as in runs flow-11 to flow-13, and the
core clock misses both of its limits. The fast-corner hold miss of 0.220 ns
was left by repair and was not traced. The gate of the route stage let
detailed routing start with it, because it reads the worst hold slack of one
corner only. That is a weakness of the gate.

Antenna repair on the global routes found 66 violations, 4, 1 and then none.
The first detailed route (8 threads, 50 minutes) ended with no router
violation. The antenna check on its wires then sent the stage to a second
repair and an incremental route, which also ended with no violation. The
stage then stopped on a Tcl error at the database save ("invalid command
name check]"), whose cause was not found, and the routed database was lost.
The stage now saves the database after each detailed route, before any
check.

The detailed route was repeated from the saved global-route database by the
same steps (global route again, antenna repair, fillers, detailed route).
Global route again read setup -0.150 ns and hold -0.243 ns at the slow
corner, and hold -0.401 ns at the fast corner. This is worse than the first
global route after repair, which was not explained. The detailed route ran
35 minutes on 8 threads and again ended with no router violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 7 net violations.
    [INFO ANT-0001] Found 8 pin violations.

The antenna check on its wires sent the stage into a second antenna repair and
an incremental route, which had not finished when this record was written.
The picture runs/layout-routed.png is this routed database before that
second repair.

The finish stage, run on a copy of that database in a separate folder,
extracted parasitics with the PDK rules and timed the chip in the flow's own
session::

    clock core_clk: 5515 sinks, insertion 1.887 to 2.439 ns, mean 2.211, skew 0.553, slew 0.055
    clock link_clk: 390 sinks, insertion 1.657 to 2.225 ns, mean 2.018, skew 0.567, slew 0.051
    final slow: setup WNS 1.170 ns, hold WNS -0.664 ns
    final fast: setup WNS 4.756 ns, hold WNS -0.388 ns
    finish: WARNING 0 router markers, 7 antenna nets, 61 nets without wires

On extracted parasitics the clock is faster and better balanced, by over a
nanosecond, than the placement and global-route models said. Setup has
1.17 ns to spare, while hold misses. These are the figures of the flow, not
of sign-off. The clock script of the project on the same database, at the
slow corner with the derates of the SDC, reads::

    core_clk insertion from u_pad_core_clk/pad: 2.619 to 3.334 ns, limit 3.5 ns
    core_clk skew: 0.715 ns, limit 0.6 ns
    worst link clock to output: 9.076 ns
    CLOCK REPORT FAIL: core_clk skew 0.715 ns

``signoff`` has not judged this database. The 61 nets without wires were
chip pins on their pads, whose nets also reach the bond pad. The open-net
check now skips those too, and reads no open net on the same database.

==============================  ==============  ==============  ==============
Slow corner, func               after the tree   global route    extracted
==============================  ==============  ==============  ==============
Setup WNS (ns)                   +0.020          -0.009          +1.170
Hold WNS (ns)                    -0.106          +0.013          -0.664
core_clk insertion (ns)          3.15-3.66       3.10-4.24       1.89-2.44
core_clk skew (ns)               0.514           1.132           0.553
==============================  ==============  ==============  ==============

Apart from the finish stage on the copy above, the GDS, the hand-off views and
the sign-off run with every check were not run on this chip.
