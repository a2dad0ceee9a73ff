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
cts               17:28, 3.7 min
hold              17:31, 0.7 min
route             17:32, 82 min               no overflow at global route; detailed routing 17,043 violations after its first pass, 0 at its end
eco_func          18:54, 31 min               clock rounds: ``core_clk`` 2.456 to 3.176 ns, skew 0.720 ns
eco_shift         19:25, 7 min
eco               19:32, 81 min               clock round: 2.798 to 3.664 ns, skew 0.866 ns
eco_final         20:53, 8 min
finish, gds       21:01, 8 min
views             21:09, 1 min
================  ==========================  ===========================================================

The first placement's tree stage gave ``core_clk`` 2.532 to 2.960 ns, skew 0.428 ns, and its global route no overflow on any layer, with setup at -1.529 ns before the global route's repair and +0.013 ns after it. Revision A's Release 1.1 stages beside it took 63 min to route, 26, 7 and 47 min for the first three repair stages, and ECO 1 was built by 20:36. This machine routed about twice as fast as the one of run release-20.

Sign-off
--------

``make signoff-level LEVEL=kittiwake_b`` with revision B's settings, ``SIGNOFF_RECORD=1`` and 12 threads for ``signoff run``, at commit 05461be with the RTL of the layout unchanged:

``SIGNOFF FAIL kittiwake_b``, 23 checks passed (DRC with density, LVS, equivalence, the RTL comparison, all 24 gate-level runs, power, IR, antenna, placement, grid, macros), failed on crossings, parasitics, slack, clocks and electrical, open on routing (its tool row). Power on the workload 48.4 mW at the slow corner, of which the spares 0.21 mW (0.43%). The project's grid check at 1.25 times that power: VDD drop 0.24%, VSS 0.21%, passing.

Own checks on the finished layout: the floorplan check, four-state, scan flush (four chains of 1515), TopMetal2 spacing, clock slew at every tree pin (SDC limit), signal layers, the directed runs (``overlap``, ``local-in-wait``, ``grant_cut``), ``link-credit-reset``, ``wake-latency`` (6 core cycles), the turn proof and ``compare-revisions`` (die outline, chip pins, pad ring, macros and grid above Metal1 equal to this session's rebuild of revision A's ECO 2 layout) pass with their fault cases. The directed runs first failed in that make because the bench rule added the copy's folder twice to the RTL file names of revision B's design description. That rule is mended, and the five runs passed when run again on the same sources. These fail:

- ``clock-report``: ``core_clk`` insertion 2.765 to 3.733 ns against the limit of 3.5 ns and the aim of 3.2 ns, skew 0.968 ns against 0.6 ns and the aim of 0.45 ns. The latest sink is ``u_core.u_link_e.u_transmitter.g_entry[7].entry_token[7]``. The flow's own report had the latest sink at 2.954 ns after routing. Each clock round of the repair stages raised it (3.176 ns after ``eco_func``, 3.664 ns after ``eco``), so the rounds that balance early sinks below a ceiling taken from the latest sink also delay the latest sinks, here more than in the earlier trial of run release-20 (3.156 ns, skew 0.433 ns after ``eco``). The cause inside the rounds was not traced.
- ``board-slew``: ``u_pad_test_mode/p2c`` 1.07 ns against 1.0 ns at the slow corner in both modes.
- ``spares``: three findings on the finished layout, the first a member of cluster ``spare_29`` 85.8 um from its centroid against 60 um, which the repair stages' legalization moved. The check passes on the placement (reach 336.1 um).

The sign-off items that fail, besides the two 'tool:' rows: parasitics (the tie net ``spare_28_tie_low_7_net`` has no parasitics at any corner), fanout (two ``core_clk`` leaf buffers drive 9 pins against 8, from the tree stage on), hold (func output hold at the fast corner -0.011 ns on ``link_s_out_data[1]``, shift hold at the fast corner -0.002 ns into link E's read pointer synchronizer), clock pin slew (171.1 ps against 150 ps at the typical corner on the clock pin of a write pointer synchronizer in link E's receiver), and crossings. The crossings item listed the top bit of link W's receive write pointer, which synthesis merged with its Gray copy. ``signoff/kittiwake_b.toml`` now lists it as it lists the read pointer's, and ``signoff run --only crossings`` then passes. Each of the others stands in ``signoff/pending`` with its figure.

Not done: a second layout of revision B that mends these, and the power share of the spares, which needs the instance power of a passing power run.
