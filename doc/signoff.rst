Kittiwake-CLN verification and sign-off
=======================================

The chip is signed off by the installed ``signoff`` command at four levels, three for revision A and one for revision B. Level ``kittiwake_b`` (``signoff/kittiwake_b_diodes.toml``) judges revision B's Release 2.1, the database handed over: revision B is a new layout of the sources of revision A's ECO 2 with ECO 3 (Release 2.0, section Revision B), and Release 2.1 adds a diode at each input of its SRAMs by a layout ECO on that database (section Release 2.1: diodes at the hard macros), with the limits of the chip. Level ``kittiwake`` (``signoff/kittiwake.toml``) judges the database of Release 1.1, which its sources and scripts rebuild unchanged. Level ``kittiwake_eco1`` (``signoff/kittiwake_eco1.toml``) judges the database of ECO 1, the functional change for Release 1.2 made on that database. Level ``kittiwake_eco2`` (``signoff/kittiwake_eco2.toml``) judges the database of ECO 2, the functional change for Release 1.3 made on the database of ECO 1, which was handed over until Release 2.0. The limits of the specification are given in ``signoff/kittiwake.limits.toml``, and ``signoff/kittiwake_eco1.limits.toml`` and ``signoff/kittiwake_eco2.limits.toml`` add that no cell of the layout that the change starts from moves. ``make signoff`` rebuilds the four levels from a clean checkout to the GDS and the hand-off views (Release 2.0 on the way to Release 2.1), and runs ``signoff run`` with every check on each at four threads. Each level of revision A is signed off as soon as its views are built, so the runs of Release 1.1 and ECO 1 overlap the builds of the ECOs above them and the runs overlap each other. The project's own checks on the level's database run beside its ``signoff run``, and the power grid checks, which read the instance power that the run writes, after it.

The chip is signed off when that run gives SIGNOFF PASS and every check in section Own checks passes. Until then each miss is listed in ``signoff/pending`` with its figure. A miss that comes from the command itself is marked 'tool:' there.

Flow
----

Each stage is one script in ``flow/``, run by make, and saves a database. A stage runs again when the content of its inputs changes, whatever their dates, so a build folder that is kept between checkouts is reused only where nothing changed.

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
     - repair on an extraction of the routed database itself, which trims the core_clk tree by delay cells, repairs setup, hold and slew, and runs antenna rounds. The third run sizes the drivers of pins still over their slew limit, and the fourth repairs the hold paths that the sizing made faster.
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

ECO 1
-----

ECO 1 changes the link transmitter (design review DR-29 and DR-31) on the released database. The RTL change and the testbench change are one patch, ``eco/eco1.patch``. Make applies it to a copy of the sources in ``build/eco1/src``, and every later stage starts from the released ``build/flow/final.odb``, so ``rtl/``, ``flow/`` and ``design.json`` stay as released.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - sources
     - ``eco/source.py``
     - the copy with the patch, its cases generated again, and its own design description
   * - synthesis
     - ``flow/synth.tcl``
     - the released synthesis script and settings on the patched copy
   * - netlist change
     - ``eco/netlist_eco.py``
     - The released netlist and the new one are simulated on the same random register, pin and macro values (4608 patterns, a third each with inputs at 1/2, 7/8 and 1/8). A register whose next state or enable differs is changed, and one of the new netlist alone is added. A new signal reuses a released net of the same value, and values with fewer than 16 ones or zeros are never matched. Where one changed signal feeds many registers, a released net is given the new value (a cut point) when that makes more changed registers agree. A cut point whose new value is the released one with one more term ANDed or ORed in keeps its released cone and gets one gate for that term. The cones of the remaining signals and terms are copied from the new netlist. With ``--fresh-behind-added`` (ECO 2), nets behind an added register are always copied. Released cells left without a load are removed. Added registers are offered every ungated clock leaf of their clock, reset and scan enable nets of their own function, and a place in the scan chain behind a register of their module and clock, on the shortest chain.
   * - edit
     - ``eco/apply.tcl``
     - the edits on a copy of the released database, new cells placed at the centre of their connections and legalized with every released cell locked, each new register on the clock leaf of its clock with room, among those that reach at most 120 um (two cluster diameters) from their driver, whose nearest pin is nearest to it (or on the leaf of the new register that it feeds or that feeds it, where that is at most 30 um farther), moved beside that pin where it is more than 60 um away and back where its legal place ends farther from the leaf, its scan enable and reset from a net of its function with room within 80 um, else from a buffer that takes the place of the nearest released register pin of that function, so that the released net keeps its load count (the reach doubles, up to 640 um, where nothing lies within it), and the changed nets routed again
   * - repair
     - ``eco/repair.tcl``, three runs: func, shift, and func again on the routes of the first two
     - setup, hold and slew repair on the changed nets only, on the extraction of the stage before; every other net is held, and a released cell that a repair resizes or moves is set back to its own size and place and held, and the stage stops if any released cell has moved, changed size or gone; antenna rounds
   * - finish, GDS, views
     - ``flow/finish.tcl``, ``flow/gds.py``, ``flow/views.tcl``, ``flow/liberty.tcl``
     - the released scripts on ``build/eco1/flow``

The released repair script removes the wires of every net that holds an extended point (POINT_EXT) before each detailed route, 1,267 nets on the released database, because the router once stopped on them with DRT-1010. The cause is extraction in the same session. A session that ran ``extract_parasitics`` and then ``detailed_route`` on the released database stopped with DRT-1010 (non-orthogonal wires) on 28 nets, and a session that did not routed the same database with no error and no violation, with all 1,267 such wires read as they are. The ECO stages extract in a session of their own and remove no wires, so a detailed route only rewires the changed nets and the neighbours that the router moves. The released script is left as it is.

The level's configuration lists under ``[frozen]`` exactly the released cells that the edit removes and the registers that it adds to the clock trees. ``make eco-frozen`` fails when that list and the edit disagree.

ECO 2
-----

ECO 2 changes the output arbitration of the token switch (design review DR-30, DR-32 and DR-33) on the database of ECO 1. Its patch, ``eco/eco2.patch``, applies after ``eco/eco1.patch`` to a copy of the sources in ``build/eco2/src``. It carries the RTL change, the testbench's turn check and link header bound for the new rule, and the SBY proof in ``tests/formal``. The ECO stages and scripts of ECO 1 run for this level with its own folder, start database (``build/eco1/flow/final.odb``), start netlist (``build/eco1/flow/final.v``) and name prefix (``eco2``), so that the new cells and nets cannot take a name of ECO 1. The ECO 1 stages rebuilt with these scripts give ``final.v``, ``final.def`` and ``final.odb`` equal byte for byte to those of run eco1-02.

The first form of the change replaced the five-input arbiter of each link output by one of the four link inputs. The netlist change stopped on it, because the released window register of the fifth input had no equal in the new netlist, and the netlist change can add and rewire registers but not remove one from a scan chain. The committed form keeps the arbiter and its window as released, and local in's turn bypasses it, so ECO 2 adds four registers (``local_due``) and removes none.

The edit of ECO 2 places its new cells in two more steps, which ``ECO_NEAREST`` turns on for this level only, so that ECO 1 keeps its rule and its database. The netlist change takes any released net of the right value, and for a link's down flag that was the net ahead of the buffer that carries the flag to the switch, read at the link port. Placed at the middle of all the pins of such a net, a new cell landed 1 mm from its logic, and the first edit read -10.1 ns at the slow corner on the path from link W's up synchronizer to ``local_in_yield``. After the middle of all connections, each cell is therefore moved by the nearest pin of each of its nets, and a new cell input then reads whichever buffered copy of its released net has a kept cell's pin nearest to it.

Four more settings of ECO 2 come from run eco2-02. Each is off for ECO 1.

.. list-table::
   :header-rows: 1

   * - Setting
     - Effect
     - Cause
   * - ``--fresh-behind-added`` of the netlist change
     - Every net in the fanout of an added register (``local_due``) is copied from the new netlist and never matched by value, and every register, macro pin and pad that reads such a net counts as changed.
     - The new grant term waits for ``local_due`` and is true in too few of the patterns, so matching by value kept released cones that miss it (run eco2-01, 60 registers differed at sign-off).
   * - ``--prove-edits`` of the netlist change and of its check of the edit
     - The edited netlist and the new one are cut at registers, macros and pads, and a miter of every register's next state, clock gate enable and reset is swept by ABC (``fraig``). An output that is not proved equal counts as differing. The matches by value in the cones of the differing registers are proved in the same way, and each wrong one is built from the new netlist, or taken by name where it is a register or macro output. The change is planned again until nothing differs, at most eight times. ECO 2 then rewires 91 registers, with 397 new cells, and removes 381 released cells.
     - With the first setting alone, the sign-off equivalence check still found 14 registers that differ (the arbiter window of switch output 0, two holders, ``local_due[0]``, ``local_in_free[0]`` and ``reserved[0]``, two state bits of switch input 3 and two bits of ``mem_low``). The formal check found the same 14 on its first attempt, with 80 wrong matches behind them. Most were the next state of a held register, which equals its output in all but a few patterns and had been taken as that output. The second attempt found none.
   * - ``ECO_LATE_DELETE`` of the edit
     - Released nets left without a pin are deleted after the incremental global route instead of inside it.
     - Deleting the 375 such nets inside it stopped OpenROAD with a segmentation fault in ``GlobalRouter::updateDirtyRoutes``.
   * - ``ECO_ISOLATE`` (30 um) of the edit
     - A released net whose new loads lie more than 30 um from its driver gives those loads a buffer (``sg13g2_buf_2``) placed beside the driver, 171 nets on ECO 2.
     - A new cell 58 um from a released ``sg13g2_a22oi_1`` slowed the path into link S's ``receive_valid`` to -0.277 ns, and the resizer could not buffer that net (RSZ-0074, a global route that reaches only one of its two loads).

The repair script runs a setup repair that stops on RSZ-0074 once more without buffering, in every pass, where it used to fail the first pass. ECO 1 never met RSZ-0074, so its runs are unchanged.

ECO 3
-----

ECO 3 fixes design review DR-43 in the token switch: a link input whose packet has been granted an output but has not sent its first header token gives the output back when its link goes down, instead of sending ABORT alone. Its patch, ``eco/eco3.patch``, applies after ``eco/eco1.patch`` and ``eco/eco2.patch``. It carries the RTL change in ``switch_input`` and ``token_switch`` and a short ``grant_cut`` sweep in the ``review`` case. It is built only into revision B. No ECO on revision A's database carries it, so the three levels of revision A keep the fault, and ``make link-grant-cut`` fails on their sources as ``signoff/pending`` lists.

Revision B
----------

Revision B is built by the release's stage scripts and rules in ``build/revb/flow``, from its own copy of the sources in ``build/revb/src`` (``eco/eco1.patch``, ``eco/eco2.patch`` and ``eco/eco3.patch`` applied, the sources of level ``kittiwake_eco2`` with the switch fix of design review DR-43). ``make revb-STAGE`` runs the release's target ``STAGE`` with that folder, those sources and the revision's settings files, which the scripts source after their own: ``flow/revb.tcl`` after ``flow/config.tcl``, ``flow/revb_backend.tcl`` after ``flow/backend.tcl``, and ``flow/revb_eco.tcl`` after the settings of ``flow/eco.tcl``. Each settings file is an input of the stages that read it. With none of them set, every script does what it did for Release 1.1, so revision A's databases are built as before.

The placement stage sources ``flow/spares.tcl`` after global placement when the revision plans spares. It creates the 32 clusters and the four groups beside the link transmitters (Kittiwake-CLN specification, section Revision B), ties their inputs, and adds the spare registers to the list of scan flops, so that the chains, the scan enable tree and the clock trees take them like any other register. The tree stage holds its balancing ceiling from its first round with ``clock_fixed_ceiling``, and the repair stages hold theirs within each stage with ``core_clock_fixed``. Both settings are off for revision A. After the release's four repair stages, revision B runs three trim stages of its own, ``eco_trim`` (functional mode), ``eco_trim_shift`` and ``eco_trim_final`` (``flow/revb_trim.tcl``, Kittiwake-CLN specification, section Final trim), and its finishing stage starts from ``eco_trim_final`` (``FINISH_STAGE`` in its settings).

``make revb-views`` builds revision B to its GDS and hand-off views in ``build/revb/flow/views``, beside revision A's. ``make signoff`` starts it beside revision A's Release 1.1 stages, and runs its sign-off at level ``kittiwake_b`` and its own checks once revision A's ECO 2 has been built, so that at most two builds and two sign-off runs share the machine. The own checks of revision B are those of level ``kittiwake``, on its database and sources, with the proof of local in's turn, the spare check and the comparison with revision A's layout (``compare-revisions``, which reads revision A's ECO 2 layout and so runs in ``make signoff`` after it is built).

Release 2.1: diodes at the hard macros
--------------------------------------

Release 2.1 is a layout ECO on revision B's finished database (Release 2.0), made in a copy in ``build/revb_diodes/flow`` by ``make revb-diodes-views``. Make copies ``build/revb/flow/final.odb`` there as ``released.odb`` when its content changes, so that Release 2.0 stays as released and is still rebuilt by the release's scripts. The stage ``diodes`` (``flow/revb_diodes.tcl``) then:

- finds every signal input of every hard macro by query (masters of class BLOCK: the 13 SRAMs), and every other input on the same nets;
- puts a diode (``sg13g2_antennanp``, the flow's antenna cell) for each of them: a macro pin's diode goes in line with the pin just outside the macro's halo, and another gate's diode at that gate, and legalization places the diodes with every other cell locked;
- routes the nets of the diodes again from an incremental global route, with the wires that the router cannot read back removed as in the trim stages, and runs the flow's antenna check and repair in up to three rounds;
- extracts the routed database and gives each hold endpoint under 0.05 ns at the fast corner a delay cell, with the margin, cell and setup floor of revision B's trim stages; a macro pin's own diode moves with the pin to the delay cell's output, and the touched nets are routed again.

A second stage, ``diodes_repair`` (``flow/revb_diodes_repair.tcl``), mends the slew that the diodes' wires and pins cost. On the first build of the ECO, 32 SRAM inputs on 10 of the diodes' nets were over the SRAM's slew limit of 0.60 ns at the slow corner, up to 0.77 ns (bank write data and byte masks, ``make board-slew``), which the sign-off electrical item filed under its 'tool:' row for the bond pads. The stage extracts the routed database, gives each diode net with a pin over its limit at any corner a buffer (``sg13g2_buf_8``) at the centre of its loads, which takes over all of them, adds the same hold cells as the stage before, routes the touched nets again and repeats, up to two repair rounds and a last measurement. In run diodes-01 it placed 13 buffers and 2 hold cells in two rounds and measured no pin of the diodes' nets over its limit and no hold endpoint under 0.05 ns.

The finishing stage, GDS and views are those of the release's flow, run in the ECO's folder from the stage ``diodes_repair``. Level ``kittiwake_b`` signs off this database with ``signoff/kittiwake_b_diodes.toml``: the configuration of Release 2.0 with the ECO's database and a ``[frozen]`` section that holds the ports, pins, pin order, outline, placement and clock tree of Release 2.0. ``signoff/kittiwake_b.toml`` is kept unchanged for the released database. ``make revb-diodes-signoff`` runs the level's sign-off and own checks on Release 2.1, and ``make signoff`` runs it in place of the sign-off of Release 2.0.

The flow's ``check_antennas`` and repair read a macro's inside from its LEF and count only the route outside, although an address pin of the 256x32 dual-port SRAM brings 16.4 um2 of its own Metal2 on 0.201 um2 of gate (82 of the ratio of 200). A route that reaches its driver only through a higher metal could then pass the limit on the GDS, and which net does so depended on the route. A diode joined to the pin below that metal holds each such net under the limit whatever the route, which ``antenna-strict`` measures on the GDS.

Own checks
----------

``make own-checks`` runs the checks that the ``signoff`` command does not cover, on the database of Release 1.1. ``make signoff`` runs the same checks on that database for level ``kittiwake`` and, all but the floorplan check, on each ECO's database for levels ``kittiwake_eco1`` and ``kittiwake_eco2``, with the directed runs built on that level's patched sources. Level ``kittiwake_eco2`` also runs the proof of local in's turn. A failing check fails the target unless ``signoff/pending`` lists it as LEVEL-CHECK (``kittiwake-local-in-wait``, say). Each check has a second target (``NAME-selftest``) that must see the check fail on a fault case.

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
   * - antenna ratio on the GDS with the metal and gates inside cells and macros, a diffusion counted only from the metal that joins it (the kit's antenna deck, made strict)
     - ``antenna-strict``
     - small layouts: a gate under a large Metal1 plate, a gate whose diode joins it only above its Metal2 plate, the kit's 256x32 dual-port SRAM with 200 um of Metal2 on an address pin, and an inverter flipped in its row with a Metal2 plate on its input, which must fail on the named rule, pin and net, beside three that must pass
   * - pad list, grid description and power integrity tables from the database
     - ``handoff-tables``
     - a supply pad moved off its side
   * - directed run ``overlap`` on the RTL (link resets that overlap a pass-through packet)
     - ``link-reset-overlap``
     - the released RTL, on which it fails (design review DR-29)
   * - the ECO's netlist change: the edits applied to the released netlist, and the edited database's netlist, give every register of the patched RTL's synthesis
     - ``eco-edit`` (inside ``eco/netlist_eco.py`` and after ``eco/apply.tcl``)
     - the database of an edit whose dead-cell sweep removed logic that new cells read (29 registers differ)
   * - the ``[frozen]`` exceptions of ``kittiwake_eco1`` name exactly the cells that the edit removes and adds
     - ``eco-frozen``
     - the list of an earlier edit
   * - ``mixed`` with ``+local_wait_check`` (local in's turn at a busy link output)
     - ``local-in-wait``
     - the RTL of Releases 1.1 and 1.2, on which it fails (design review DR-30)
   * - directed run ``grant_cut`` on the RTL (a header granted a free link output while its input link goes down, swept over the loss time)
     - ``link-grant-cut``
     - the RTL of revision A, on which it fails (design review DR-43)
   * - link credit across a neighbour reset of 7 cycles or more, and the part's own resets, on two link ports face to face
     - ``link-credit-reset``
     - the same bench accepting resets of 5 cycles, which end with one or two credits too many (design review DR-44)
   * - wake latency from the synchronized write pointer that shows a row's last token to the woken thread's first issue, on the RTL
     - ``wake-latency``
     - a copy of the RTL whose wake flag passes one more register, which must measure one cycle more and fail at the unchanged RTL's figure
   * - SBY proof of ``local_turn_bound`` and ``link_turn_bound`` on ``token_switch`` of ECO 2 (abc pdr)
     - ``eco2-turn-proof``
     - a copy in which ``local_due`` is never set, which must fail on ``local_turn_bound``
   * - spare cells of revision B: counts by type in every group, group extent, reach of the nearest group from every placed logic cell, tied inputs and open outputs, tie fanout, the spare registers' clock, reset, scan enable and chain
     - ``spares`` (on the final database), ``spares-placed`` (on the placement, in CI)
     - revision A's placement, which has no spare
   * - revision B against revision A's ECO 2 layout: die outline, every chip pin with its shapes, every pad-ring cell and macro with its place and orientation, the grid's wires above Metal1 (DEF)
     - ``compare-revisions``
     - a copy of revision B's layout with one chip pin moved 1 um (fails on the finished layouts of run revb-02, on which the check passes)

``signal-layers`` stands in for the sign-off routing item, which counts the chip pins on their bond pads as nets above Metal5. ``board-slew`` stands in for the bond pad pins that the sign-off electrical check judges at the board's load. Both items are 'tool:' rows in ``signoff/pending``.

``antenna-strict`` runs the kit's antenna deck on the level's GDS with its rule edited in three places, on a copy made at run time in the build folder. The deck's own rule lets a net with any diffusion on it (a diode or a driver) reach a ratio of 20,000, whatever metal joins that diffusion, and ``check_antennas`` reads only the LEF's figures for the inside of a cell or macro. In the copy every net is held to the cumulative ratio of 200 of the technology LEF, and the ratio of a layer counts as zero only once the layer joins a diffusion of more than 0.16 um2 to the net. The GDS holds the kit's cell and SRAM layouts, so an SRAM input's own wire and gates count with the route outside. The check names each gate over the limit by the placed instance that holds it, the pin of that instance's layout whose net reaches the gate (probed on the kit's cell or SRAM layout), and the net of that pin in the level's DEF. The deck takes 22 to 27 minutes on the chip (run antenna-01). It fails on the three levels of revision A, where one SRAM address net is over 200 on Metal2, and ``signoff/pending`` lists them. It failed on Release 2.0 with two such nets, and it passes on Release 2.1, which carries a diode at each SRAM input (run diodes-01). Its edits must each match once, and a run that stops early, writes no report or leaves out a rule fails the check.

``link-reset-overlap`` runs the testbench's ``overlap`` case under Verilator with the kit's SRAM models and a functional model of the pads, the clock mux cell and the clock gate (``tb/cell_models.sv``). The run passes only on its ``BENCH PASS`` line. It fails on the released RTL, which keeps DR-29, and stands in ``signoff/pending`` for level ``kittiwake``. It passes on the ECO's RTL, whose sign-off bench also carries the sweep in its ``review`` run at the shortest output reset.

``local-in-wait`` runs ``mixed`` on the same build with the plusarg ``+local_wait_check``. On the released testbench the plusarg turns on the check of local in's turn, which no sign-off run sets there. It holds every link output to the round robin that the specification gave before ECO 2, in which local in's claim is a fifth input: while a local stream still has a row and two credits to send, no link input may take the output twice between two packets from local in. On the RTL of Releases 1.1 and 1.2 local in requests an output only when no link header requests it, so the run fails at link N, where link inputs 1, 2 and 3 take the output in turn while local in waits, and it stands in ``signoff/pending`` for both levels. The testbench of ECO 2 runs its own turn check in every run, to the rule of ECO 2, and ignores the plusarg. There the run passes.

``link-grant-cut`` runs the testbench's ``grant_cut`` case on the same build. Link S sends a long packet to link N, link W sends a packet for N and behind it a packet for the free link E, and W's neighbour drives the reset line state while the first packet ends on N. The loss is moved in 2 ns steps over 16 core cycles around the grant of E, 80 passes, each in a segment of its own. The testbench fails any packet on a link output that starts with a control token and any control token inside a header, and it accepts ABORT after a header or a part of it, as the interface allows. On revision A's RTL five consecutive passes, one core cycle, leave ABORT alone on E. The sweep is tied to the present timing of the grant (about seven core cycles of margin on each side, seed 1 and a link phase of 3.1 ns only), and the 25 passes that ECO 3 adds to the ``review`` run cover five core cycles around the failing one.

``link-credit-reset`` places two link ports of the part face to face (``tb/link_pair_tb.sv``) and disables one for 8 to 16 core cycles at eight phases of ``link_clk``, with and without traffic both ways, then applies ``rst_n`` of 160 ns and a link disable of 16 core cycles. The reset line state is counted at the pins, and every trial of 7 cycles or more must end with each side's credit equal to the other's grants and the full buffer granted. It prints the trials by length and the shortest reset line that the part's own resets drive (9 cycles for ``rst_n``, 7 for the link disable with traffic, on revision A's release and ECO 2 sources). Trials of 6 cycles with traffic are exact on the release sources and fail in 3 of 13 on the ECO 2 sources, which the interface's minimum of 7 covers.

``wake-latency`` binds a probe (``tb/wake_probe.sv``) into the testbench's ``wake`` case on the RTL. For each wake it takes the core cycle in which the synchronized write pointer of the link input buffer (``write_gray_core``) first covers the entry of the token that closes the row, follows that token through the switch to the channel end, and counts to the woken thread's first ``issue``. It fails when no wake is timed, when a wake cannot be paired, or when the worst is over 10. It measures 6 core cycles on every wake on the release, ECO 2 and revision B sources, against the 7 that the testbench prints at the pins. The sign-off figure ``bench_wake_latency_cycles`` is that pin-level figure: the round trip at the pins less two path estimates of 5 and 22 core cycles, which the probe measures as 3.5 and 24.5 at a link phase of 0, and it reads 7 to 9 over other link phases. The probe reaches inside the design, which a sign-off bench may not, so it runs as an own check. Every wake that it times is one of thread 0, the only thread of the ``wake`` case that is woken.

``eco2-turn-proof`` proves the two assertions of the rule (Kittiwake-CLN specification, section Local in's turn at a link output) on ``token_switch`` alone with the link inputs and local in left free, with two limits: ``scan_en`` is held at 0, because scan shift opens every clock gate and loads the header registers out of turn, and local in offers a first token only to an output whose ``local_in_free`` is set, as the channel-end unit does. The other assertions of the module hold only for the channel-end unit's protocol and are removed from the proof. ``sby`` exits with 0 only on a proof, so a failed or undecided proof, or its time-out of 600 s, fails the target. The proof takes about a second. It also fails with ``local_due`` cleared only when no claim stands, and with a claim that always goes ahead (DR-32), which were tried by hand.

Testbench and models
--------------------

The self-checking testbench (``tb/kittiwake_tb.sv``) is written from the specification and the interface document. It runs twelve cases on the RTL and on the netlists, which cover the instruction set against the reference model, channels, links, the sustained workload, the wake latency, resets of the chip and of each link in mid-traffic from three seeds and link phases, configuration, the review cases, and mixed traffic in both modes. The workload is measured in four windows at different phases of ``link_clk``, and the testbench prints ``FIGURE link_token_cycles`` for the worst window and direction. The workload case also gives the activity for the power check. Every run ends by checking that each link's neighbour holds all 256 grants again once traffic has drained, and ``mixed`` checks the round-robin order at each link output. On the sources of ECO 2 the testbench also holds local in's turn in every run: while a local stream has a row and two credits to send, an output may take at most ``LOCAL_WAIT_PACKETS`` (2) link packets in a row, and a link header may wait for at most ``FAIR_GRANTS`` (8) other packets. Only ``mixed`` has local streams that the check follows. On the RTL of Release 1.2 this fails ``mixed`` in both modes with three link packets in a row at link N. Every change of a link output pin must fall on a rising edge of the link domain's clock (``core_clk`` in test mode), which a simulation without delays shows exactly. ``channels`` walks every channel end through one-, two- and three-token rows read token by token, a control row after a closed row and a part-read word. ``links`` holds link N with one packet while channel ends whose last packet took link N have rows queued, and link N gets its grants back only once the other links have had their rows. ``control`` sends a START to a thread that waits in IN while the row it waits for arrives, in 32 steps from 17 core cycles before the START to 19 after, and requires the new code to report each row exactly once. ``wake`` ends with a pace step. Thread 7 runs a loop of 8 passes of 8 instructions, six of them loads and stores to bank 3, between two marks that it sends to a neighbour, once alone and once beside threads 1 to 6, which wait in IN, INT, TESTCT, OUT on a full channel end and FREER, with their code in bank 3. A waiting thread has no wake flag, so it takes no issue slot, and thread 7 alone issues once every 8 core cycles. The marks must therefore arrive 520 core cycles apart in both runs, within 4 core cycles for the crossing of each mark into ``link_clk``. A thread that issued while waiting would be masked by the loop's accesses to its bank and take thread 7's slot.

The last part of ``mixed`` checks the yield of local packets to waiting link headers (design review DR-27). Four threads stream packets of four rows, one stream to each link output, and in each of 32 steps a header from link E, S or W arrives for link N while a local packet holds it. The testbench holds the grants on N from a row count at the stream's sink, to keep the transmit FIFO full while the header waits. The streams to E, S and W keep the other open-packet registers busy, so packets to N are held in each of the four. Such a header counts as waiting 40 core cycles (``FAIR_MARGIN_CYCLES``) after its last token left the testbench, which is well after it has reached the switch by the latencies of the specification. From then on, the local packet on N may begin no row but its first later than ``YIELD_AHEAD_TOKENS`` (10) tokens after the tokens already started at the pins. The allowance is the eight tokens of the transmit FIFO, the switch output register and the local-in offer register, which are all that local in can have decided ahead of the pins, and the rule lets a packet that has sent a row finish only the row it is in. A header of the part that is never sent or never gets its output fails the run. With the yield of any one open-packet register stuck at 0, ``mixed`` fails in both modes on the released RTL and on the sources of ECO 1 and ECO 2. Which register holds a packet to N depends on timing, and with ``+seed=3`` and a link phase of 3.1 ns the mutant of register 2 is not caught.

Two Murphi models, of the link protocol and of the channel-end pipeline, run under ``make model`` outside CI. The protocol models document gives their configurations, what they leave out and the counterexamples that became tests.

Mutants and coverage run in CI.

On every level the command's own draw catches 28 of 30 and 19 of 20 (run record Mutant survivors of revision B's own draw traced). Two of its survivors led to new steps. ``control`` ends with a local loader whose rows leave back to back, so that a START waits in the second entry of the configuration queue. ``links`` holds the grants of link S while a local packet's end waits in the output register and the stream's next packet claims the free output, and the testbench checks that a link header which arrives later goes behind that packet.

.. list-table::
   :header-rows: 1

   * - Draw
     - ``kittiwake``, all modules (bar 26)
     - ``kittiwake``, control logic (bar 14)
     - ``kittiwake_eco1``, all modules
     - ``kittiwake_eco1``, control logic
   * - the command's own draw
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - ``--seed 2``
     - 24 of 30
     - 16 of 20
     - 23 of 30 (before the new tests)
     - 15 of 20 (before the new tests)
   * - ``--seed 3``
     - 26 of 30
     - 18 of 20
     - 26 of 30
     - 18 of 20

The figures come from ``signoff run --only design,bench,coverage,mutants -j 4`` (the own draw) and ``signoff run --only mutants -j 4 --seed N`` at commit 19e9952, for level ``kittiwake_eco1`` on the patched sources of the same commit. Before the pin edge check and the new steps of ``channels`` and ``links`` the draws gave 27, 23 and 24 of 30 and 18, 16 and 16 of 20 on level ``kittiwake`` (15 of 20 on draw 2 of the ECO). Draw 3 now passes on both levels. Draw 2 still misses the bar of 26 on level ``kittiwake`` (the clock gate test enable of channel end 25 is now caught by the ``channels`` walk), and it was not run again on level ``kittiwake_eco1``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - own draw: the write of x0
     - Register 0 of a thread is written but never read as a value, because EXE forces an operand of register 0 to zero, and the write-back thread is never the decode thread.
   * - own draw: the credit term of a close
     - A register with no credit and no row waits for the row being fetched before it closes. Only a credit that arrives in those few cycles changes the result, and the interface allows both orders.
   * - own draw and draw 3: the flag of an open-packet register's second row entry without reset
     - It is read only in the fetch phases, and IDLE clears it on the edge that opens the register, so a value from before a reset is never used.
   * - draw 3: the base credit of one open-packet register taken outside LOAD
     - Only configuration credit packets skip LOAD, and their send credit is never used (they always carry their CREDIT token, send no rows and have no write-back).
   * - draw 3: the first stage of the link reset synchronizer without reset
     - The link domain leaves reset a link cycle earlier, but every register that this reset clears is also held at its reset value while the port's synchronized run bit is 0, and that bit rises later than either release. The pins follow the run bit only.
   * - draws 2 and 3: the remembered link of one channel end through one open-packet register (four mutants)
     - a scheduling hint only. The ``links`` step that holds link N passes on them, because the channel end's packets did not take that register there.
   * - draw 3: the yield of one open-packet register to waiting link headers, local in's claim on link S; draw 2: one window bit of the link E output arbiter
     - switch output arbitration, which a separate change replaces together with its check. The claim and the window bit starve only local in, which the check of DR-30 sees outside the sign-off bench. The yield lets a waiting header wait up to four rows longer, within the fairness check's five packets.
   * - draw 2: a wake flag without reset
     - The flag is loaded in every core cycle from the thread's waiting bit, which has its reset, and a chip reset lasts at least 16 core cycles with the clock running, so the flag is 0 from the first clock edge of the reset.
   * - draw 2: START clearing the wait state of a waiting thread
     - The kept wait state gives one extra wake, after which the thread issues its channel instruction again and waits again, which the interface allows. The ``control`` sweep does not reach the START cycle itself.
   * - draw 2: START held back while a configuration write is on its way
     - not reached at the pins with a START directly behind the write, swept over 16 cycles
   * - draw 2: SRAM read data during a write, an early transmit row fetch, the pending credit in the choice of channel ends to open
     - no effect at the pins in functional mode, or a change of the order of opens only
   * - draw 2, level ``kittiwake_eco1``: a row flag taken from the wrong entry when a row is pushed as another retires
     - not traced

Known weaknesses
----------------

- The sign-off pending rows marked 'tool:' stay open, with the stand-ins given in section Own checks.
- Release 2.1's diodes of 479 SRAM pins stand 40 to 160.7 um from their pin where the rows beside the macro were full, and the route between a pin and its diode is joined on whatever layer the router chose. ``antenna-strict`` passes on the layout of run diodes-01, which is the only evidence for those nets; another route of them needs the check again.
- The sign-off electrical item files every slew failure under its 'tool:' row for the bond pads, so a slew miss on any other pin shows only in ``board-slew``. That is how the 32 SRAM inputs over their limit on the first build of Release 2.1 were found.
- The hold step of the diode stages uses the trim stages' margin of 0.05 ns at the fast corner, and it put five delay cells before register file SRAM address pins, two of them in series before ``B_ADDR[6]`` of ``u_register_file_b``.
- ``flow/revb_diodes.tcl`` and ``flow/revb_diodes_repair.tcl`` each carry their own copy of the routing, antenna and extraction procedures, which are those of ``flow/revb_trim.tcl``, because the released script cannot change and the first stage had been built before the second was written.
- On draw 2 the mutants caught over all modules fall below the bar of 26 (24 of 30 on level ``kittiwake``, section Testbench and models).
- The pace step of ``wake`` sees threads that issue while they wait only when most of its six waiters do. A wake flag raised for every waiting thread fails it (run record bench-mutants-7), but a ready bit held high only for waits on room, or only for waits on an idle transmit side, passes it (tried by hand on the RTL), and no thread waits there in SETD for a close.
- Release 1.1 keeps DR-29, and its directed run ``overlap`` fails there. ECO 1 fixes it, and revision B carries the fix.
- The flush handshake of ECO 1 relies on orderings of its synchronizers that the protocol model takes from the register stages (Kittiwake-CLN protocol models, section Timing of link S), and on the write pointer's crossing taking less than a core period more than the request's. The crossing bound of the SDC (10 ns) leaves that second margin to the real path delays, which are far shorter. No simulation with metastable synchronizers was run.
- ``eco/netlist_eco.py`` matches signals by 4,608 simulation patterns, so a match is not a proof. For ECO 2 its formal check (``--prove-edits``) proves the edited netlist, and the sign-off equivalence check proves the finished ECO netlist against the patched RTL's synthesis. ECO 1 was planned without the formal check and is proved by the sign-off check alone.
- That weakness decided run eco2-01. ECO 2's new grant term is true in too few of the patterns, so the netlist change did not see that 58 registers of the switch read it, left their released cones in place, and its own check of the edited netlist passed on the same patterns. The sign-off equivalence check found 60 registers that differ. ECO 2 now copies every net behind its added registers (``--fresh-behind-added``). Nets outside that fanout are still matched by value, and the formal check of ``--prove-edits`` finds the wrong matches among them.
- The resizer of the installed OpenROAD can stop on RSZ-0074, a net whose global route reaches only some of its pins. In the ECO's repair runs a setup repair that stops so runs once more without buffering, and a pass that still stops keeps the repairs of the passes before it and logs the stop. The last run also sizes up new cells on paths that still miss setup. No repair run of run eco2-02 met the error, but earlier edits of ECO 2 did, and a full global route before the repairs did not remove it in a trial on one of them.
- The incremental global route of the installed OpenROAD (26Q2) can stop with GRT-0183 (heap underflow in its 3D maze routing). In one trial of the ECO edit it stopped on a clock leaf after a new register was moved beside that leaf in the channel between the destination table and the link N buffer; the committed edit rule routes without it, but another change on this database can meet it again.
- The edit chooses clock leaves by distance and by how far a leaf reaches from its driver, not by its computed slew. The sign-off clock slew check on the finished ECO database is what shows that the new sinks left every register clock pin within 150 ps.
- Releases 1.1 and 1.2 keep DR-30: local in does not get its turn at a link output that link headers keep busy (``make local-in-wait``). ECO 2 fixes it, and revision B carries the fix.
- ECO 2 bounds local in's wait as a whole, not that of each open-packet register (DR-33). One register can wait for a link packet for each local packet sent ahead of it.
- At the pins, the testbench holds a link header to its bound of eight packets only in the fairness part of ``mixed``. In the pass-through part, where local claims compete, it cannot tell when a header queued behind its sender's previous packet starts to wait (DR-32). The assertion ``link_turn_bound`` and its proof cover the rule there, but the command draws mutants without assertions.
- The testbench keeps no list of its own failing tests, because the command refuses a second pending list beside ``signoff/pending``. The failing directed run stands there under its own key.
- The review rows DR-17, DR-21, DR-28 and L2/L7 are not faults of the RTL but rules that software keeps, as stated in the interface document.
- Before each detailed route the release's repair runs reroute every net whose wire holds an extended point, 1,267 nets on the released database. Only wires damaged by extraction in the same session give DRT-1010 (section ECO 1), so the purge is not needed, but the released script keeps it, since it is frozen with the release.
- At the die size given in section Flow the chip is core-limited, not pad-limited as planned (DR-24).
- The slow and fast corners scale the kit's nominal extraction, so their parasitics are estimates.
