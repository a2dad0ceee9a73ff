Placement at 32 channel ends
============================

The RTL went back to the planned 32 channel ends (see the cell-count record),
and the local-in interface between the channel-end unit and the switch became
registered. The chip was built again from synthesis by ``make place`` at
commit 9d9d73e::

    floorplan: 5880 flops, cell area 691484 um2 (scan), macros 1226369 um2, with halos 1495612 um2
    floorplan: WARNING the core needs a die of 2530 um, larger than the pad ring's 2400 um
    floorplan: core 1680.96 x 1682.10 um at (424.80, 427.14), die 2530 um, ring inner 1890 um
    floorplan: utilization 51.92% of 1331931 um2 free

At 52% utilization the core is 1681 um square. With the 100 um margin for
the ring and pad straps, the die is 2530 um. The chip is therefore
core-limited rather than pad-limited as planned, and the pad ring is spread
with I/O fillers.

Setup is met at the slow corner in ``func`` with ideal clocks, 5% derates and
0.3 ns uncertainty (WNS 0.00 ns, TNS 0). Hold reads -0.93 ns on SRAM address
pins before the clock tree, and is left to the stage after the tree. The
global route of the report stage overflows in 113 places, nearly all along
SRAM pin edges (Metal4 53, Metal2 36).

==========================  ===============  ===============
Placed, slow, func           flow-07 (20)     flow-08 (32)
==========================  ===============  ===============
Flops                        4812             5880
Cell area with scan (um2)    552764           691484
Core side (um)               1599             1681
Die (um)                     2450             2530
WNS (ns)                     +0.016           0.000
Global-route overflow        700              113
==========================  ===============  ===============

The floorplan check, the constraint check (every object found, check_setup
clean), the early sign-off run and the four-state reset simulation of the
synthesized netlist passed on this build. The ``shift`` mode report was not
rerun.
