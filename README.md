# Kittiwake-CLN

Kittiwake-CLN is a channel-link node chip in IHP SG13G2: an eight-thread RV32I processor, 32 channel ends and a six-port token switch with one link on each side of the die, in a ring of 81 pads. Boards build many-core arrays from these chips, one per array position. The core runs at 100 MHz (`core_clk`) and the links at 50 MHz (`link_clk`), asynchronous to it. The design holds 13 SRAMs and about 29,300 cells before the clock tree and repair.

![Routed chip, run flow-17](runs/layout-routed.png)

The picture is the finished chip of run flow-17: the instruction and data banks in the north-west, the destination table under the link N buffer in the north-east, the switch and channel-end logic in the middle, and the link buffers and the two SRAM pairs of the register file and the channel buffers in the south. The gaps between the SRAMs of each row are kept free of logic for the nets that cross the rows. The straps from the ten core supply pads are slit into three strips each.

**The chip is not signed off.** The layout figures below come from run flow-17 (`make signoff SIGNOFF_RECORD=1` at commit bb43688, **SIGNOFF OPEN kittiwake**: 25 checks passed, among them DRC, LVS and every setup and hold item; routing, antenna, clocks and electrical open). That database was built from the RTL before commit c18b5a6 and from the flow before commit a3f1693. Since then the RTL, the bench and the flow have changed at the causes of flow-17's misses (see below), and the closure run flow-19, `make signoff SIGNOFF_RECORD=1` from a clean checkout at commit f6cbcc8, was started on them. It had not finished when these figures were written; its stages through placement and the clock tree match the trial runs of `runs/flow-18-estimates-and-tree.rst`.

## Targets and results

Layout figures come from run flow-17 as above, judged by `signoff run` and by the project's own checks in the same make. Function figures come from the RTL and bench at commit c18b5a6 (`make function`). Figures marked as estimates rest on a typical-only or abstract model.

| Item | Target | Measured | Run |
|---|---|---|---|
| core_clk setup, func | 10 ns, 0.3 ns uncertainty, 5% derate | met: worst +0.252 ns slow, +3.959 ns typical, +4.461 ns fast (`signoff`, its own extraction) | flow-17 |
| core_clk setup, shift | 40 ns | met: worst +17.01 ns slow | flow-17 |
| Hold, both modes, all corners | met | met: worst +0.105 ns (func, fast); shift +0.114 ns fast | flow-17 |
| Link input and output budgets | 12 ns valid, 2 ns hold, 10 pF | met, with port skew within the command's bars at every corner | flow-17 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | met: 2.895 to 3.403 ns, skew 0.508 ns (project's clock script, slow corner) | flow-17 |
| Link output clock to pad | within 12 ns into 10 pF | met: 9.352 ns worst (same script) | flow-17 |
| Clock pin slew | 150 ps typical (`signoff`); 0.5 ns at every tree pin (SDC) | 5 of 5,884 clock pins over 150 ps typical, worst 167.3 ps; the SDC limit missed only at the two clock pads' pad pins (0.531 ns slow, the board driver model then used) and the link_clk pad's core-side output (0.515 ns) | flow-17 |
| Starting utilization | 52% | 52.56% on the frozen core with the RTL of commit c18b5a6 (51.90% at freeze) | flow-19 floorplan |
| Die area | at most 6,400,900 um2 | 2530 by 2530 um, 6,400,900 um2 | flow-17, flow-19 floorplan |
| Link throughput | at most 4.0 core cycles per token | 4.000 in each of four windows at different link_clk phases, every direction (bench `workload`) | commit c18b5a6 |
| Wake latency | at most 10 core cycles | 7 (bench `wake`, less the bench's own path estimates, so an estimate) | commit c18b5a6 |
| Cells | about 31,000 | 29,257 synthesized, pads and SRAMs included | commit c18b5a6 |
| Power | | 44.78 mW on the sustained workload at the slow corner, 19.93 mW of it in the pad cells (`signoff` power check) | flow-17 |
| Static IR drop per rail | at most 2% at 1.25 times the workload's power | met: 0.23% VDD and 0.17% VSS (project's script, pads as sources); `signoff`'s own IR check 0.141% VDD and 0.125% VSS at 1.0 times | flow-17 |
| Current density at that power | under 70% of the LEF limit | met: worst 44.2% on VSS and 28.0% on VDD, both in Metal1 pin fingers (project's script, every piece judged at the width of its drawn shape) | flow-17 database, script of commit 636b729 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met (project's script) | flow-17 |
| Signals on Metal1 to Metal5 | no signal above Metal5 | met (project's script); the 61 chip pins stand on their bond pads on TopMetal2 | flow-17 |
| Scan shift | every chain intact | 4 chains shift intact on the final netlist (project's flush) | flow-17 |
| Four-state reset | no control output unknown after reset | met (synthesized netlist) | flow-17 |
| Router violations, DRC, LVS | none | 0 router violations; DRC clean with seal ring, fill and the density rules on; LVS clean | flow-17 |
| Antenna ratio | no violation | 2 nets: ratio 361.9 at u_bank_0 A_DIN[27] and 248.8 at a link E transmit FIFO flop | flow-17 |
| Electrical limits | Liberty's and the SDC's | not met: 19 SRAM output pins over 64 fF (worst 141.2 fF); 55 pins over 1 ns slew at the slow corner away from the output pads | flow-17 |

## What is closed

- The specification (`doc/specification.rst`), the interface definition (`doc/interface.rst`), the integration notes with the pad list and the grid description, and the design review table (`doc/design_review.rst`).
- Two Murphi models of the protocol (`make model`, outside CI): five configurations pass and 16 variants, each restoring a rule that a counterexample replaced, fail with their named messages, each in under 80 s. The channel-end pipeline model follows the registered local-in interface and carries the request tag. `doc/models.rst` says what each model leaves out.
- The RTL, with a Python reference model. The self-checking testbench has twelve runs, among them the sustained workload (measured in four windows at different link_clk phases), the wake latency, resets of the chip and of each link in mid-traffic, directed tests for every protocol counterexample and for DR-17, DR-20 and DR-21, a fairness check on every link output and the reset-release bound. Coverage and mutants run in CI: mutants 27 of 30 over all modules and 18 of 20 in control logic (bars 26 and 14) on the command's draw.
- The flow from synthesis to GDS, one script per stage, driven by make, each stage redone when the content of its inputs changes: floorplan on the frozen outline, power grid, placement with the SRAM output and clock pad buffers, the scan enable tree and shared ties, clock trees, shift-mode hold repair, global and detailed routing with antenna repair, one post-route repair script (`flow/eco.tcl`) in three runs, the finished database with slit pad straps, and the GDS with seal ring and fill. Every stage reports the standard-cell area by cause.
- The hand-off views from make (`make views`): GDS, LEF, Liberty for the slow and the fast corner (one session a corner), netlists with and without supplies, SPEF and SDC by mode.
- Scan: four chains from `scan_in[3:0]` to `scan_out[3:0]`, stitched by placement, with lockup latches where a chain passes from the core_clk tree into the link tree and no chain ending on a synchronizer's first stage.
- Current density: the project's script now judges every piece of the grid at the width of its drawn shape and every via by its cut count; flow-17's database passes (44.2% worst).

## RTL freeze

The RTL was frozen at commit 9d9d73e (691,484 um2 of standard cells with every flop as its scan version, a core of 1681.44 by 1682.10 um at (424.32, 427.14) and a die of 2530 by 2530 um, run flow-14). The outline stays frozen, and the floorplan takes it as an input. Changes after the freeze, each with its reason:

| Commit | Change | Reason | Area with scan flops |
|---|---|---|---|
| c18b5a6 | A local packet closes at its next row once a link header waits for its output; the last free open-packet register is kept for a free link; channel ends with credits to return are opened first | The workload read up to 4.667 core cycles per token in some link_clk phases: pass-through headers waited behind local packets, and credit packets lost the pick to data | 700,295 um2, 52.56% of the frozen core (+0.66 point) |
| c18b5a6 | One-bit request tag on CREDREQ and CREDSET | Model counterexamples L4 and P3, review item DR-20 | included above |
| c18b5a6 | The rest of a packet cut by a link reset is dropped after the link comes back | Model counterexample L3 | included above |

## What is open

Every miss of the database of record stands in `signoff/pending` with its figure and cause. For flow-17's database:

- Two nets over the antenna ratio, 55 pins over 1 ns of slew, 19 SRAM outputs over 64 fF and 5 clock pins over 150 ps typical. Their causes (full channels beside the SRAM pins, tie cells in them, a tree of buf_16 under every clock gate, clock rounds after routing that moved registers) are addressed in the flow of commit f6cbcc8, judged at placement, the clock tree and global routing in the trial runs flow-18a and flow-18b; detailed routing and sign-off of that flow are the closure run flow-19.
- Clock slew at the clock pads' pad pins (0.531 ns) came from the board driver model of the SDC; the SDCs now model a board edge of 0.4 ns from 10 to 90%, which the integration notes require, and each clock pad drives a buf_16 next to it.
- Board slew at 56 pins (`make board-slew`), as under the electrical item.
- The chip pins stand on their bond pads on TopMetal2, and `signoff` counts them as nets above Metal5 (a pending row marked 'tool:'); `make signal-layers` stands in. The bond pad pins of the output pads share the pad pin's slew into the board's 10 pF, which `signoff` judges although [[timing.macro_pin]] lets the pad pin off (refused for a bond pad pin); `make board-slew` judges every other pin.
- The design review rows still open: DR-17 (a local loader's third START within 16 cycles is lost; the interface limits it, an assertion reports it and the bench `control` run exercises it), DR-21 (SETD waits while the sender keeps its buffer filled; the interface says sends must stop first), and L2/L7 (requests into a down link are dropped; programs set channels up once the link is up). These are rules that software keeps, not RTL faults.
- Mutants on another draw: `--seed 2` catches 21 of 30 over all modules (bar 26) and 15 of 20 in control logic. The named survivors with tests that still survive (the credit-zero close, one arbiter term, the x0 write) change nothing that the pins show in the bench's cases.
- The bench keeps no list of its own failing tests, because `signoff` refuses a second pending list beside `signoff/pending`; no bench test fails on the RTL of commit c18b5a6.
- The ECO stages reroute every net whose wire holds an extended point before each detailed route (DRT-1010 on such wires read from a file), about 200 to 3,000 nets each time.
- The die is 2530 um, so the chip is core-limited, not pad-limited as planned (DR-24).
- No limit in the locked limits file was found to misstate the requirements.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement with its floorplan, scan and constraint checks and their self-tests, and `signoff run --early` on the placed database. It takes about 20 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make cts hold route eco finish gds` | clock trees, shift-mode hold repair, global and detailed routing with antenna repair, the three runs of the post-route repair script (func, shift, func with antenna repair), the finished database with slit pad straps, and the GDS with seal ring and fill |
| `make views` | the hand-off views in `build/flow/views/` |
| `make signoff` | everything above from a clean checkout, then `signoff run` with every check and the project's own checks (`make own-checks`); about 5 to 6 hours on 8 threads (run flow-15: synthesis to the routed database 1 h 40 min; run flow-17: finish, GDS and views about 15 min, `signoff run` 38 min, own checks 15 min). `SIGNOFF_RECORD=1` makes the run write `runs/signoff.csv` |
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
