Run revb-02: revision B with ECO 3
==================================

Run revb-02 builds revision B from the RTL with the patches of ECO 1, ECO 2 and ECO 3 (``make revb-views ROUTE_ANYWAY=1``, 8 threads), from an empty build folder, started at 16:22 UTC from the RTL of commit f48028c. Its first placement failed the spare check, and the run was stopped in routing at 17:20 and started again from the floorplan with the reach step of design review DR-45. Revision A's stages were built beside it from 17:06 (``make eco2-views``), so that the ECO 2 layout that revision B is compared with exists for a later sign-off run.

Stages
------

Each stage's start is the time its input hash file was written, and its time runs to the last file that it wrote.

================  ==========================  ===========================================================
Stage             Start, time                 Figures (the flow's own, slow corner)
================  ==========================  ===========================================================
synth             16:22, 0.8 min              29,189 cells in the synthesis report
floorplan, pdn    16:23, 0.1 min
place             16:23, 9.0 min              first placement: farthest placed logic cell 411.0 um from its nearest spare group (``make spares-placed`` fails, limit 400 um)
place (again)     17:21, 6.6 min              spares 1,080 logic cells and 72 registers in 32 clusters and 4 groups, 4 reach moves; farthest placed logic cell 336.1 um from its nearest group; chains 1409+106, 1409+106, 1408+107, 1408+107
cts               17:28, running
================  ==========================  ===========================================================

The first placement's tree stage gave ``core_clk`` 2.532 to 2.960 ns, skew 0.428 ns, and its global route no overflow on any layer, with setup at -1.529 ns before the global route's repair and +0.013 ns after it.

Not done at this record's commit: the rest of the stages, the sign-off run of level ``kittiwake_b`` and its own checks on the layout.
