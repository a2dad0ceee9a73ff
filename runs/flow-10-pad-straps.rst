Pad straps against the TopMetal2 stripes
========================================

The project's TopMetal2 check (``scripts/check_tm2_spacing.py``) on the
flow-08 power grid found two shorts::

    short VDD with VSS at (359.800, 799.640) - (414.800, 804.640)
    short VDD with VSS at (2115.760, 1799.640) - (2170.760, 1800.500)
    TM2 SPACING FAIL: 0 spacing violations and 2 shorts on TopMetal2

The TopMetal2 stripes of the core run out to the core ring. The east and
west pad straps are drawn on TopMetal2 over the TopMetal1 ring and are 65 um
wide, so each crosses the end of a stripe of the other net. Before drawing
each such strap, ``flow/pdn.tcl`` now cuts the stripe ends of the other net,
and their TopVia2 cuts, back to 5 um short of the strap. The stripes keep
their connection to the TopMetal1 straps inside the core. After the change,
the grid script and the check read::

    pdn: 10 pad straps
    TM2 SPACING PASS: 857 TopMetal2 wiring shapes, no pair closer than 5.0 um beside a wide line

The rebuilt placement (in a separate build folder) passed the floorplan
check with its supply connectivity, the constraint checks and the early
sign-off run. IR drop was not measured again after the cut.
