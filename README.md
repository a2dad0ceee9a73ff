# Kittiwake-CLN

Kittiwake-CLN is a channel-link node chip in IHP SG13G2: an eight-thread RV32I processor, 32 channel ends and a six-port token switch with one link on each side of the die, in a ring of 81 pads. Boards build many-core arrays from these chips, one per array position. The core runs at 100 MHz (`core_clk`) and the links at 50 MHz (`link_clk`), asynchronous to it. The design holds 13 SRAMs and about 29,300 cells before the clock tree and repair.

![Finished chip, run flow-19](runs/layout-routed.png)

The picture is the finished chip of run flow-19: the instruction and data banks in the north-west, the destination table under the link N buffer in the north-east, the switch and channel-end logic in the middle, and the link buffers and the two SRAM pairs of the register file and the channel buffers in the south. The gaps between the SRAMs of each row are kept free of logic for the nets that cross the rows, and a band along every SRAM pin edge is left to the buffers beside the pins. The straps from the ten core supply pads are slit into three strips each.

**The chip is not signed off.** The closure run flow-19 (`make signoff SIGNOFF_RECORD=1` from a clean checkout, begun at commit f6cbcc8 and resumed at commit fb301f3, which changed only the repair script) rebuilt the chip from the changed RTL and flow to the GDS and views. Its `signoff run` gave **SIGNOFF FAIL kittiwake**: 24 checks passed, among them DRC, LVS, slack in both modes at three corners (setup +0.394 ns, hold +0.038 ns), IR drop, power, gatesim, equivalence, coverage, mutants and goals. Crossings failed on a `[[crossing]]` entry that named a flop synthesis no longer makes from the changed RTL (the entry is removed at this commit, and crossings then passes on the same database); antenna and clocks failed only on pending rows that described run flow-17 and had nothing left to fail; electrical failed on 13 pins of slew inside the chip and on the same kind of stale row; routing stays open on its 'tool:' row. The make's own checks were still running when this was written; the project's clock and slew checks were run by hand on the same database with the scripts of this commit.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| core_clk setup, func | 10 ns, 0.3 ns uncertainty, 5% derate | met: +0.394 ns worst (`signoff` slack, all corners and modes) | flow-19 |
| Hold, both modes, all corners | met | met: +0.038 ns worst (`signoff` slack) | flow-19 |
| Link input and output budgets | 12 ns valid, 2 ns hold, 10 pF | met, within the `signoff` slack figures above | flow-19 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | met: 2.885 to 3.445 ns, skew 0.560 ns (project's clock script, slow corner) | flow-19 |
| Link output clock to pad | within 12 ns into 10 pF | met: 8.555 ns worst (same script) | flow-19 |
| Clock pin slew | 150 ps typical (`signoff`); 0.5 ns at every tree pin (SDC) | met: `signoff` clock slew items pass; every tree pin within 0.5 ns in both modes at three corners, worst 0.465 ns, clock pad pins 0.400 ns (project's slew script) | flow-19 |
| Starting utilization | 52% | 52.56% on the frozen core (51.90% at freeze) | flow-19 |
| Die area | at most 6,400,900 um2 | 2530 by 2530 um, 6,400,900 um2 | flow-19 |
| Link throughput | at most 4.0 core cycles per token | 4.000 in each of four windows at different link_clk phases, every direction (bench `workload`) | commit c18b5a6 |
| Wake latency | at most 10 core cycles | 7 (bench `wake`, less the bench's own path estimates, so an estimate) | commit c18b5a6 |
| Cells | about 31,000 | 29,257 synthesized, pads and SRAMs included | flow-19 |
| Standard-cell area | | 832,799 um2 in the finished chip (940,004 in flow-17): 700,295 synthesized with scan flops, clock tree 47,300, hold 34,178, ties 10,465, scan enable tree and lockups 10,785, fixed SRAM output and pad buffers 7,684, diodes 2,368, repair and sizing 19,724 | flow-19 |
| Antenna ratio | no violation | met: 0 nets (`signoff` antenna) | flow-19 |
| Electrical limits | Liberty's and the SDC's | capacitance met; slew: 13 pins over their limit at the slow corner away from the output pads (worst 1.11 ns against 1 ns, and SRAM data inputs of the I/D banks at 0.72 ns against 0.60 ns), 2 at the fast corner; the bond pad pins of the 28 output pads are a tool matter | flow-19 |
| Router violations, DRC, LVS | none | 0 router violations; DRC clean with seal ring, fill and the density rules on; LVS clean (`signoff`) | flow-19 |
| Static IR drop, current density | at most 2% and under 70% of the LEF limit at 1.25 times the workload's power | met: 0.25% VDD and 0.24% VSS; worst density 29.0% VDD and 38.5% VSS in Metal1 pin fingers, vias 3.9% worst (project's script, power by instance from the sign-off power check); `signoff`'s own IR check passes | flow-19 |
| Power | | 46.9 mW on the sustained workload at the slow corner (`signoff` power check) | flow-19 |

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

`signoff/pending` holds the misses of flow-19's database.

- Slew: 13 pins over their limit at the slow corner away from the output pads (56 in flow-17), 6 at the typical and 2 at the fast corner: two data nets at 1.06 to 1.11 ns against 1 ns, and SRAM data and address inputs at up to 0.72 ns against their Liberty limit of 0.60 ns (the I/D banks' A_DIN[26] and A_DIN[28], the receive buffer, the register files' B_ADDR[7]). `make board-slew` fails on them.
- The chip pins stand on their bond pads on TopMetal2, and `signoff` counts them as nets above Metal5 (a pending row marked 'tool:'); `make signal-layers` stands in. The bond pad pins of the 28 output pads share the pad pin's slew into the board's 10 pF, which `signoff` judges although [[timing.macro_pin]] lets the pad pin off (refused for a bond pad pin); `make board-slew` judges every other pin.
- The make's own checks on flow-19 passed the scan flush (4 chains of 1488 flops), TopMetal2 spacing, clock slew and the power grid, each with its fault case failing, and failed the clock report with the script before the fix of commit 693c871. The signal-layer and board-slew checks had not finished, and the hand-off tables have not been run on flow-19's database.
- The make signoff of flow-19 runs the own checks of commit fb301f3, whose clock report counts the link buffers' A ports (link_clk) as core_clk sinks and reads 0.895 ns of skew; the script of this commit keeps each SRAM clock pin under its own clock and reads 0.560 ns.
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
