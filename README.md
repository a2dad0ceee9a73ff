# Kittiwake-CLN

Kittiwake-CLN is a channel-link node chip in IHP SG13G2: an eight-thread RV32I processor, 32 channel ends and a six-port token switch with one link on each side of the die, in a ring of 81 pads. Boards build many-core arrays from these chips, one per array position. The core runs at 100 MHz (`core_clk`) and the links at 50 MHz (`link_clk`), asynchronous to it. The design holds 13 SRAMs and about 29,300 cells before the clock tree and repair.

![Routed chip, run flow-14](runs/layout-routed.png)

The picture is the routed chip of run flow-14: the instruction and data banks in the north-west, the destination table under the link N buffer in the north-east, the switch and channel-end logic in the middle, and the link buffers and the two SRAM pairs of the register file and the channel buffers in the south. The gaps between the SRAMs of each row are kept free of logic for the nets that cross the rows.

**The chip is not signed off.** It is routed at full size with no router violation and, in the flow's own timing on extracted parasitics, setup met with 1.17 ns to spare, but hold misses by up to 0.66 ns, the core clock skew misses by 0.115 ns, antenna repair after routing was still running at the end of this work, and the GDS and the `signoff` run with every check have not yet been made on one database (see below).

## Targets and results

Figures come from run flow-14, made with the flow at commit 4bf56c1, unless a row says otherwise. Figures on placement or global-route parasitics are estimates of the routed result.

| Item | Target | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, func | 10 ns, 0.3 ns uncertainty, 5% derate | WNS +1.170 ns on extracted parasitics in the flow's own timing (the finish stage on the routed database before the second antenna repair); not judged by `signoff` | flow-14 |
| core_clk setup, slow corner, shift | 40 ns | WNS +15.67 ns after the tree (placement parasitics, estimate) | flow-14 |
| Hold, 50 ps, slow and fast | met | not met: -0.664 ns slow and -0.388 ns fast in func on extracted parasitics (flow's own timing); after the tree -0.079 ns slow and +0.036 ns fast in shift | flow-14 |
| Link input and output budgets | 12 ns valid, 2 ns hold, 10 pF | constrained and accepted by the early sign-off run; not yet timed on a routed database | flow-14 |
| core_clk insertion and skew | at most 3.5 ns and 0.6 ns | insertion met, skew not: 2.62 to 3.33 ns, skew 0.715 ns (project's clock script, slow corner with the SDC's derates, extracted parasitics of the routed database before the second antenna repair) | flow-14 |
| Link output clock to pad | within 12 ns into 10 pF | 9.08 ns worst (same script and database) | flow-14 |
| Clock pin slew (SDC limit) | 0.5 ns | 0.055 ns at register and SRAM clock pins on extracted parasitics (flow's own report, slow corner); up to 0.75 ns on global-route parasitics; the project's slew script has not run on the routed database | flow-14 |
| Starting utilization | 52% | 51.9% | flow-14 |
| Link throughput | at most 4.0 core cycles per token | 4.000 (bench `workload`) | function check at 9d9d73e |
| Wake latency | at most 10 core cycles | 7 (bench `wake`, less the bench's own path estimates, so an estimate) | function check at 9d9d73e |
| Cells | about 31,000 | 29,283 synthesized, pads and SRAMs included | flow-14 |
| Static IR drop per rail at 1.25 times peak power | at most 2% | not measured on the workload's activity: 0.12% (VDD) and 0.10% (VSS) on an earlier placed build at an assumed activity of 0.1 (estimate) | own script, no run |
| Current density at that power | under 70% of the LEF limit | 11.9% worst segment, 2.2% worst via (same estimate) | as above |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | met: no pair closer than 5 um (own script on the global-route database) | flow-14 |
| Scan shift | every chain intact | 4 chains of 1470 flops shift intact (own flush on the global-route netlist) | flow-14 |
| Router violations after detailed routing | none | 0 | flow-14 |
| Antenna ratio after detailed routing | no violation | 7 nets (8 pins) before the second repair, which was still running | flow-14 |
| GDS with seal ring and fill, DRC and LVS clean | clean | not built from a routed database | |

## What is closed

- The specification (`doc/specification.rst`), the interface definition (`doc/interface.rst`), the integration notes with the pad list and the grid description, and the design review table (`doc/design_review.rst`).
- Two Murphi models of the protocol (`make model`, outside CI), with their findings in `doc/models.rst`.
- The full RTL and a Python reference model. The self-checking testbench has twelve runs, among them the sustained workload, the wake latency, and resets of the chip and of each link in mid-traffic. Coverage runs in CI: 98.7% of lines and 97.0% of branches against 90%. Mutants: 26 of 30 over all modules and 14 of 20 in control logic, both exactly at their bars, so a new draw can tip either.
- The flow scripts from synthesis to GDS, one per stage, driven by make, with the hand-off views (`make views`: GDS, LEF, Liberty for the slow and the fast corner, netlists, SPEF and SDC by mode) and `make signoff`. The view scripts were tried only on an earlier routed trial core, and the stages after detailed routing have not yet run on this chip.
- Scan: four chains of 1470 flops from `scan_in[3:0]` to `scan_out[3:0]`, stitched by placement, with lockup latches where a chain passes from the core_clk tree into the link tree and no chain ending on a synchronizer's first stage.
- On the global-route database of run flow-14, whose netlist detailed routing changes only by antenna diodes and fillers, `signoff run --only size,gatesim,equiv,rtl,structure,crossings` passes, the project's TopMetal2 check passes and the project's scan flush shifts all four chains intact.

## RTL freeze

The RTL is frozen at commit 9d9d73e, the last commit that changed `rtl/`. At freeze the floorplan script measures 691,484 um2 of standard cells with every flop counted as its scan version, a core of 1681.44 by 1682.10 um at (424.32, 427.14) and a die of 2530 by 2530 um (run flow-14). A later RTL change needs a reason from a report, a review or a failing test, and goes in as an ECO.

## What is open

Every miss stands in `signoff/pending` with its figure and cause.

- Antenna repair after routing, GDS and the full sign-off run. The first detailed route of run flow-14 ended with no router violation, but the stage stopped on a Tcl error at the save and lost the database. The stage now saves after each detailed route, and routing was repeated from the saved global-route database by the same steps. It again ended with no router violation, and the antenna check on its wires found 7 nets (8 pins) over the ratio, which sent the stage into a second repair and an incremental route that had not finished when this README was written (runs/flow-14-route.rst). `make signoff` has not yet been run from a clean checkout, so `signoff run` with every check, DRC, LVS, IR drop, power and the hand-off views have no result yet.
- The core clock: after the tree (placement parasitics) insertion 3.15 to 3.66 ns and skew 0.51 ns; on global-route parasitics 3.10 to 4.24 ns and 1.13 ns; on the routed database with extracted parasitics the project's clock script (with the SDC's derates) reads 2.62 to 3.33 ns and 0.715 ns, so the skew still misses by 0.115 ns, and `signoff` has not judged it. Detours round the SRAM rows cause the global-route figures (runs/flow-11-routing-gaps.rst and flow-14-route.rst). Not yet done: balancing the tree again on global-route parasitics, and a buffer on the far side of a macro where a tree buffer drives loads only beyond it. This is the third attempt at the clock targets (runs flow-09, flow-11 to flow-13, flow-14).
- Hold misses on the routed database by 0.664 ns at the slow corner and 0.388 ns at the fast corner in func (extracted parasitics, flow's own timing), not traced. It is the next ECO's work. The route stage's timing gate reads the worst hold slack of one corner only.
- The IR drop and current density script has not yet been run with the workload's activity on a routed database.
- Throughput meets 4.0 on the official workload seed only. Other link phases gave up to 4.53 core cycles per token because pass-through headers wait behind local packets in the link input buffers.
- The design review rows marked open: DR-17 (local START queue), DR-20 (stale CREDSET after SETD), DR-21 (SETD starvation), and the model counterexamples L2, L3, L4, P2, P3 and P5. After the RTL freeze they need an ECO.
- The die is 2530 um, so the chip is core-limited, not pad-limited as planned (DR-24).
- No limit in the locked limits file was found to misstate the requirements.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement with its floorplan, scan and constraint checks and their self-tests, and `signoff run --early` on the placed database. It takes about 20 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make cts hold route finish gds` | clock trees, shift-mode hold repair, global and detailed routing, the finished database and the GDS with seal ring and fill |
| `make views` | the hand-off views in `build/flow/views/` |
| `make signoff` | everything above from a clean checkout, then `signoff run` with every check and the project's own checks (`make own-checks`); it takes some hours |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make ci-flow` | placement and its checks, each check's self-test included |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make cases` | regenerates the test cases from the reference model |

The project's own checks, each with a target that must see it fail on a fault case (`*-selftest`): the four-state reset simulation (Icarus, on the synthesized netlist, since Icarus cannot compile the RTL), the scan flush through every chain of the final netlist, TopMetal2 spacing, static IR drop and current density per rail at 1.25 times the workload's power, core_clk insertion and skew with the link clock-to-out, clock-tree slew against the SDC's limit at every corner and mode, and utilization as the floorplan defines it (`make check-floorplan`).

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
