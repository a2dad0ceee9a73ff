# Kittiwake-CLN

Kittiwake-CLN is a channel-link node chip in IHP SG13G2: an eight-thread RV32I processor, 32 channel ends and a six-port token switch with one link on each side of the die, in a ring of 81 pads with seal ring and fill. Boards build many-core arrays from these chips, one per array position. The core runs at 100 MHz (`core_clk`) and the links at 50 MHz (`link_clk`), asynchronous to it. The chip holds 13 SRAMs and 29,382 cells after synthesis, 42,475 placed cells in the finished layout.

![Finished chip with ECO 1, run eco1-02](runs/layout-eco1.png)

The instruction and data banks sit in the north-west, the destination table under the link N buffer in the north-east, the switch and channel-end logic in the middle, and the link buffers and the SRAM pairs of the register file and the channel buffers in the south.

## Release 1.3 (ECO 2): not released

ECO 2 fixes design review DR-30: at a link output, local in waited for as long as link headers kept arriving. Link headers still go first, but once a link packet has been granted while local in claimed, local in's claim goes ahead, so local in waits for at most one link packet after the one in progress, and the sustained workload stays at 4.000 core cycles per token (Kittiwake-CLN specification, section Local in's turn at a link output). The rule, its testbench check, an SBY proof of its two bounds and the ECO stages for level `kittiwake_eco2` are in this commit. The RTL change passes every bench run, and `make local-in-wait` passes on it.

The database is not done. Run eco2-01 built ECO 2 on the Release 1.2 database and signed it off: **SIGNOFF FAIL kittiwake_eco2**, on equivalence (60 of 5,988 registers, 58 of them in the switch's grant logic and two bits of the memory stage) and the gate-level bench (6 of 24 runs), because the netlist change found the changed registers by random simulation and missed those that read the new grant term (`runs/eco2-01-local-turn.rst`). Slack (setup +0.165 ns, hold +0.044 ns), the frozen layout with no start cell moved, clocks, DRC, LVS, IR and power passed, 25 checks in all, with the two 'tool:' rows open as at the other levels. Both misses stand in `signoff/pending`. No make has yet built the three levels from an empty build folder, so Release 1.3 is not released, and Release 1.2 is still the database handed over.

## Release 1.2

Release 1.2 is commit 8c0624a, run eco1-02, and its database is the one handed over. It is Release 1.1 (commit da397fd, run flow-21) with ECO 1, a functional change of the four link transmitters made on the released database. ECO 1 fixes the link-cut fault of design review DR-29: a packet cut while its output link was lost for a few cycles could continue on that link once it was back. The ECO's database is the one handed over. Release 1.1's database is still rebuilt unchanged by make and signed off at its own level.

| Level | Database | Verdict (run eco1-02) |
|---|---|---|
| `kittiwake` | Release 1.1, `build/flow/final.odb` | SIGNOFF OPEN kittiwake, 27 checks passed, open only on its two 'tool:' rows; own checks pass but the two listed directed runs, `link-reset-overlap` (DR-29, which this database keeps) and `local-in-wait` (DR-30) |
| `kittiwake_eco1` | ECO 1, `build/eco1/flow/final.odb`, handed over | SIGNOFF OPEN kittiwake_eco1, 28 checks passed, open only on its two 'tool:' rows; own checks pass but the listed directed run `local-in-wait` (DR-30); `link-reset-overlap` passes, 400 of 400 passes |

**The chip is not signed off.** No level gives SIGNOFF PASS. Of Releases 1.1 and 1.2, neither level gives SIGNOFF PASS: both stay open on the two 'tool:' rows of `signoff/pending`, where the command judges the bond pads (section Open items), the project's own check of local in's turn at a busy link output fails on both (DR-30), and the Release 1.1 database keeps DR-29 (`link-reset-overlap` fails there, as listed). Every other check of both levels passed, among them, at level `kittiwake_eco1`, the frozen layout (no released cell moved, `cells_moved` 0), equivalence with the patched RTL, the gate-level bench, slack in both modes at three corners, clock slew, DRC, LVS, antenna, IR drop and power.

The figures come from run eco1-02 (`runs/eco1-02-release.rst`). A new checkout with an empty build folder built the Release 1.1 stages with `make views` at commit f669af5 in 3 h 1 min on 8 threads. At commit 8c0624a, whose release stage inputs have the same content, `make signoff SIGNOFF_RECORD=1` in the same folder rebuilt none of them, built the ECO stages in 35 min, and signed off both levels and ran their own checks, 1 h 52 min for that make and 4 h 53 min with the release stages. The release database equals run flow-21's. No single make has built both levels from an empty folder.

## ECO 1

| Item | Release 1.1 (flow-21, eco1-02) | ECO 1 (eco1-02) |
|---|---|---|
| Change | none | flush handshake and stale hold in the four link transmitters (DR-29, DR-31) |
| Verdict | SIGNOFF OPEN, tool rows | SIGNOFF OPEN, tool rows |
| Cells added, removed, resized, moved (sign-off) | - | 364, 96, 0, 0 |
| New logic cells, new registers, buffers (netlist change and edit) | - | 228, 32, 32 on the scan enable and reset trees |
| Nets rerouted (sign-off) | - | 1,104 |
| Nets rewired by the ECO and neighbours the router moved | every repair run removed the wires of 1,267 nets with an extended point | 604 and 411, no net removed for an extended point |
| Setup, func, slow / typical / fast (ns) | +0.394 / +4.077 / +4.855 | +0.282 / +4.060 / +4.855 |
| Hold, func, slow / typical / fast (ns) | +0.234 / +0.174 / +0.039 | +0.231 / +0.174 / +0.042 |
| Setup, shift, slow / typical / fast (ns) | +16.206 / +17.430 / +18.152 | +16.200 / +17.428 / +18.151 |
| Hold, shift, slow / typical / fast (ns) | +0.254 / +0.174 / +0.111 | +0.247 / +0.174 / +0.109 |
| core_clk insertion and skew (project's clock report) | up to 3.445 ns, 0.560 ns | up to 3.454 ns, 0.562 ns |
| Link clock to output, worst | 8.622 ns | 8.624 ns |
| Worst register clock pin slew, typical (sign-off) | 135.6 ps | 135.0 ps |
| Static drop VDD / VSS at 1.25 times the power | 0.25% / 0.24% | 0.25% / 0.24% |
| Current density VDD / VSS, worst segment; via | 29.0% / 38.5%; 2.9% / 3.9% | 29.0% / 38.9%; 2.9% / 3.9% |
| Power on the workload, slow corner | 46.9 mW | 47.1 mW |
| Directed run `overlap` (`make link-reset-overlap`) | fails, 40 of 400 passes | passes, 400 of 400 passes |
| Scan chains | 4 x 1488 | 1492, 1496, 1496, 1500 |

## Targets and results

All figures are from run eco1-02 on the ECO database at the slow corner unless named.

| Item | Target | Measured |
|---|---|---|
| core_clk setup | 100 MHz, 0.3 ns uncertainty, 5% derate, slow corner | met: +0.282 ns worst (func); shift at 25 MHz +16.200 ns (`signoff` slack) |
| Hold, both modes | 50 ps uncertainty, slow, typical and fast corners | met: +0.042 ns worst (func, fast); shift +0.109 ns (`signoff` slack) |
| link_clk | 50 MHz, asynchronous to core_clk, 0.6 ns uncertainty | met: its paths are within the slack figures above; the crossings check passes |
| Link inputs | valid 12 ns after link_clk at its pad, held 2 ns | met (`signoff` slack, port budgets against link_clk at the pad) |
| Link outputs | valid within 12 ns of link_clk at the pad into 10 pF | met: 8.624 ns worst, project's clock report |
| core_clk insertion and skew | at most 3.5 ns from the pad, skew at most 0.6 ns | met: up to 3.454 ns, skew 0.562 ns (project's clock report) |
| Clock pin slew | 150 ps typical (`signoff`); 0.5 ns at every tree pin (SDC) | met: 135.0 ps worst register clock pin (`signoff` clocks); every tree pin within 0.5 ns (project's clock slew check) |
| Starting utilization | 52% | 52.56% of the frozen core at the floorplan of Release 1.1, which the ECO keeps |
| Die area | at most 6,400,900 um2 (frozen outline) | 2530 by 2530 um, 6,400,900 um2 (`signoff` goals) |
| Static IR drop | at most 2% per rail at 1.25 times the workload's power | met: 0.25% VDD, 0.24% VSS (project's grid check with the sign-off power check's power by instance); `signoff` ir passes |
| Supply current density | under 70% of the LEF's DC limit at the same power | met: 29.0% VDD, 38.9% VSS worst, both in Metal1 cell pins; vias 2.9% and 3.9% |
| Link throughput | one token per 4 core cycles each way on all four links | met: 4.000 core cycles per token in each of four windows (bench `workload` on the patched sources) |
| Wake latency | at most 10 core cycles | met: 7 (bench `wake`) |
| DRC and LVS | clean, with seal ring and fill | met: DRC 0 with the density rules; LVS clean (`signoff`) |
| Antenna | no net over the ratio | met: 0 nets (`signoff` antenna) |
| Electrical limits | Liberty's and the SDC's slew, capacitance and fanout | met at every pin but the 28 bond pad pins, which the command judges at the board's 10 pF (a 'tool:' row, as in Release 1.1); the project's board slew check passes |
| No released cell moves | `cells_moved` at most 0 | met: 0; `[frozen]` keeps ports, pins, pin order, outline, placement and clock tree with 0 changes |
| Standard cells | about 31,000 cells | 29,382 synthesized; 837,828 um2 in the finished chip |

## Open items

- `signoff` counts the 61 chip pins, which stand on their bond pads on TopMetal2, as nets above Metal5. `make signal-layers` finds no signal or clock wire above Metal5 on either level. This is a 'tool:' row of `signoff/pending` for each level.
- `signoff` judges the bond pad pin of each of the 28 output pads at the pad pin's slew into the board's 10 pF (10.62 ns), which `[[timing.macro_pin]]` lets off on the pad pin but refuses for the bond pad pin. This is a 'tool:' row for each level, and `make board-slew` judges every other pin.
- Release 1.1 keeps DR-29, and `make link-reset-overlap` fails on its RTL (40 of 400 passes), a row of `signoff/pending` for level `kittiwake`. ECO 1 fixes it on the database that is handed over.
- ECO 2's database (run eco2-01) fails equivalence and the gate-level bench, as above. The netlist change must treat every register that reads the new grant term as changed, or be checked formally, and the ECO 2 stages must run again.
- Local in can wait at a link output for as long as link headers keep arriving (DR-30, `make local-in-wait`) in Releases 1.1 and 1.2. ECO 2 fixes it in the RTL. Its bound holds for local in as a whole, and one channel end can wait for a link packet per packet that another channel end of the node sends ahead of it (DR-33).
- No single make has built the three levels from an empty build folder. In run eco2-01 the Release 1.1 and ECO 1 stages came from earlier makes of the same inputs.
- The mutant draw `--seed 2` passes on all three levels with 26 of 30 and 19 of 20 (run record bench-mutants-4). Its four survivors over all modules and one in control logic have traced reasons: no pin shows two of them, and the other three change only timing that the interface leaves open. Draw 3 and the command's own draw pass on level `kittiwake` with 27 of 30 and 18 of 20, and the own draw with the same counts on both ECO levels.
- The testbench holds a link header to its bound of eight packets only in the fairness part of `mixed` (DR-32); assertions and the proof cover the rest.
- The other weaknesses that `doc/signoff.rst` lists: the handshake's timing orderings taken from the register stages, the simulation matching of the netlist change, the incremental global route's GRT-0183 seen in one trial of the edit, the clock leaf choice by distance, the review rows that software keeps, and the slow and fast parasitics as scaled estimates.

## RTL freeze

The RTL was frozen at commit 9d9d73e (691,484 um2 of standard cells with scan flops, run flow-14), with the die of 2530 by 2530 um and the core of 1681.44 by 1682.10 um, which the floorplan takes as inputs. One change followed, at commit c18b5a6, for the reasons below. It brought the cell area to 700,295 um2, 52.56% of the frozen core (+0.66 point). Later changes are ECOs in `eco/`, applied to a copy of the sources.

| Change | Reason |
|---|---|
| A local packet closes at its next row once a link header waits for its output; the last free open-packet register is kept for a free link; channel ends with credits to return are opened first | the workload read up to 4.667 core cycles per token in some link_clk phases (DR-27) |
| One-bit request tag on CREDREQ and CREDSET | model counterexamples L4 and P3, review item DR-20 |
| The rest of a packet cut by a link reset is dropped after the link comes back | model counterexample L3 |
| ECO 1: flush handshake and stale hold in the link transmitter | DR-29 and DR-31, model counterexamples L9 and L10 |
| ECO 2: local in's turn at a link output (`local_due`), and a link input's waiting flag from the state in hand | DR-30, DR-32; setup on the switch's yield path (run eco2-01) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the function checks of `signoff` (lock, design, bench, coverage, mutants) for the three levels, the turn proof of ECO 2 and its fault case, the flow through placement with its floorplan, scan and constraint checks and their fault cases, and `signoff run --early` on the placed database and on each ECO's synthesized netlist. From a clean clone at commit 8c0624a `.ci/run` passed in 12 min 44 s on 8 threads. From a clean clone at commit eaf4f1e, with an empty build folder and an empty HOME, `.ci/run` with the ECO 2 parts passed in 21 min 20 s on 8 threads, while the sign-off of run eco2-01 ran beside it.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make gds` | clock trees, hold repair, routing, the four repair runs, the finished database and the GDS with seal ring and fill |
| `make views` | the hand-off views of Release 1.1 in `build/flow/views/` |
| `make eco-views` | ECO 1 on the released database: the patched sources, their synthesis, the netlist change and its check, the edit, three repair runs, the finished database, the GDS and the views in `build/eco1/flow/` |
| `make eco2-views` | ECO 2 on the database of ECO 1, with the same stages, in `build/eco2/flow/` |
| `make eco2-turn-proof` | the SBY proof of local in's turn on the ECO 2 sources, and `eco2-turn-proof-selftest` its fault case |
| `make signoff` | all of the above, `signoff run` on the three levels side by side, and each level's own checks; a failing own check fails the target unless `signoff/pending` lists it as LEVEL-CHECK |
| `make link-reset-overlap` | the directed run `overlap` (DR-29) on the RTL |
| `make local-in-wait` | the directed run `mixed` with local in's turn at a busy link output checked (DR-30), which fails on Releases 1.1 and 1.2 |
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
