Kittiwake-CLN verification and sign-off
=======================================

The chip is signed off by the installed ``signoff`` command, configured in ``signoff/kittiwake.toml`` for the one level ``kittiwake``, with the limits of the specification in ``signoff/kittiwake.limits.toml``. ``make signoff`` rebuilds the chip from a clean checkout to the GDS and the hand-off views, runs ``signoff run`` with every check, and then runs the project's own checks on the same database. The chip is signed off when that run gives SIGNOFF PASS and every own check passes. Until then each miss stands in ``signoff/pending`` with its figure, and a miss that comes from the command itself is marked 'tool:' there.

Flow
----

Each stage is one script in ``flow/``, run by make, and each saves a database. A stage runs again when the content of its inputs changes, whatever their dates, so a build folder that is kept between checkouts is reused only where nothing changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - synthesis
     - ``synth.tcl``
     - Yosys with read_slang, clock gates from the RTL's wrappers, every flop mapped to its scan version
   * - floorplan
     - ``floorplan.tcl``
     - the frozen outline (die 2530 um, core 1681.44 by 1682.10 um), pad ring, macro placement from the plan, halos and pin-edge bands
   * - power grid
     - ``pdn.tcl``, ``pad_strap_slits.tcl``
     - core ring, TopMetal1 and TopMetal2 straps, Metal5 straps over the SRAMs, Metal1 rails, slit pad straps
   * - placement
     - ``place.tcl``
     - fixed buffers beside SRAM outputs and clock pads, global and detailed placement, scan stitching by location, the scan enable tree, shared ties
   * - clock trees
     - ``cts.tcl``
     - root trees only, one buffer per clock gate copy, the test clock mux joined to the core_clk trunk
   * - hold
     - ``shift_hold.tcl``
     - hold repair in the shift mode
   * - route
     - ``route.tcl``
     - global routing with timing and electrical repair, detailed routing, antenna repair
   * - repair
     - ``eco.tcl``, four runs
     - repair on the routed database's own extraction: the core_clk tree trimmed by delay cells, setup, hold and slew, antenna rounds; in the third run the drivers of pins still over their slew limit are sized, and the fourth repairs the hold paths that the sizes made faster
   * - finish
     - ``finish.tcl``
     - fillers, final extraction and reports, the final database and netlists
   * - GDS
     - ``gds.py``
     - stream, seal ring and fill
   * - views
     - ``views.tcl``, ``liberty.tcl``
     - the hand-off views, each checked against the database

Every stage reports the standard-cell area by cause (synthesized, clock tree, hold, ties, scan, fixed buffers, diodes, repair and sizing).

Own checks
----------

``make own-checks`` runs the checks that the command does not make. Each has a second target (``NAME-selftest``) that must see it fail on a fault case.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Fault case
   * - utilization, keep-outs, pin sides, macro orientation, chains, routing layers of the placed design
     - ``check-floorplan``
     - a lower utilization, a wider core, the north pads reversed, three chains
   * - no control output unknown after reset (Icarus, synthesized netlist)
     - ``four-state``
     - the north ctl output pad's input cut
   * - scan flush through every chain of the final netlist
     - ``scan-shift-final``
     - one chain cut
   * - TopMetal2 spacing of wide lines (the kit's TM2.bR), power straps and ring included
     - ``tm2-spacing``
     - a wire added 3 um beside a TopMetal2 strap
   * - core_clk insertion and skew, link clock to output
     - ``clock-report``
     - 4 ns of wire added into one core_clk register and into the register behind one link output
   * - slew at every clock tree pin in both modes at three corners
     - ``clock-slew``
     - a limit of 0.02 ns
   * - static drop and current density per rail at 1.25 times the workload's power
     - ``power-grid``
     - straps cut to a 0.05 um sliver at each source pad
   * - signals on Metal1 to Metal5 only, chip pins on their own bond pad
     - ``signal-layers``
     - a signal wire on TopMetal2
   * - slew at every pin but the board side of the output pads
     - ``board-slew``
     - a limit of 0.05 ns
   * - pad list, grid description and power integrity tables from the database
     - ``handoff-tables``
     - a supply pad moved off its side

``signal-layers`` stands in for the sign-off routing item that counts the chip pins on their bond pads as nets above Metal5, and ``board-slew`` for the bond pad pins that the sign-off electrical check judges at the board's load. Both are 'tool:' rows in ``signoff/pending``.

Testbench and models
--------------------

The self-checking testbench (``tb/kittiwake_tb.sv``) is written from the specification and the interface document. It runs twelve cases on the RTL and on the netlists: the instruction set against the reference model, channels, links, the sustained workload, the wake latency, resets of the chip and of each link in mid-traffic from three seeds and link phases, configuration, the review cases, and mixed traffic in both modes. The workload is measured in four windows at different phases of ``link_clk`` and prints ``FIGURE link_token_cycles`` for the worst window and direction. It also gives the activity for the power check.

Two Murphi models of the link protocol and the channel-end pipeline run under ``make model``, outside CI. ``doc/models.rst`` gives their configurations, what they leave out and the counterexamples that became tests.

Mutants and coverage run in CI. On the command's own draw 27 of 30 mutants over all modules and 18 of 20 in control logic are caught (bars 26 and 14). On another draw (``--seed 2``) only 21 of 30 are caught. The named survivors (a credit-zero close, one arbiter term, the write of x0) change nothing at the pins in the bench's cases.

Known weaknesses
----------------

- The sign-off pending rows marked 'tool:' stay open with their stand-ins above.
- Mutants on other draws, as above.
- The bench keeps no list of its own failing tests, because the command refuses a second pending list beside ``signoff/pending``. No bench case fails on the current RTL.
- The review rows DR-17, DR-21, DR-28 and L2/L7 are rules that software keeps, stated in the interface document, not faults of the RTL.
- The repair runs reroute every net whose wire holds an extended point before each detailed route (DRT-1010 on such wires read from a file), about 200 to 3,000 nets each time.
- The die is 2530 um, so the chip is core-limited, not pad-limited as planned (DR-24).
- The slow and fast corners scale the kit's nominal extraction, so their parasitics are estimates.
