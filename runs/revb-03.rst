Run revb-03: revision B with the final trim
===========================================

Run revb-03 builds revision B from the RTL with the patches of ECO 1, ECO 2 and ECO 3 (``make revb-views``, 8 threads) from an empty build folder on a new machine, started at 14:43 UTC at commit 2cf9a7e, the commit that adds the three trim stages. Revision A's Release 1.1 stages, and then ECO 1 and ECO 2, were built beside it, so that ``compare-revisions`` has revision A's ECO 2 layout.

Cause
-----

In run revb-02 the repair stages' clock rounds raised the latest ``core_clk`` sink from 2.954 ns after routing to 3.664 ns. The sink arrivals of that database showed why. The rounds fitted delay cells at the head of short branches, and their legalization found no free site near the loads in the corner that the link E transmitter fills at 90 to 110% of its rows. Eleven delay cells stood 90 to 240 um from the pins that they were fitted for, and the wires to and from them added up to 0.5 ns to their branches. The next round then took its ceiling from those late sinks. The same legalizations spread three spare groups beyond the 60 um radius, and two leaf nets kept nine loads from the tree stage.

Fix
---

Three trim stages on the routed database (``flow/revb_trim.tcl``, Kittiwake-CLN specification, section Final trim) move the spread spare groups to free room, move the far delay cells back beside their loads, move registers with slow clock pins off trunk nets, split the leaf nets over the fanout limit, buffer the test mode pad's net, grow the delay cells of branches below the window in functional mode, add delay cells at hold endpoints under 0.05 ns and route the nets that the extraction finds open.

Stages
------

Each stage's start is the time its input hash file was written, and its time runs to the end of its log.

================  ==========================  ===========================================================
Stage             Start, time                 Figures (the flow's own, slow corner unless named)
================  ==========================  ===========================================================
synth             14:43, 1 min
floorplan, pdn    14:44, 0.1 min
place             14:44, 7 min                spares 1,080 logic cells and 72 registers in 32 clusters and 4 groups, 4 reach moves, farthest placed cell about 340 um from its nearest group
cts               14:51, 3 min                ``core_clk`` 2.532 to 2.960 ns, skew 0.428 ns
hold              14:54, 1 min
route             14:55, 87 min               setup +0.006 ns and hold (fast) -0.015 ns on the repaired global routes; detailed routing 0 violations
eco_func          16:22, 38 min               clock rounds: ``core_clk`` 2.456 to 3.176 ns, skew 0.720 ns
eco_shift         17:00, 8 min
eco               17:08, 77 min               clock round: 2.798 to 3.664 ns, skew 0.866 ns
eco_final         18:25, 6 min                setup +0.078 ns, hold (fast) -0.026 ns (``trim_before``)
eco_trim          18:31, 18 min               2.613 to 3.203 ns, skew 0.590 ns; setup +0.054 ns, hold (fast) +0.015 ns
eco_trim_shift    18:49, 6 min                shift hold (fast) -0.032 ns before, +0.052 ns after
eco_trim_final    18:55, 7 min                2.732 to 3.204 ns, skew 0.471 ns; setup +0.109 ns, hold (fast) +0.058 ns
finish, gds       19:02, 7 min                0 router markers, 0 antenna nets
views             19:09, 1 min
================  ==========================  ===========================================================

Up to ``eco_final`` the run repeats run revb-02, with the same tree and clock figures at every stage, from the same sources and scripts at 8 threads.

The trim stages
---------------

``eco_trim`` found the one open tie net of run revb-02 and routed it again, and moved three spare groups::

    trim: spare_link_s (88 cells) spread 81.9 um from its centroid, at (1385.0, 555.0) 87.0 um away it spreads 50.6 um
    trim: spare_link_e (88 cells) spread 121.1 um from its centroid, at (1835.0, 1925.0) 225.1 um away it spreads 49.5 um
    trim: spare_29 (25 cells) spread 85.8 um from its centroid, at (2015.0, 1975.0) 3.1 um away it spreads 22.8 um
    trim: 9 delay cells moved, 1 registers moved to leaf nets, 1 nets split, 1 pads buffered, 201 spares moved, 0 delay cells grown, 9 hold cells

Three other places for ``spare_link_s`` were tried and given up, at spreads of 62.5 to 74.9 um. The nine delay cells stood 90.6 to 221.3 um from the centre of their loads. The register moved off a trunk net is the write pointer synchronizer of link E's receiver (``g_write_sync[8].u_sync.stage_1``), whose clock pin had 171.1 ps of slew at the typical corner in run revb-02. The nine hold cells stand ahead of output pads, the worst ``link_s_out_data[1]`` at -0.026 ns. ``eco_trim_shift`` added eleven hold cells for shift mode, the worst at the first stage of link E's read pointer synchronizer (-0.032 ns). ``eco_trim_final`` grew five delay cells of link E's branches, which lay between 2.613 and 2.789 ns against a floor of 2.750 ns, to sg13g2_dlygate4sd1_1::

    clock core_clk: 5655 sinks, insertion 2.732 to 3.204 ns, mean 2.911, skew 0.471, slew 0.178, 17 SRAM pins 2.766 to 3.108

Sign-off
--------

``make signoff-level LEVEL=kittiwake_b`` with revision B's settings, ``SIGNOFF_RECORD=1``, 10 threads for ``signoff run`` and 4 for the own checks, started at 19:22 on the database of this run, with the eight rows of run revb-02 that the trim addresses taken out of ``signoff/pending`` first:

``SIGNOFF OPEN kittiwake_b (not signed off): 27 passed; open: routing, electrical``. DRC with density, LVS, slack in both modes at three corners (setup +0.352 ns, hold +0.072 ns), clocks (clock pin slew), parasitics, crossings, equivalence, all 24 gate-level runs, power (48.4 mW), IR, antenna and mutants pass. Routing and electrical are open on their 'tool:' rows only, but the slew row also covers two pins that are a real miss (below).

Own checks that pass, each with its fault case: the floorplan check, four-state, scan flush, TopMetal2 spacing, ``clock-report`` (``core_clk`` 2.732 to 3.204 ns, skew 0.471 ns, link clock to output 9.597 ns worst on ``link_s_out_ctl``), clock slew at every tree pin, signal layers, the directed runs ``overlap``, ``local-in-wait`` and ``grant_cut``, ``link-credit-reset``, ``wake-latency``, the turn proof, ``spares`` (every group within 60 um, reach 340.6 um) and ``compare-revisions`` against revision A's ECO 2 layout built in the same session (65 chip pins, 430 pad-ring cells and macros and 31,495 grid wires above Metal1 equal). ``board-slew`` fails::

    over: func slow u_pad_link_s_out_ctl/c2p 1.45 ns of 1.00
    over: func slow trim_hold_825377/X 1.08 ns of 1.00
    BOARD SLEW FAIL: pins over their slew limit away from the board side of the output pads

The first trim stage put the hold cell of ``link_s_out_ctl`` at the pad. The nearest free row lies beyond the south SRAM rows, and the cell was legalized at (1730.4, 585.9) um, 446 um from the pad at (1728, 140) um, so an sg13g2_dlygate4sd1_1 drives the whole pad net. Its driver before the trim, an sg13g2_buf_2 at (1376, 472) um, had met the limit.

The power grid checks, which run after ``signoff run`` in the same make, did not run there. ``flow/revb_trim.tcl`` had been changed for the fix below while the sign-off ran, and make tried to rebuild the trim stages of the signed database before those checks, which stopped on the changed script. Both scripts were then run directly on the same database and the run's instance power: the grid check passes (drop 0.24% VDD and 0.21% VSS, current density 26.2% and 30.1% of the DC limit in Metal1 cell pins, vias 3.0% and 4.0%), the hand-off tables are written, and the tables' fault case fails as it must.

Fix that followed
-----------------

An output port's hold cell now goes ahead of the input of the cell that drives the pad, unless that is the launching register, so the pad's long net keeps its driver. Run revb-04 repeats the trim stages with that rule on a copy of this run's repair stages, and its first stage placed the nine output hold cells ahead of the pads' drivers (``place14300/A`` for ``link_s_out_ctl``) and two at the pads of outputs whose register drives the pad.

================================  =======================  =======================
Item                              Run revb-02              Run revb-03
================================  =======================  =======================
``core_clk`` insertion, skew      2.765 to 3.733, 0.968 ns 2.732 to 3.204, 0.471 ns
Hold, fast corner (sign-off)      -0.011 ns                +0.072 ns
Setup, slow corner (sign-off)     +0.251 ns                +0.352 ns
Clock pin slew (sign-off)         171.1 ps, fails          passes
Leaf fanout over 8                2                        0
Spare groups over 60 um           3                        0
Open nets in the extraction       1                        0
Pins over the slew limit          1 (test mode pad)        2 (``link_s_out_ctl``)
Standard-cell area                867,278 um2              867,775 um2
================================  =======================  =======================

Not checked: the sign-off of run revb-04, and whether the rule leaves any other pad net driven by a weak cell, which only its board slew check shows.
