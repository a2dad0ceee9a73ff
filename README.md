# Kittiwake-CLN

Kittiwake-CLN is a channel-link node chip in IHP SG13G2: an eight-thread RV32I processor, 32 channel ends and a six-port token switch with one link on each side of the die, in a ring of 81 pads. Boards build many-core arrays from these chips, one per array position. The core runs at 100 MHz (`core_clk`) and the links at 50 MHz (`link_clk`), asynchronous to it. The design holds 13 SRAMs and about 29,300 cells before the clock tree and repair.

![Routed chip, run flow-15](runs/layout-routed.png)

The picture is the finished chip of run flow-15: the instruction and data banks in the north-west, the destination table under the link N buffer in the north-east, the switch and channel-end logic in the middle, and the link buffers and the two SRAM pairs of the register file and the channel buffers in the south. The gaps between the SRAMs of each row are kept free of logic for the nets that cross the rows. The straps from the ten core supply pads are slit into three strips each.

**The chip is not signed off.** Run flow-15 rebuilt it with `make signoff` from a clean checkout at commit 82523e3, through three ECO rounds on the routed database, to a GDS with seal ring and fill. `signoff run` with every check, in both modes at all three corners, then passed DRC, LVS, every setup and hold item (worst setup +0.328 ns, worst hold +0.104 ns), the grid, IR drop, power, the netlist checks and the function checks. It left open one net over the antenna ratio, SRAM outputs over their capacitance limit, slew at 107 pins behind the last round's antenna diodes and at SRAM inputs, one clock pin at 152.5 ps against 150 ps, and the chip pins on their bond pads (TopMetal2), which the command counts as routing above Metal5. That run's verdict was FAIL, because the pending list it read still held the rows of the run before. With the list rewritten for its misses (commit 633790e), a second `signoff run` with every check on the same build gave **SIGNOFF OPEN kittiwake**: 26 checks passed, routing, antenna, clocks and electrical open with every miss on the pending list, and frozen, rebuilt, levels and faults with nothing to judge. The project's own checks miss the core clock skew (0.718 ns against 0.6 ns), clock slew at the two clock pads' pins (0.531 ns against 0.5 ns, the board driver's edge), current density in one Metal1 piece (71.5% against 70%) and slew away from the output pads.

## Targets and results

Figures come from run flow-15: `make signoff SIGNOFF_RECORD=1` from a clean checkout at commit 82523e3, judged by `signoff run` (its report is `build/signoff/kittiwake/report.json`) and by the project's own checks in the same make. Figures marked as estimates rest on a typical-only or abstract model.

| Item | Target | Measured | Run |
|---|---|---|---|
| core_clk setup, func | 10 ns, 0.3 ns uncertainty, 5% derate | met: worst +0.328 ns slow, +3.979 ns typical, +4.466 ns fast (`signoff`, its own extraction) | flow-15 |
| core_clk setup, shift | 40 ns | met: worst +17.29 ns slow | flow-15 |
| Hold, both modes, all corners | met | met: worst +0.104 ns (func, fast); shift +0.113 ns fast | flow-15 |
| Link input and output budgets | 12 ns valid, 2 ns hold, 10 pF | met: constrained, and every port path within the setup and hold figures above; port skew within the command's bars at every corner (worst 0.736 ns) | flow-15 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | insertion met, skew not: 2.634 to 3.352 ns, skew 0.718 ns (project's clock script, slow corner, SDC derates, the finish stage's extraction) | flow-15 |
| Link output clock to pad | within 12 ns into 10 pF | met: 9.043 ns worst (same script) | flow-15 |
| Clock pin slew | 150 ps typical (`signoff`); 0.5 ns at every tree pin (SDC) | 1 of 5,884 clock pins at 152.5 ps typical; the SDC limit met at every tree pin but the two clock pads' pad pins, 0.531 ns slow (project's slew script) | flow-15 |
| Starting utilization | 52% | 51.92% | flow-15 |
| Link throughput | at most 4.0 core cycles per token | 4.000 (bench `workload`) | flow-15 |
| Wake latency | at most 10 core cycles | 7 (bench `wake`, less the bench's own path estimates, so an estimate) | flow-15 |
| Cells | about 31,000 | 29,283 synthesized, pads and SRAMs included | flow-15 |
| Power | | 44.77 mW on the sustained workload at the slow corner, 19.93 mW of it in the pads (`signoff` power check) | flow-15 |
| Static IR drop per rail | at most 2% at 1.25 times the workload's power (locked bar 1.6%) | met: 0.23% VDD and 0.17% VSS at 1.25 times the workload's power by instance from the sign-off power check (project's script, pads as sources); `signoff`'s own IR check 0.14% at 1.0 times | flow-15 |
| Current density at that power | under 70% of the LEF limit | not met: 71.5% in one VSS Metal1 piece (a buffer's supply pin joining its rail, judged at the layer's minimum width); 43.7% worst on VDD; vias 4.0% worst | flow-15 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met: no pair closer than 5 um (project's script) | flow-15 |
| Signals on Metal1 to Metal5 | no signal above Metal5 | met: no wire or via of 48,266 signal and clock nets above Metal5 (project's script); the 61 chip pins stand on their bond pads on TopMetal2 | flow-15 |
| Scan shift | every chain intact | 4 chains of 1470 flops shift intact on the final netlist (project's flush) | flow-15 |
| Four-state reset | no control output unknown after reset | met: 2004 cycles, every output known (synthesized netlist) | flow-15 |
| Router violations, DRC, LVS | none | 0 router violations; DRC clean with seal ring, fill and the density rules on; LVS clean | flow-15 |
| Antenna ratio | no violation | 1 net: ratio 363 at u_bank_0 A_DIN[27] | flow-15 |
| Electrical limits | Liberty's and the SDC's | not met: 21 SRAM output pins over 64 fF (worst 150 fF); 107 pins over 1 ns slew at the slow corner away from the output pads | flow-15 |

## What is closed

- The specification (`doc/specification.rst`), the interface definition (`doc/interface.rst`), the integration notes with the pad list and the grid description, and the design review table (`doc/design_review.rst`).
- Two Murphi models of the protocol (`make model`, outside CI), with their findings in `doc/models.rst`.
- The full RTL and a Python reference model. The self-checking testbench has twelve runs, among them the sustained workload, the wake latency, and resets of the chip and of each link in mid-traffic. Coverage runs in CI: 98.7% of lines and 97.0% of branches against 90%. Mutants: 26 of 30 over all modules and 14 of 20 in control logic, at their bars.
- The flow from synthesis to GDS, one script per stage, driven by make, each stage redone when the content of its inputs changes: placement, clock trees, shift-mode hold repair, global and detailed routing with antenna repair, three ECO rounds on the routed database (`flow/eco.tcl`: func, shift, func again), the finished database with slit pad straps, and the GDS with the kit's seal ring, the kit's metal fill at distances set by layer, a second Metal2 fill pass and the project's Activ and GatPoly fill. `make signoff` ran it all from a clean checkout (run flow-15).
- The hand-off views from make (`make views`, built in run flow-15): GDS, LEF, Liberty for the slow and the fast corner (one session a corner), netlists with and without supplies, SPEF and SDC by mode.
- Scan: four chains of 1470 flops from `scan_in[3:0]` to `scan_out[3:0]`, stitched by placement, with lockup latches where a chain passes from the core_clk tree into the link tree and no chain ending on a synchronizer's first stage.
- In run flow-15 `signoff run` passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions and goals; frozen, levels and faults had nothing to judge. `runs/signoff.csv` holds that run's main figures, written by its `--record`.

## RTL freeze

The RTL is frozen at commit 9d9d73e, the last commit that changed `rtl/`. At freeze the floorplan script measures 691,484 um2 of standard cells with every flop counted as its scan version, a core of 1681.44 by 1682.10 um at (424.32, 427.14) and a die of 2530 by 2530 um (run flow-14). A later RTL change needs a reason from a report, a review or a failing test, and goes in as an ECO. No RTL change was made after the freeze.

## What is open

Every miss stands in `signoff/pending` with its figure and cause.

- One net over the antenna ratio (363 against 200 at u_bank_0 A_DIN[27]) after the last ECO round's two antenna repairs.
- Slew: 107 pins over the SDC's 1 ns at the slow corner away from the output pads. The last ECO round's antenna diodes load weak drivers (worst 3.06 ns), and no electrical repair runs after the antenna rounds; some SRAM address and data inputs are over their own Liberty limit.
- Capacitance: 21 SRAM output pins over their Liberty limit of 64 fF (worst 150 fF on the transmit buffer's B_DOUT[10]); the ECO's electrical repair reports them and does not buffer them, not traced.
- One clock pin at 152.5 ps against 150 ps (typical corner), behind a buf_16 that drives it alone over a long wire.
- The core clock skew, 0.718 ns against the 0.6 ns target (project's clock script); insertion and the link clock-to-out are met. Balancing the tree on the routed wires has not been done.
- Clock slew at the pad pins of core_clk and link_clk, 0.531 ns at the slow corner against the SDC's 0.5 ns: the edge that the board driver of the SDC (sg13g2_buf_4) gives into the pad.
- Current density: one VSS Metal1 piece at 71.5% of the LEF limit at 1.25 times the workload's power (project's script). The piece is the solver's joint between a clock buffer's supply pin and its 0.44 um rail, judged at the layer's minimum width of 0.16 um; that judgement has not been refined.
- The chip pins stand on their bond pads on TopMetal2, and `signoff` counts them as nets above Metal5 (a pending row marked 'tool:'); `make signal-layers` checks that no signal wire or via runs above Metal5, and stands in.
- The bond pad pins and chip pins of the 28 board-facing output pads share their pad pin's slew into the board's 10 pF, which `signoff` judges although it lets the pad pin off; `make board-slew` judges every other pin, and it fails on 109 pins at the slow corner (the same misses on the flow's extraction).
- The clock tree script hangs the clock mux's test input on a core_clk leaf; the ECO stage moves it to the trunk (DR-26).
- The ECO stage reroutes every net whose wire holds an extended point before each detailed route, since the router stopped on such wires read from a file (DRT-1010); about 2,000 to 3,000 nets each time, which moves timing between the repair and the route.
- Throughput meets 4.0 on the official workload seed only. Other link phases gave up to 4.53 core cycles per token because pass-through headers wait behind local packets in the link input buffers.
- The design review rows marked open: DR-17 (local START queue), DR-20 (stale CREDSET after SETD), DR-21 (SETD starvation), and the model counterexamples L2, L3, L4, P2, P3 and P5. After the RTL freeze they need an ECO.
- The die is 2530 um, so the chip is core-limited, not pad-limited as planned (DR-24).
- No limit in the locked limits file was found to misstate the requirements.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement with its floorplan, scan and constraint checks and their self-tests, and `signoff run --early` on the placed database. It takes about 20 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make cts hold route eco finish gds` | clock trees, shift-mode hold repair, global and detailed routing with antenna repair, the three ECO rounds on the routed database, the finished database with slit pad straps, and the GDS with seal ring and fill |
| `make views` | the hand-off views in `build/flow/views/` |
| `make signoff` | everything above from a clean checkout, then `signoff run` with every check and the project's own checks (`make own-checks`); about 3.5 hours on 8 threads (run flow-15: synthesis to the routed database 1 h 40 min, the three ECO rounds 46 min, finish, GDS and views about 10 min, `signoff run` 37 min, own checks 10 min). `SIGNOFF_RECORD=1` makes the run write `runs/signoff.csv` |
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
