# Kittiwake-CLN

Kittiwake-CLN is a channel-link node chip in IHP SG13G2: an eight-thread RV32I processor, 32 channel ends and a six-port token switch with one link on each side of the die, in a ring of 81 pads with seal ring and fill. Boards build many-core arrays from these chips, one per array position. The core runs at 100 MHz (`core_clk`) and the links at 50 MHz (`link_clk`), asynchronous to it. The chip holds 13 SRAMs and 29,224 cells after synthesis, 42,199 placed cells in the finished layout.

![Finished chip, run flow-21](runs/layout-routed.png)

The instruction and data banks sit in the north-west, the destination table under the link N buffer in the north-east, the switch and channel-end logic in the middle, and the link buffers and the SRAM pairs of the register file and the channel buffers in the south.

## Release 1.1

Release 1.1 is commit da397fd. Its `make signoff SIGNOFF_RECORD=1` (run flow-21) built the chip in an empty build folder to the GDS and views at commit a44ddcc, whose stage inputs (RTL, constraints, flow scripts) have the same content as at da397fd, and then ran the sign-off run and the project's own checks at da397fd in that folder, where make's content test rebuilt nothing (`runs/flow-21-release.rst`). The command gave **SIGNOFF OPEN kittiwake**: 27 checks passed, among them DRC, LVS, slack in both modes at three corners, antenna, clocks, IR drop and power, and two items stay open, each on a 'tool:' row of `signoff/pending` with the project's own check standing in. **The chip is not signed off**, because the command gives SIGNOFF OPEN, not SIGNOFF PASS, and because the own check `link-reset-overlap` fails on a fault of the RTL (design review DR-29). Every other own check passed. No target of the specification is missed on this database. Every figure below comes from that run, and later commits change no input of its database or of its sign-off run.

The final database, DEF, netlists and LEF, Liberty and SDC views of run flow-21 are byte for byte those of run flow-20 (Release 1.0, commit d8a1bd1), whose earlier stages came from a reused build folder. The SPEF files differ only in their date line, and the two GDS files hold the same layout. Release 1.1 adds the style pass of the flow scripts and documents, the testbench checks of the link grants and of round-robin order with new cases in `resets` and `control`, and the directed run `overlap`.

## Targets and results

All figures are from run flow-21 at commit da397fd, at the slow corner unless named.

| Item | Target | Measured |
|---|---|---|
| core_clk setup | 100 MHz, 0.3 ns uncertainty, 5% derate, slow corner | met: +0.394 ns worst (func); shift at 25 MHz +16.206 ns (`signoff` slack) |
| Hold, both modes | 50 ps uncertainty, slow, typical and fast corners | met: +0.039 ns worst (func, fast); shift +0.111 ns (`signoff` slack) |
| link_clk | 50 MHz, asynchronous to core_clk, 0.6 ns uncertainty | met: its paths are within the slack figures above; the crossings check passes |
| Link inputs | valid 12 ns after link_clk at its pad, held 2 ns | met (`signoff` slack, port budgets against link_clk at the pad) |
| Link outputs | valid within 12 ns of link_clk at the pad into 10 pF | met: 8.622 ns worst (link S ctl), project's clock report |
| core_clk insertion and skew | at most 3.5 ns from the pad, skew at most 0.6 ns | met: 2.885 to 3.445 ns, skew 0.560 ns (project's clock report) |
| Clock pin slew | 150 ps typical (`signoff`); 0.5 ns at every tree pin (SDC) | met: `signoff` clocks passes (worst 135.6 ps typical); every tree pin within 0.5 ns in both modes at three corners, worst 0.465 ns (project's clock slew check) |
| Starting utilization | 52% | 52.56% of the frozen core at the floorplan (52.58% in the placed check) |
| Die area | at most 6,400,900 um2 (frozen outline) | 2530 by 2530 um, 6,400,900 um2 (`signoff` goals) |
| Static IR drop | at most 2% per rail at 1.25 times the workload's power | met: 0.25% VDD, 0.24% VSS (project's grid check with the sign-off power check's power by instance); `signoff` ir passes |
| Supply current density | under 70% of the LEF's DC limit at the same power | met: 29.0% VDD, 38.5% VSS worst, both in Metal1 cell pins; vias 2.9% and 3.9% |
| Link throughput | one token per 4 core cycles each way on all four links | met: 4.000 core cycles per token in each of four windows at different link_clk phases (bench `workload`) |
| Wake latency | at most 10 core cycles | met: 7 (bench `wake`) |
| DRC and LVS | clean, with seal ring and fill | met: DRC 0 with the density rules; LVS clean (`signoff`) |
| Antenna | no net over the ratio | met: 0 nets (`signoff` antenna) |
| Electrical limits | Liberty's and the SDC's slew, capacitance and fanout | met at every pin but the 28 bond pad pins of the output pads, a 'tool:' row (`signoff` electrical open; project's board slew check passes) |
| Power |  | 46.9 mW on the sustained workload at the slow corner, 23.2 mW of it in the output pads (`signoff` power) |
| Standard cells | about 31,000 cells | 29,224 synthesized; 833,187 um2 in the finished chip |

## Open items

- `signoff` counts the 61 chip pins, which stand on their bond pads on TopMetal2, as nets above Metal5. `make signal-layers` finds no signal or clock wire above Metal5. This is a 'tool:' row of `signoff/pending`.
- `signoff` judges the bond pad pin of each of the 28 output pads at the pad pin's slew into the board's 10 pF (10.62 ns), which `[[timing.macro_pin]]` lets off on the pad pin but refuses for the bond pad pin. `make board-slew` finds every other pin within its limit. This is a 'tool:' row of `signoff/pending`.
- The directed run `overlap` (`make link-reset-overlap`) fails on the RTL. When a pass-through packet loses its input link and its output link is reset 60 ns before or 20 ns after, a CREDIT token or the ABORT of the cut packet leaves on the output link after it is back up (40 of 400 passes). The fix needs an RTL change after freeze, which has not been made (DR-29).
- On the mutant draw `--seed 2` the testbench catches 23 of 30 mutants, under the bar of 26. The command's own draw passes (27 of 30, 18 of 20).
- The other weaknesses that `doc/signoff.rst` lists: the review rows that software keeps, and the slow and fast parasitics as scaled estimates.

## RTL freeze

The RTL was frozen at commit 9d9d73e (691,484 um2 of standard cells with scan flops, run flow-14), with the die of 2530 by 2530 um and the core of 1681.44 by 1682.10 um, which the floorplan takes as inputs. One change followed, at commit c18b5a6, for the reasons below. It brought the cell area to 700,295 um2, 52.56% of the frozen core (+0.66 point).

| Change | Reason |
|---|---|
| A local packet closes at its next row once a link header waits for its output; the last free open-packet register is kept for a free link; channel ends with credits to return are opened first | the workload read up to 4.667 core cycles per token in some link_clk phases (DR-27) |
| One-bit request tag on CREDREQ and CREDSET | model counterexamples L4 and P3, review item DR-20 |
| The rest of a packet cut by a link reset is dropped after the link comes back | model counterexample L3 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement with its floorplan, scan and constraint checks and their fault cases, and `signoff run --early` on the placed database, in about 20 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make gds` | clock trees, hold repair, routing, the four repair runs, the finished database and the GDS with seal ring and fill |
| `make views` | the hand-off views in `build/flow/views/` |
| `make signoff` | all of the above, `signoff run` with every check, and the project's own checks (`make own-checks`), about 3.5 hours on 8 threads from an empty build folder (run flow-21) |
| `make link-reset-overlap` | the directed run `overlap` on the RTL, which fails (DR-29) |
| `make model` | the Murphi models (Debian package rumur), outside CI |

Tools: the installed `signoff` command, which is the project's sign-off, and Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and rumur, with the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` is a scratch folder and may be a link to another disk.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: units, pipeline, floorplan, grid, clocks, budgets |
| `doc/interface.rst` | what is seen at the pins and registers, and the rules that software keeps |
| `doc/integration.rst` | pads, clocks, board timing, reset, scan, supplies, grid, power integrity, software rules, hand-off views |
| `doc/signoff.rst` | the flow, the own checks, the testbench and the known weaknesses |
| `doc/design_review.rst` | the review table and the model counterexamples |
| `doc/models.rst` | the Murphi models |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, the sign-off figures (`signoff.csv`) and the layout pictures |
