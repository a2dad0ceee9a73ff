# Kittiwake-CLN

Kittiwake-CLN is a channel-link node chip in IHP SG13G2: an eight-thread RV32I processor, 32 channel ends and a six-port token switch with one link on each side of the die, in a ring of 81 pads with seal ring and fill. Boards build many-core arrays from these chips, one per array position. The core runs at 100 MHz (`core_clk`) and the links at 50 MHz (`link_clk`), asynchronous to it. The chip holds 13 SRAMs and 29,382 cells after synthesis, 42,475 placed cells in the finished layout.

![Finished chip with ECO 1, run eco1-01](runs/layout-eco1.png)

The instruction and data banks sit in the north-west, the destination table under the link N buffer in the north-east, the switch and channel-end logic in the middle, and the link buffers and the SRAM pairs of the register file and the channel buffers in the south.

## Release 1.2, not yet released

Release 1.1 is commit da397fd (run flow-21). Release 1.2 will be Release 1.1 with ECO 1, a functional change of the four link transmitters made on the released database. ECO 1 fixes the link-cut fault of design review DR-29: a packet cut while its output link was lost for a few cycles could continue on that link once it was back. Its database is the one to be handed over, and Release 1.1's database is still rebuilt unchanged by make. Release 1.2 waits for the four misses of the ECO level below and for one make of both levels from an empty build folder at one commit.

| Level | Database | Verdict |
|---|---|---|
| `kittiwake` | Release 1.1, `build/flow/final.odb` | SIGNOFF OPEN kittiwake, 27 checks passed, open only on its two 'tool:' rows; every own check passes but the two listed directed runs (DR-29, DR-30) |
| `kittiwake_eco1` | ECO 1, `build/eco1/flow/final.odb`, to be handed over | SIGNOFF FAIL kittiwake_eco1, 25 checks passed, failed: frozen (one released cell moved one site), clocks (six clock pins at 157.13 ps typical, limit 150), electrical (one scan enable branch, two SRAM address pins) and goals (cells_moved 1); routing open on its 'tool:' row; own checks pass but board slew (the same scan enable branch) and the DR-30 run |

**The chip is not signed off.** Neither level gives SIGNOFF PASS. The release level is open on faults of the command and on DR-29 and DR-30, and the ECO level missed four items in run eco1-01, each now a row of `signoff/pending` with its figure and cause. Every other check of the ECO level passed on its database, among them equivalence with the patched RTL, the gate-level bench, slack in both modes at three corners, DRC, LVS, antenna, IR drop and power.

The figures come from run eco1-01 (`runs/eco1-01-link-flush.rst`). It built the ECO stages at commit 22d1020 in a build folder that held the Release 1.1 stages of run flow-21, which make's content test kept, since their sources and scripts are unchanged. Level `kittiwake` was signed off at commit b77ecf4 and level `kittiwake_eco1` at commit 22d1020, each followed by its own checks. No make has yet built both levels from an empty build folder at one commit. The release stages alone took 2 h 40 min on 8 threads in run flow-21. Commits after 22d1020 change the Makefile's settings of the ECO's own checks, the repair script's set-back of released cells (not run yet) and the documents, but no stage input of the databases that the figures come from.

## ECO 1

| Item | Release 1.1 (flow-21) | ECO 1 (eco1-01) |
|---|---|---|
| Change | none | flush handshake and stale hold in the four link transmitters (DR-29, DR-31) |
| Cells added, removed, resized, moved (sign-off) | - | 359, 96, 0, 1 |
| New logic cells, new registers, buffers (netlist change and edit) | - | 228, 32, 22 on the scan enable and reset trees |
| Nets rerouted (sign-off) | - | 1,095 |
| Nets rewired by the ECO and neighbours the router moved | every repair run removed the wires of 1,267 nets with an extended point | 585 and 423, no net removed for an extended point |
| Setup, func, slow / typical / fast (ns) | +0.394 / +4.077 / +4.855 | +0.306 / +4.058 / +4.855 |
| Hold, func, slow / typical / fast (ns) | +0.234 / +0.174 / +0.039 | +0.223 / +0.175 / +0.043 |
| Setup, shift, slow / typical / fast (ns) | +16.206 / +17.430 / +18.152 | +16.201 / +17.429 / +18.152 |
| Hold, shift, slow / typical / fast (ns) | +0.254 / +0.174 / +0.111 | +0.247 / +0.175 / +0.109 |
| core_clk insertion and skew (project's clock report) | 2.885 to 3.445 ns, 0.560 ns | up to 3.454 ns, 0.562 ns |
| Link clock to output, worst | 8.622 ns | 8.623 ns |
| Worst clock pin slew, typical (sign-off) | 135.6 ps | 157.1 ps (limit 150) |
| Static drop VDD / VSS at 1.25 times the power | 0.25% / 0.24% | 0.25% / 0.24% |
| Current density VDD / VSS, worst segment; via | 29.0% / 38.5%; 2.9% / 3.9% | 29.1% / 38.4%; 2.9% / 3.9% |
| Power on the workload, slow corner | 46.9 mW | 47.1 mW |
| Directed run `overlap` (`make link-reset-overlap`) | fails, 40 of 400 passes | passes, 400 of 400 passes |
| Scan chains | 4 x 1488 | 1492, 1496, 1496, 1500 |

## Targets and results

All figures are from run eco1-01 on the ECO database at the slow corner unless named.

| Item | Target | Measured |
|---|---|---|
| core_clk setup | 100 MHz, 0.3 ns uncertainty, 5% derate, slow corner | met: +0.306 ns worst (func); shift at 25 MHz +16.201 ns (`signoff` slack) |
| Hold, both modes | 50 ps uncertainty, slow, typical and fast corners | met: +0.043 ns worst (func, fast); shift +0.109 ns (`signoff` slack) |
| link_clk | 50 MHz, asynchronous to core_clk, 0.6 ns uncertainty | met: its paths are within the slack figures above; the crossings check passes |
| Link inputs | valid 12 ns after link_clk at its pad, held 2 ns | met (`signoff` slack, port budgets against link_clk at the pad) |
| Link outputs | valid within 12 ns of link_clk at the pad into 10 pF | met: 8.623 ns worst, project's clock report |
| core_clk insertion and skew | at most 3.5 ns from the pad, skew at most 0.6 ns | met: up to 3.454 ns, skew 0.562 ns (project's clock report) |
| Clock pin slew | 150 ps typical (`signoff`); 0.5 ns at every tree pin (SDC) | **missed**: 157.1 ps at six pins behind one link N leaf (`signoff` clocks); every tree pin within 0.5 ns (project's clock slew check) |
| Starting utilization | 52% | 52.56% of the frozen core at the floorplan of Release 1.1, which the ECO keeps |
| Die area | at most 6,400,900 um2 (frozen outline) | 2530 by 2530 um, 6,400,900 um2 (`signoff` goals) |
| Static IR drop | at most 2% per rail at 1.25 times the workload's power | met: 0.25% VDD, 0.24% VSS (project's grid check with the sign-off power check's power by instance); `signoff` ir passes |
| Supply current density | under 70% of the LEF's DC limit at the same power | met: 29.1% VDD, 38.4% VSS worst, both in Metal1 cell pins; vias 2.9% and 3.9% |
| Link throughput | one token per 4 core cycles each way on all four links | met: 4.000 core cycles per token in each of four windows (bench `workload` on the patched sources) |
| Wake latency | at most 10 core cycles | met: 7 (bench `wake`) |
| DRC and LVS | clean, with seal ring and fill | met: DRC 0 with the density rules; LVS clean (`signoff`) |
| Antenna | no net over the ratio | met: 0 nets (`signoff` antenna) |
| Electrical limits | Liberty's and the SDC's slew, capacitance and fanout | **missed** at 13 pins away from the pads: one scan enable branch (2.36 ns, 376.5 fF against 300 in shift) and two SRAM address pins 4 ps over; the 28 bond pad pins are a 'tool:' matter as in Release 1.1 |
| No released cell moves | `cells_moved` at most 0 | **missed**: 1 (place15226, one site) |
| Standard cells | about 31,000 cells | 29,382 synthesized; 837,761 um2 in the finished chip |

## Open items

- ECO 1, run eco1-01, four sign-off items, each a row of `signoff/pending` with its figure:
  - One released cell, place15226, moved one site (`frozen` placement, goal `cells_moved`). A repair run's resizer resized and legalized it, and the set-back restored only its size. The repair script after the run also restores the place and stops on any moved released cell. That change has not been run yet.
  - Six clock pins behind one link N leaf read 157.1 ps at the typical corner against 150 (`clocks`). The new link-domain registers of port N joined the nearest leaf with room, 282 um away.
  - One scan enable branch reads 2.36 ns and 376.5 fF against 1 ns and 300 fF in shift, and the A_ADDR[7] pins of both register file SRAMs read 0.599 ns against 0.595 (`electrical`, and the project's board slew check). The buffer that the edit hung for link S's new registers sits 1 mm from the net it joined. The edit needs a repeater beside the far driver, and the clock leaf choice needs a reach, before the next run.
- `signoff` counts the 61 chip pins, which stand on their bond pads on TopMetal2, as nets above Metal5. `make signal-layers` finds no signal or clock wire above Metal5 on either level. This is a 'tool:' row of `signoff/pending` for each level.
- `signoff` judges the bond pad pin of each of the 28 output pads at the pad pin's slew into the board's 10 pF (10.62 ns), which `[[timing.macro_pin]]` lets off on the pad pin but refuses for the bond pad pin. This is a 'tool:' row for level `kittiwake`, and part of the ECO level's electrical row.
- Release 1.1 keeps DR-29, and `make link-reset-overlap` fails on its RTL (40 of 400 passes), a row of `signoff/pending` for level `kittiwake`.
- Local in can wait at a link output for as long as link headers keep arriving (DR-30, `make local-in-wait`), against the round robin of the specification, on both levels. A plain round robin costs the workload 4.054 core cycles per token against 4, so no fix is made in this release.
- No make has built both levels from an empty build folder at one commit. Run eco1-01 reused the release stages of run flow-21.
- On the mutant draws `--seed 2` and `--seed 3` the testbench catches 23 and 24 of 30 mutants on both levels, under the bar of 26. The command's own draw passes on both (27 of 30, 18 of 20).
- The other weaknesses that `doc/signoff.rst` lists: the handshake's timing orderings taken from the register stages, the simulation matching of the netlist change, the review rows that software keeps, and the slow and fast parasitics as scaled estimates.

## RTL freeze

The RTL was frozen at commit 9d9d73e (691,484 um2 of standard cells with scan flops, run flow-14), with the die of 2530 by 2530 um and the core of 1681.44 by 1682.10 um, which the floorplan takes as inputs. One change followed, at commit c18b5a6, for the reasons below. It brought the cell area to 700,295 um2, 52.56% of the frozen core (+0.66 point). Later changes are ECOs in `eco/`, applied to a copy of the sources.

| Change | Reason |
|---|---|
| A local packet closes at its next row once a link header waits for its output; the last free open-packet register is kept for a free link; channel ends with credits to return are opened first | the workload read up to 4.667 core cycles per token in some link_clk phases (DR-27) |
| One-bit request tag on CREDREQ and CREDSET | model counterexamples L4 and P3, review item DR-20 |
| The rest of a packet cut by a link reset is dropped after the link comes back | model counterexample L3 |
| ECO 1: flush handshake and stale hold in the link transmitter | DR-29 and DR-31, model counterexamples L9 and L10 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the function checks of `signoff` (lock, design, bench, coverage, mutants) for both levels, the flow through placement with its floorplan, scan and constraint checks and their fault cases, and `signoff run --early` on the placed database and on the ECO's synthesized netlist. From a clean clone at commit e390b5d it passed in 14 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make gds` | clock trees, hold repair, routing, the four repair runs, the finished database and the GDS with seal ring and fill |
| `make views` | the hand-off views of Release 1.1 in `build/flow/views/` |
| `make eco-views` | ECO 1 on the released database: the patched sources, their synthesis, the netlist change and its check, the edit, three repair runs, the finished database, the GDS and the views in `build/eco1/flow/` |
| `make signoff` | all of the above, `signoff run` on both levels side by side, and each level's own checks; a failing own check fails the target unless `signoff/pending` lists it as LEVEL-CHECK |
| `make link-reset-overlap` | the directed run `overlap` (DR-29) on the RTL |
| `make local-in-wait` | the directed run `mixed` with local in's turn at a busy link output checked (DR-30), which fails |
| `make model` | the Murphi models (Debian package rumur), outside CI |

Tools: the installed `signoff` command, which is the project's sign-off, and Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU patch and rumur, with the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` is a scratch folder and may be a link to another disk.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: units, pipeline, floorplan, grid, clocks, budgets |
| `doc/interface.rst` | what is seen at the pins and registers, and the rules that software keeps |
| `doc/integration.rst` | the database handed over, pads, clocks, board timing, reset, scan, supplies, grid, power integrity, software rules, hand-off views |
| `doc/signoff.rst` | the flow, the ECO stages, the own checks, the testbench and the known weaknesses |
| `doc/design_review.rst` | the review table and the model counterexamples |
| `doc/models.rst` | the Murphi models |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, the sign-off figures (`signoff.csv`) and the layout pictures |
