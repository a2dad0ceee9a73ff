Run revb-05: revision B, the link_clk trunk driver sized up
===========================================================

Run revb-05 repeats the three trim stages of revision B and its finishing stages at commit 529d517, on the build folder of runs revb-03 and revb-04. The stages through ``eco_final`` are those of run revb-03 (an empty build folder at commit 2cf9a7e). Their sources and scripts hash equal at commit 529d517, so make kept them, and only the stages that read ``flow/revb_trim.tcl`` ran again (8 threads, 40 minutes to the views).

Cause
-----

In run revb-04 ``make clock-slew`` failed on one pin pair of a ``link_clk`` trunk net::

    over: func slow link_clk clkbuf_leaf_3_u_core.link_clock/A 0.500 0.500
    over: func slow link_clk ANTENNA_180/A 0.500 0.500

The net ``clknet_1_1_0_u_core.link_clock`` is driven by an sg13g2_buf_8 at (1593, 1293) and runs to three leaf buffers and one macro clock buffer up to 1.2 mm away, across the east half of the core. The slow corner's slew at its far end was 0.498 ns in run revb-03 and 0.500 ns after the trim routes of revb-04 moved the wire. The wire, not the driver's input (0.054 ns), sets the slew. In a session with that database and its slow extraction, an sg13g2_buf_16 in the driver's place gave 0.364 ns at the far pin and moved that half of the tree 0.12 ns earlier. The earliest ``link_clk`` sink and the worst setup and hold slack of either clock stayed the same at the slow and fast corners.

Fix
---

The trim stage now sizes up a clock buffer whose slowest load pin is over 0.45 ns at the slow corner to the next sg13g2_buf size (Kittiwake-CLN specification, section Final trim). The tree's delay cells keep their size. In ``eco_trim`` only the trunk driver was over::

    trim: clkbuf_1_1_0_u_core.link_clock from sg13g2_buf_8 to sg13g2_buf_16, clkbuf_leaf_3_u_core.link_clock/A at 0.497 ns, then 0.363 ns

Every other edit of the three stages equals run revb-04's. The shift stage added ten hold cells (eleven in revb-04), and the last stage grew the same five delay cells::

    clock core_clk: 5655 sinks, insertion 2.743 to 3.203 ns, mean 2.911, skew 0.460, slew 0.178, 17 SRAM pins 2.766 to 3.093
    clock link_clk: 430 sinks, insertion 2.135 to 2.730 ns, mean 2.375, skew 0.595, slew 0.159, 4 SRAM pins 2.213 to 2.500

Sign-off
--------

``make signoff-level LEVEL=kittiwake_b`` with revision B's settings, ``SIGNOFF_RECORD=1``, 10 threads for ``signoff run`` and 4 for the own checks, started at 02:46 UTC and ended at 03:29, with the row ``kittiwake_b-clock-slew`` taken out of ``signoff/pending`` first::

    SIGNOFF OPEN kittiwake_b (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
    kittiwake_b: every own check passed

Routing and electrical are open only on their 'tool:' rows (61 chip pins on their bond pads counted above Metal5, and the 28 bond pad pins at the board's 10 pF). Every own check of the level passed, each with its fault case: floorplan, four-state, scan shift on the final netlist (4 x 1515 flops), TopMetal2 spacing, clock report, clock slew, power grid, signal layers, board slew, hand-off tables, the directed runs ``overlap``, ``local-in-wait``, ``grant_cut`` and the link credit pair, wake latency (6 core cycles), the turn proof, spares (reach 340.6 um) and ``compare-revisions`` against revision A's ECO 2 layout.

=====================================  =========================  =========================
Item                                   Run revb-04                Run revb-05
=====================================  =========================  =========================
Worst clock tree pin slew, slow        0.500 ns (over)            0.403 ns
``core_clk`` insertion, skew           2.740 to 3.203, 0.463 ns   2.743 to 3.203, 0.460 ns
Setup, slow corner (sign-off)          +0.352 ns                  +0.352 ns
Hold, fast corner (sign-off)           +0.071 ns                  +0.073 ns (output hold)
Link clock to output, worst            9.044 ns                   9.043 ns
Power on the workload, slow corner     not run                    48.4 mW
Static drop VDD / VSS                  not run                    0.24% / 0.21%
Whole sign-off run                     not run                    OPEN, tool rows only
=====================================  =========================  =========================

Repeat
------

The trim and finishing stages were run again at commit cd15892 (the same scripts) from the same ``eco_final`` database, in a copy of the folder with its input hashes rewritten to the copy (``make build/revb_repro/flow/final.odb`` with revision B's settings, 8 threads, 03:43 to 04:24 UTC). ``eco_trim.odb``, ``eco_trim_shift.odb``, ``eco_trim_final.odb``, ``final.odb``, ``final.v``, ``final_pg.v`` and ``final.def`` equal this run's byte for byte (SHA-256). The GDS and views were not built in the copy.

Not checked
-----------

This database was not built from an empty build folder at commit 529d517. Its stages through ``eco_final`` come from run revb-03, which repeated run revb-02 up to that stage with the same tree and clock figures at every stage, from the same sources and scripts at 8 threads. No hash of that database was compared between those runs. No metal-only ECO was tried on the spares.
