First placement of the full chip
================================

The RTL of 4812 flops synthesizes to about 23,500 cells and 0.553 mm2 of
cells with every flop counted as a scan flop. At 52% utilization the core is
about 1600 um square. With the 100 um margin for the core ring and pad straps,
the die grows from the pad-limited 2400 um to 2450 um. The macros of the upper
and right halves keep their planned distance to the top and right core edges,
and the channels between the two halves widen by about 50 um::

    floorplan: core 1599.36 x 1602.72 um at (425.76, 427.14), die 2450 um
    floorplan: utilization 51.69% of 1069344 um2 free

Setup is met in both modes at the slow corner with 5% derates and ideal
clocks (func WNS +0.016 ns after repair, shift met). The four scan chains hold
1203 flops each, and each has one lockup latch into the link domain.

Global routing used 15.1% of the Metal1 to Metal5 capacity. Its overflow
(700 in total) lies almost all in a band along the 64x64 destination table.
The 784 um pin edge of that macro carries about 400 signal pins, and more
than 200 of them are BIST and mask inputs tied to constants. Of the 667
reported regions, 568 have zero capacity. They are pin-access points at the
edge of the macro rather than crowding, but the router still needed
15 minutes and 33 extra iterations. Fewer tied pins on that macro, or ties
shared between neighbouring pins, would ease it.

==================  ===========  ==========
Placed, slow         func         shift
==================  ===========  ==========
WNS (ns)             +0.016       met
TNS (ns)             0.0          0.0
Worst hold (ns)      -0.95        -0.42
==================  ===========  ==========

Hold misses are SRAM address pins (0.68 ns hold) and are left for repair
after the clock tree. Routing, DRC and IR drop were not run.
