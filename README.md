# Kittiwake-CLN

Kittiwake-CLN is a channel-link node chip in IHP SG13G2: an eight-thread RV32I processor, 32 channel ends and a six-port token switch with one link on each side of the die, in a ring of 81 pads. Boards build many-core arrays from these chips, one per array position. The core runs at 100 MHz (`core_clk`) and the links at 50 MHz (`link_clk`), asynchronous to it. The design holds 13 SRAMs and about 29,300 cells before the clock tree and repair.

![Routed chip, run flow-17](runs/layout-routed.png)

The picture is the finished chip of run flow-17: the instruction and data banks in the north-west, the destination table under the link N buffer in the north-east, the switch and channel-end logic in the middle, and the link buffers and the two SRAM pairs of the register file and the channel buffers in the south. The gaps between the SRAMs of each row are kept free of logic for the nets that cross the rows. The straps from the ten core supply pads are slit into three strips each.

**The chip is not signed off.** Run flow-15 rebuilt it with `make signoff` from a clean checkout at commit 82523e3, through three ECO rounds on the routed database, to a GDS with seal ring and fill. Run flow-17 continued that build with three closing ECO rounds (`flow/eco_close.tcl`): the core_clk tree balanced again on the routed wires, shift-mode repairs, then delay cells, shared tie cells, the last repairs and antenna repair on locked cells. It ran `make signoff SIGNOFF_RECORD=1` at commit bb43688 from flow-15's `eco_final` database (the stages before it are unchanged by content) and took the first closing round's database from the stopped run flow-16, whose path the later script changes leave as it was (see the run record). `signoff run` with every check, in both modes at all three corners, gave **SIGNOFF OPEN kittiwake**: 25 checks passed, among them DRC, LVS, every setup and hold item (worst setup +0.252 ns, worst hold +0.105 ns), the grid, IR drop, power and the function checks; routing, antenna, clocks and electrical are open with every miss on the pending list (commit 1dd675b). The project's own checks now meet the core clock skew (0.508 ns against 0.6 ns) and miss clock slew at the clock pads (0.531 ns against 0.5 ns, the board driver's edge, and 0.515 ns at the link_clk pad's core-side output), current density in one Metal1 piece (71.8% against 70%) and slew at 56 pins away from the output pads.

## Targets and results

Figures come from run flow-17: `make signoff SIGNOFF_RECORD=1` at commit bb43688 on the build of runs flow-15 and flow-16 as described above, judged by `signoff run` (its report is `build/signoff/kittiwake/report.json`) and by the project's own checks in the same make. Figures marked as estimates rest on a typical-only or abstract model.

| Item | Target | Measured | Run |
|---|---|---|---|
| core_clk setup, func | 10 ns, 0.3 ns uncertainty, 5% derate | met: worst +0.252 ns slow, +3.959 ns typical, +4.461 ns fast (`signoff`, its own extraction) | flow-17 |
| core_clk setup, shift | 40 ns | met: worst +17.01 ns slow | flow-17 |
| Hold, both modes, all corners | met | met: worst +0.105 ns (func, fast); shift +0.114 ns fast | flow-17 |
| Link input and output budgets | 12 ns valid, 2 ns hold, 10 pF | met: constrained, and every port path within the setup and hold figures above; port skew within the command's bars at every corner | flow-17 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | met: 2.895 to 3.403 ns, skew 0.508 ns (project's clock script, slow corner, SDC derates, the finish stage's extraction scaled by 1.12) | flow-17 |
| Link output clock to pad | within 12 ns into 10 pF | met: 9.352 ns worst (same script) | flow-17 |
| Clock pin slew | 150 ps typical (`signoff`); 0.5 ns at every tree pin (SDC) | 5 of 5,884 clock pins over 150 ps typical, worst 167.3 ps; the SDC limit met at every tree pin but the two clock pads' pad pins (0.531 ns slow) and the link_clk pad's core-side output (0.515 ns slow) (project's slew script) | flow-17 |
| Starting utilization | 52% | 51.92% | flow-17 |
| Link throughput | at most 4.0 core cycles per token | 4.000 (bench `workload`) | flow-17 |
| Wake latency | at most 10 core cycles | 7 (bench `wake`, less the bench's own path estimates, so an estimate) | flow-17 |
| Cells | about 31,000 | 29,283 synthesized, pads and SRAMs included | flow-17 |
| Power | | 44.78 mW on the sustained workload at the slow corner, 19.93 mW of it in the pad cells (`signoff` power check, its power by instance) | flow-17 |
| Static IR drop per rail | at most 2% at 1.25 times the workload's power (locked bar 1.6%) | met: 0.23% VDD and 0.17% VSS at 1.25 times the workload's power by instance from the sign-off power check (project's script, pads as sources); `signoff`'s own IR check 0.141% VDD and 0.125% VSS at 1.0 times | flow-17 |
| Current density at that power | under 70% of the LEF limit | not met: 71.8% in one VSS Metal1 piece (a buffer's supply pin joining its rail, judged at the layer's minimum width); 34.7% worst on VDD; vias 4.0% worst | flow-17 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met: no pair closer than 5 um (project's script) | flow-17 |
| Signals on Metal1 to Metal5 | no signal above Metal5 | met: no wire or via of 44,777 signal and clock nets above Metal5 (project's script); the 61 chip pins stand on their bond pads on TopMetal2 | flow-17 |
| Scan shift | every chain intact | 4 chains of 1470 flops shift intact on the final netlist (project's flush) | flow-17 |
| Four-state reset | no control output unknown after reset | met: 2004 cycles, every output known (synthesized netlist) | flow-17 |
| Router violations, DRC, LVS | none | 0 router violations; DRC clean with seal ring, fill and the density rules on; LVS clean | flow-17 |
| Antenna ratio | no violation | 2 nets: ratio 361.9 at u_bank_0 A_DIN[27] and 248.8 at a link E transmit FIFO flop | flow-17 |
| Electrical limits | Liberty's and the SDC's | not met: 19 SRAM output pins over 64 fF (worst 141.2 fF); 55 pins over 1 ns slew at the slow corner away from the output pads | flow-17 |

## What is closed

- The specification (`doc/specification.rst`), the interface definition (`doc/interface.rst`), the integration notes with the pad list and the grid description, and the design review table (`doc/design_review.rst`).
- Two Murphi models of the protocol (`make model`, outside CI), with their findings in `doc/models.rst`.
- The full RTL and a Python reference model. The self-checking testbench has twelve runs, among them the sustained workload, the wake latency, and resets of the chip and of each link in mid-traffic. Coverage runs in CI: 98.7% of lines and 97.0% of branches against 90%. Mutants: 26 of 30 over all modules and 14 of 20 in control logic, at their bars.
- The flow from synthesis to GDS, one script per stage, driven by make, each stage redone when the content of its inputs changes: placement, clock trees, shift-mode hold repair, global and detailed routing with antenna repair, three ECO rounds on the routed database (`flow/eco.tcl`: func, shift, func again), three closing rounds (`flow/eco_close.tcl`: the core_clk tree balanced on the extracted wires, shift-mode repairs, then delay cells, shared ties, repairs on the extraction and antenna repair with every other cell locked), the finished database with slit pad straps, and the GDS with the kit's seal ring, the kit's metal fill at distances set by layer, a second Metal2 fill pass and the project's Activ and GatPoly fill. `make signoff` ran it all from a clean checkout up to the first three ECO rounds (run flow-15), and the closing rounds on that build (run flow-17).
- The hand-off views from make (`make views`, built in run flow-17): GDS, LEF, Liberty for the slow and the fast corner (one session a corner), netlists with and without supplies, SPEF and SDC by mode.
- Scan: four chains of 1470 flops from `scan_in[3:0]` to `scan_out[3:0]`, stitched by placement, with lockup latches where a chain passes from the core_clk tree into the link tree and no chain ending on a synchronizer's first stage.
- The core clock targets: insertion 2.895 to 3.403 ns and skew 0.508 ns from the pad at the slow corner (run flow-17).
- In run flow-17 `signoff run` passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions and goals; frozen, rebuilt, levels and faults had nothing to judge, and record is not judged in a run that writes `runs/signoff.csv`, which holds that run's main figures.

## RTL freeze

The RTL is frozen at commit 9d9d73e, the last commit that changed `rtl/`. At freeze the floorplan script measures 691,484 um2 of standard cells with every flop counted as its scan version, a core of 1681.44 by 1682.10 um at (424.32, 427.14) and a die of 2530 by 2530 um (run flow-14). A later RTL change needs a reason from a report, a review or a failing test, and goes in as an ECO. No RTL change was made after the freeze.

## What is open

Every miss stands in `signoff/pending` with its figure and cause.

- Two nets over the antenna ratio: 361.9 at u_bank_0 A_DIN[27] and 248.8 at a link E transmit FIFO flop. With every other cell locked, the last round's antenna repair finds no site for a diode near these pins in the full channels.
- Slew: 55 pins over the SDC's 1 ns at the slow corner away from the output pads (107 in run flow-15), worst 1.386 ns on the scan enable fan-out to the clock gates, and SRAM address and data inputs; the last detailed route lengthens nets after the repair on the extraction before it.
- Capacitance: 19 SRAM output pins over their Liberty limit of 64 fF (worst 141.2 fF on the transmit buffer's B_DOUT[14]). The repair buffer lands up to 262 um from the pin, because the channel between the transmit and receive buffer macros is full near the pins; the shared ties freed sites that these nets did not reach.
- Five clock pins over 150 ps at the typical corner (worst 167.3 ps at u_decode_stage.reg_thread[0]): registers that the first closing round hung on a buf_16 net further up the tree.
- Clock slew at the pad pins of core_clk and link_clk, 0.531 ns at the slow corner against the SDC's 0.5 ns: the edge that the board driver of the SDC (sg13g2_buf_4) gives into the pad. The link_clk pad's core-side output reads 0.515 ns into the link trunk.
- Current density: one VSS Metal1 piece at 71.8% of the LEF limit at 1.25 times the workload's power (project's script). The piece is the solver's joint between a clock buffer's supply pin and its 0.44 um rail, judged at the layer's minimum width of 0.16 um; that judgement has not been refined.
- The chip pins stand on their bond pads on TopMetal2, and `signoff` counts them as nets above Metal5 (a pending row marked 'tool:', tried again with signoff 1.6d); `make signal-layers` checks that no signal wire or via runs above Metal5, and stands in.
- The bond pad pins and chip pins of the 28 board-facing output pads share their pad pin's slew into the board's 10 pF, which `signoff` judges although it lets the pad pin off ([[timing.macro_pin]] refuses a bond pad pin, tried again with signoff 1.6d); `make board-slew` judges every other pin, and it fails on 56 pins at the slow corner (the same misses on the flow's extraction).
- The clock tree script hangs the clock mux's test input on a core_clk leaf; the ECO stage moves it to the trunk (DR-26).
- The ECO stages reroute every net whose wire holds an extended point before each detailed route, since the router stopped on such wires read from a file (DRT-1010); about 900 to 3,000 nets each time, which moves timing between the repair and the route.
- The closing round's clock loop counts a clock pin whose driver has no larger size as a change, so run flow-17 spent three rounds of routing and extraction that changed nothing (about 15 minutes).
- `flow/eco_close.tcl` repeats the touched-net bookkeeping and the extended-point purge of `flow/eco.tcl` and the branch ranges of `flow/cts.tcl`, kept apart so that the earlier stages' checkpoints stayed valid.
- Throughput meets 4.0 on the official workload seed only. Other link phases gave up to 4.53 core cycles per token because pass-through headers wait behind local packets in the link input buffers.
- The design review rows marked open: DR-17 (local START queue), DR-20 (stale CREDSET after SETD), DR-21 (SETD starvation), and the model counterexamples L2, L3, L4, P2, P3 and P5. After the RTL freeze they need an ECO.
- The die is 2530 um, so the chip is core-limited, not pad-limited as planned (DR-24).
- No limit in the locked limits file was found to misstate the requirements.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement with its floorplan, scan and constraint checks and their self-tests, and `signoff run --early` on the placed database. It takes about 20 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make cts hold route eco finish gds` | clock trees, shift-mode hold repair, global and detailed routing with antenna repair, the three ECO rounds and the three closing rounds on the routed database, the finished database with slit pad straps, and the GDS with seal ring and fill |
| `make views` | the hand-off views in `build/flow/views/` |
| `make signoff` | everything above from a clean checkout, then `signoff run` with every check and the project's own checks (`make own-checks`); about 5 hours on 8 threads (run flow-15: synthesis to the routed database 1 h 40 min, the three ECO rounds 46 min; run flow-17: the closing rounds about 1 h 50 min with another run beside it, finish, GDS and views about 15 min, `signoff run` 38 min, own checks 15 min). `SIGNOFF_RECORD=1` makes the run write `runs/signoff.csv` |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci-flow` | placement and its checks, each check's self-test included |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make cases` | regenerates the test cases from the reference model |

The project's own checks, each with a target that must see it fail on a fault case (`*-selftest`): the four-state reset simulation (Icarus, on the synthesized netlist, since Icarus cannot compile the RTL), the scan flush through every chain of the final netlist, TopMetal2 spacing, static IR drop and current density per rail at 1.25 times the workload's power (the power of each instance from the sign-off power check in `make signoff`, else an assumed activity that the report marks as an estimate), core_clk insertion and skew with the link clock-to-out, clock-tree slew against the SDC's limit at every corner and mode, signals on Metal1 to Metal5 only (`make signal-layers`, which stands in for the sign-off routing item that counts the chip pins on their bond pads), slew at every pin but the board side of the output pads (`make board-slew`, which stands in for the bond pad pins that the sign-off electrical check judges), and utilization as the floorplan defines it (`make check-floorplan`).

Tools: the installed `signoff` command, which is the project's sign-off and which the project never edits or wraps; Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur, with the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` is a scratch folder and may be a link to another disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the four-state and scan benches |
| `model/` | Python reference model and Murphi models |
| `tests/cases/` | test inputs written by `tests/cases/generate.py` |
| `flow/` | synthesis and physical design scripts, one per stage, and the constraints by mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table, run records and the layout picture |
