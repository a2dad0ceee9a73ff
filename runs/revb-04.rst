Run revb-04: revision B, output hold cells ahead of the pad drivers
===================================================================

Run revb-04 repeats the three trim stages of revision B and its finishing stages at commit 3953536, where ``flow/revb_trim.tcl`` places an output port's hold cell ahead of the input of the cell that drives the pad, unless that is the launching register (run revb-03). It started at 20:43 UTC from a copy of run revb-03's repair stages (``eco_final`` and before, unchanged, with their input hashes rewritten to the copy's folder) and finished its views at 21:35 (8 threads). The copy then took the place of run revb-03's folder, so ``build/revb/flow`` holds this run's database.

The first version of the rule stopped in the first trim stage, on a copy started at 19:49 and in the make of run revb-03's power checks, because the rule took the input before the pad even where the launching register drives the pad itself, and found none::

    Error: revb_trim.tcl, 495 trim: no input pin on the hold path to link_n_out_data[1]

The rule now skips the path's start point, and keeps the cell at the pad where no other cell lies between the register and the pad.

Trim stages
-----------

The first stage placed seven of the nine output hold cells ahead of the pads' drivers (``place14300/A`` ahead of the sg13g2_buf_2 that drives ``link_s_out_ctl``) and two at the pads of ``link_n_out_data[1]`` and ``link_w_out_data[1]``, whose registers drive their pads. Every other edit equals run revb-03's. The shift stage added eleven hold cells (worst -0.028 ns before), and the last stage grew the same five delay cells::

    clock core_clk: 5655 sinks, insertion 2.740 to 3.203 ns, mean 2.912, skew 0.463, slew 0.178, 17 SRAM pins 2.766 to 3.109
    final slow: setup WNS 0.109 ns, hold WNS 0.168 ns
    final fast: setup WNS 4.775 ns, hold WNS 0.057 ns

Checks
------

Own checks on the finished database, run by make with revision B's settings: ``board-slew`` passes (84 pins over their limit at every corner and mode, all on the board side of the output pads), ``clock-report`` passes (``core_clk`` 2.740 to 3.203 ns, skew 0.463 ns, link clock to output 9.044 ns worst on ``link_e_out_ctl``, ``link_s_out_ctl`` 8.209 ns against 9.597 ns in run revb-03), and ``spares`` passes (reach 340.6 um).

``signoff run signoff/kittiwake_b.toml --only slack,electrical,clocks,parasitics,routing,antenna``: ``SIGNOFF PARTIAL kittiwake_b``, slack (setup +0.352 ns, hold +0.071 ns), clocks, parasitics and antenna pass, electrical and routing are open on their 'tool:' rows only, and the slew items at the slow corner now list the 28 bond pad pins alone.

================================  =======================  =======================
Item                              Run revb-03              Run revb-04
================================  =======================  =======================
``core_clk`` insertion, skew      2.732 to 3.204, 0.471 ns 2.740 to 3.203, 0.463 ns
Hold, fast corner (sign-off)      +0.072 ns                +0.071 ns
Setup, slow corner (sign-off)     +0.352 ns                +0.352 ns
Pins over the slew limit          2 (``link_s_out_ctl``)   0
Link clock to output, worst       9.597 ns                 9.044 ns
================================  =======================  =======================

Also run by make: ``signal-layers``, ``tm2-spacing`` and ``compare-revisions`` pass. ``clock-slew`` fails by less than a picosecond::

    over: func slow link_clk clkbuf_leaf_3_u_core.link_clock/A 0.500 0.500
    over: func slow link_clk ANTENNA_180/A 0.500 0.500

In run revb-03 the same pin read 0.498 ns and passed. Its net is a ``link_clk`` trunk net, and the trim stages' routes of nearby nets moved its wire. The command's electrical items list no pin there. Why they pass it was not traced. It stands in ``signoff/pending`` as ``kittiwake_b-clock-slew``. A fix needs a larger driver or a split of that trunk net, and a further layout run.

Not run on this database: the whole sign-off run of level ``kittiwake_b`` (the other checks of the command, the gate-level runs, power and IR among them) and the other own checks. ``signoff run --only drc,lvs`` on this database: LVS (27 of 27 items) and DRC with density (3 of 3 items) pass.
