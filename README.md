# Kittiwake-CLN

Kittiwake-CLN is a channel-link node chip in IHP SG13G2: an eight-thread RV32I processor, 32 channel ends and a six-port token switch with one link on each side of the die, in a ring of 81 pads with seal ring and fill. Boards build many-core arrays from these chips, one per array position. The core runs at 100 MHz (`core_clk`) and the links at 50 MHz (`link_clk`), asynchronous to it. The chip holds 13 SRAMs and 29,156 cells after synthesis of revision B's sources, and 40,985 logic, register, buffer and inverter cells with 1,152 spare cells and 3,601 antenna diodes in its finished layout (Release 2.1).

![Revision B, Release 2.1, run diodes-01](runs/layout-revb-diodes.png)

The instruction and data banks sit in the north-west, the destination table under the link N buffer in the north-east, the switch and channel-end logic in the middle, and the link buffers and the SRAM pairs of the register file and the channel buffers in the south.

## Release 2.1 (revision B with diodes at the SRAM inputs)

Release 2.1 is the database handed over: revision B's Release 2.0 with a diode at each signal input of the 13 SRAMs, made by a layout ECO on the released database in `build/revb_diodes/flow/` (`make revb-diodes-views`). The flow's antenna check reads an SRAM's inside from its LEF, so on Release 2.0 two SRAM address nets were over the kit's antenna ratio of 200 on the GDS once the SRAMs' own Metal2 and gates count (section Antenna ratio inside the SRAMs). Two stages on a copy of Release 2.0's `final.odb` mend this and move no cell of Release 2.0 (`doc/signoff.rst`, section Release 2.1):

- `diodes` (`flow/revb_diodes.tcl`) finds the 2,862 signal inputs of the SRAMs by query and puts a diode (`sg13g2_antennanp`) in line with each, outside the macro's halo, and one beside each of the 133 other gates on those 899 nets; it routes the nets again, runs the flow's antenna repair and gives hold endpoints under 0.05 ns at the fast corner a delay cell, the macro pin's diode moving with it (3 cells);
- `diodes_repair` (`flow/revb_diodes_repair.tcl`) gives each diode net with a pin over its slew limit a buffer at the centre of its loads: 13 buffers in two rounds, for the SRAMs' write data, byte mask and address inputs that the diodes' wires had taken up to 0.77 ns against the SRAM's limit of 0.60 ns (32 pins on the first build); it adds 2 hold cells more.

Release 2.1 is run diodes-01 (`runs/diodes-01.rst`), built with the layout scripts and rules of commit 73649b5, which later commits leave unchanged. The ECO started from Release 2.0 as rebuilt from an empty build folder in run antenna-01 (`final.odb` sha256 933480c5a710aa69, the hash recorded there). On its database, `make revb-diodes-signoff` (level `kittiwake_b`, `signoff/kittiwake_b_diodes.toml`) gave:

    SIGNOFF OPEN kittiwake_b (not signed off): 28 passed; open: routing, electrical; not applicable: rebuilt, levels, faults, record
    kittiwake_b: every own check passed

DRC with density, LVS, slack in both modes at three corners, clocks, parasitics, crossings, equivalence, all 24 gate-level runs, power, IR, antenna, mutants and the frozen layout of Release 2.0 (no cell moved, removed or resized; 18 added, 1,393 nets rerouted) pass. Routing and electrical are open only on the level's two 'tool:' rows of `signoff/pending`, where the command judges the bond pads (section Open items). Every own check of the level passes, `make antenna-strict` (no net over the ratio of 200 on the GDS) and `make board-slew` among them. Like revision A, revision B is therefore not signed off.

| Item | Release 2.0 (run revb-05) | Release 2.1 (run diodes-01) |
|---|---|---|
| Strict antenna check (`make antenna-strict`) | fails: 2 nets, 243.0 and 214.9 on Metal2 (run antenna-01) | passes: no net over 200 |
| Antenna diodes (`sg13g2_antennanp`) | 595 (the flow's repair) | 3,601: 2,995 at the SRAM inputs, the rest from the flow's repair |
| Design cells: logic, registers, buffers, inverters (`scripts/cell_counts.py`) | 22,792, 5,992, 11,138, 1,045 (836,041 um2) | 22,792, 5,992, 11,156, 1,045 (836,420 um2): 13 slew buffers and 5 hold cells more |
| Standard-cell area (`signoff`) | 867,733 um2 | 884,475 um2 |
| Setup, slow corner (`signoff` slack) | func +0.352 ns, shift +16.587 ns | func +0.355 ns, shift +16.586 ns |
| Hold, fast corner (`signoff` slack) | func +0.073 ns (output hold; registers +0.091 ns), shift +0.091 ns | func +0.069 ns (output hold; registers +0.094 ns), shift +0.094 ns |
| core_clk insertion and skew (project's clock report) | 2.743 to 3.203 ns, 0.460 ns | 2.776 to 3.238 ns, skew 0.462 ns |
| Link clock to output, worst (project's clock report) | 9.043 ns (`link_e_out_ctl`) | 9.034 ns (`link_e_out_ctl`) |
| Clock pin slew, typical (`signoff` clocks) | 129.7 ps | 129.9 ps |
| Power on the workload, slow corner | 48.4 mW | 48.4 mW |
| Static drop VDD / VSS at 1.25 times the power; current density, worst segment | 0.24% / 0.21%; 26.2% / 30.1% | 0.25% / 0.21%; 26.2% / 30.1% |
| Routed wire (`signoff`) | 3,420,400 um | 3,446,041 um |

The diodes of 479 SRAM pins stand more than 40 um from their pin, the farthest 160.7 um, where the rows beside the macro were full. The strict check passes with them. Scripts of this ECO stay in the build: make rebuilds Release 2.0 unchanged in `build/revb/` and Release 2.1 from it.

## Release 2.0 (revision B)

Revision B is a new layout of the same chip with new base layers, built in `build/revb/` from the RTL with the patches of ECO 1, ECO 2 and ECO 3, with the die, pads, pinout, macros, floorplan and grid of revision A. ECO 3 (`eco/eco3.patch`) fixes design review DR-43, which revision A keeps: when a link goes down in the core cycle after a packet from it was granted a free link output, revision A sends ABORT alone on that output, outside any packet. Revision B carries 1,152 spare cells for metal-only ECOs (32 clusters spread by cell density and a group beside each link transmitter: 920 logic cells, 96 buffers, 64 delay cells and 72 scan registers, 48 on `core_clk` and 24 on `link_clk`, 15,433 um2 without their 352 tie cells), and its `core_clk` tree is balanced below its own latest sink for margin, aiming at an insertion of 3.2 ns and a skew of 0.45 ns (Kittiwake-CLN specification, section Revision B). After the repair stages, three trim stages move the clock delay cells and spare groups that legalization spread, size up clock buffers whose wires are too long for them, and add hold cells (Kittiwake-CLN specification, section Final trim). It is signed off at level `kittiwake_b` with the chip's limits. `make revb-views` builds it, `make revb-function` and `make revb-ci` are its part of CI, and `make signoff` builds it beside revision A.

Release 2.0 is revision B at commit 529d517, run revb-05 (`runs/revb-05.rst`), and its database (`build/revb/flow/final.odb`, GDS and views in `build/revb/flow/`) was handed over until Release 2.1, which is built on it. The run rebuilt the trim and finishing stages at that commit on the stages through `eco_final` of run revb-03 (`runs/revb-03.rst`, an empty build folder at commit 2cf9a7e, 4 h 27 min), whose sources and scripts hash equal at commit 529d517. The whole database has not been rebuilt from an empty build folder at commit 529d517. On that database, `make signoff-level LEVEL=kittiwake_b` with revision B's settings gave:

    SIGNOFF OPEN kittiwake_b (not signed off): 27 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
    kittiwake_b: every own check passed

DRC with density, LVS, slack in both modes at three corners, clocks, parasitics, crossings, equivalence, all 24 gate-level runs, power, IR, antenna and mutants pass. Routing and electrical are open only on the level's two 'tool:' rows of `signoff/pending`, where the command judges the bond pads (section Open items). Every own check of the level passes with its fault case, `make link-grant-cut` (DR-43), `make clock-slew`, `make board-slew`, `make spares` and `make compare-revisions` among them. Like the three levels of revision A, revision B is therefore not signed off.

The own check `make antenna-strict`, added after that run, fails on Release 2.0 as rebuilt from an empty build folder in run antenna-01 with the same cell counts: two SRAM address nets are over the antenna ratio of 200 once the SRAMs' own wires and gates count (section Antenna ratio inside the SRAMs). Release 2.1 mends it. Revision A's three levels fail the same check on one net, a row of `signoff/pending` for each.

The table compares revision A's handed-over release with Release 2.0; Release 2.1's figures are in its section above.

| Item | Revision A, ECO 2 (run eco2-02) | Revision B, Release 2.0 (run revb-05) |
|---|---|---|
| DR-43 (`make link-grant-cut`) | fails | passes |
| Design cells: logic, registers, buffers, inverters (`scripts/cell_counts.py`) | 22,945, 5,992, 10,685, 1,180 (826,978 um2, before the finishing stage) | 22,792, 5,992, 11,138, 1,045 (836,041 um2) |
| Spare cells and their ties | none | 1,152 (15,433 um2) and 352 ties (2,555 um2) |
| core_clk insertion and skew (project's clock report) | up to 3.480 ns, 0.584 ns | 2.743 to 3.203 ns, 0.460 ns: within the limits of 3.5 ns and 0.6 ns, the aim of 3.2 ns missed by 3 ps and that of 0.45 ns by 10 ps |
| Setup, slow corner (`signoff` slack) | func +0.308 ns | func +0.352 ns, shift +16.587 ns |
| Hold, fast corner (`signoff` slack) | func +0.044 ns, shift +0.098 ns | func +0.073 ns (output hold; registers +0.091 ns), shift +0.091 ns |
| Clock pin slew, typical (`signoff` clocks) | 135.0 ps | 129.7 ps |
| Clock tree pin slew, slow (`make clock-slew`) | within 0.5 ns | 0.403 ns worst |
| Link clock to output, worst (project's clock report) | 8.627 ns | 9.043 ns (`link_e_out_ctl`) |
| Power on the workload, slow corner | 47.2 mW | 48.4 mW |
| Static drop VDD / VSS at 1.25 times the power; current density, worst segment | 0.25% / 0.25%; 28.9% / 38.8% | 0.24% / 0.21%; 26.2% / 30.1% |
| Wake latency (`make wake-latency`) | 6 core cycles | 6 core cycles |
| Strict antenna check (`make antenna-strict`, run antenna-01) | fails: 1 net, 212.3 on Metal2 against 200 | fails: 2 nets, 243.0 and 214.9 on Metal2 against 200 |
| Scan chains | 1496, 1496, 1496, 1500 | 4 x 1515 |

Revision A's releases stay as they were released: make rebuilds their databases, `make signoff` signs them off at their own levels, and their ECO scripts and patches stay in the build, because the patches of ECO 1 and ECO 2 also build revision B's sources and `make compare-revisions` holds revision B's die, pins, pad ring, macros and grid to revision A's ECO 2 layout.

## Release 1.3 (ECO 2)

ECO 2 fixes design review DR-30: at a link output, local in waited for as long as link headers kept arriving. Link headers still go first, but once a link packet has been granted while local in claimed, local in's claim goes ahead, so local in waits for at most one link packet after the one in progress, and the sustained workload stays at 4.000 core cycles per token (Kittiwake-CLN specification, section Local in's turn at a link output). It is a functional ECO on the database of Release 1.2, with its own level `kittiwake_eco2`.

Release 1.3 is commit 18ecf79, run release-13 (`runs/release-13.rst`). From a new clone at that commit with an empty build folder, one `make signoff SIGNOFF_RECORD=1` built every stage of the three levels itself (Release 1.1, ECO 1 on its database, ECO 2 on the database of ECO 1), signed off each level at 4 threads as soon as its views were built, ran every own check of each level and exited 0, in 6 h 9 min (stages on 8 threads; the Release 1.1 stages and views took 4 h 8 min of it):

| Level | Database | Verdict (run release-13, commit 18ecf79) |
|---|---|---|
| `kittiwake` | Release 1.1, `build/flow/final.odb` | SIGNOFF OPEN kittiwake, 27 checks passed, open only on its two 'tool:' rows; own checks pass but the listed `link-reset-overlap` (DR-29) and `local-in-wait` (DR-30) |
| `kittiwake_eco1` | Release 1.2 (ECO 1), `build/eco1/flow/final.odb` | SIGNOFF OPEN kittiwake_eco1, 28 checks passed, open only on its two 'tool:' rows; own checks pass but the listed `local-in-wait` (DR-30) |
| `kittiwake_eco2` | ECO 2, `build/eco2/flow/final.odb`, handed over until Release 2.0 | SIGNOFF OPEN kittiwake_eco2, 28 checks passed, open only on its two 'tool:' rows; every own check passes |

The three databases equal byte for byte (`final.v`, `final.def`, `final.odb`) those of runs flow-21, eco1-02 and eco2-02, and the command wrote the same figures to `runs/signoff.csv`. The figures of revision A in this README come from run eco2-02 unless named, since run release-13 rebuilt the same database and measured the same figures. On it, equivalence with the patched RTL's synthesis, the comparison with the RTL, all 24 gate-level bench runs, slack in both modes at three corners (setup +0.308 ns, hold +0.044 ns), the frozen layout with no cell of Release 1.2 moved, clocks, DRC, LVS, antenna, IR and power pass, and every own check of the level passes, `local-in-wait`, `link-reset-overlap` and the turn proof among them. Both directed runs also pass on the ECO 2 synthesis and final netlists (the command's gate-level benches of run release-13).

Revision A keeps design review DR-43: a packet granted a free link output whose input link goes down in the next core cycle leaves ABORT alone on that output (`make link-grant-cut` fails on the sources of all three levels, rows of `signoff/pending`). ECO 3 fixes it in revision B only. No ECO on revision A's database carries it.

**The chip is not signed off.** No level gives SIGNOFF PASS. All four stay open on the two 'tool:' rows of `signoff/pending`, where the command judges the bond pads (section Open items), and all four fail the strict antenna check added later (section Antenna ratio inside the SRAMs). The verdicts in the table above come from run release-13, before that check.

## Release 1.2

Release 1.2 is commit 8c0624a, run eco1-02. It is Release 1.1 (commit da397fd, run flow-21) with ECO 1, a functional change of the four link transmitters made on the released database. ECO 1 fixes the link-cut fault of design review DR-29: a packet cut while its output link was lost for a few cycles could continue on that link once it was back. Release 1.1's and Release 1.2's databases are still rebuilt unchanged by make and signed off at their own levels.

## ECOs

| Item | Release 1.1 (flow-21, eco1-02) | ECO 1 (eco1-02) | ECO 2 (eco2-02) |
|---|---|---|---|
| Change | none | flush handshake and stale hold in the four link transmitters (DR-29, DR-31) | local in's turn at a link output (DR-30) |
| Verdict (run release-13) | SIGNOFF OPEN, tool rows | SIGNOFF OPEN, tool rows | SIGNOFF OPEN, tool rows |
| Cells added, removed, resized, moved (sign-off) | - | 364, 96, 0, 0 | 609, 381, 0, 0 |
| New logic cells, new registers, buffers (netlist change and edit) | - | 228, 32, 32 on the scan enable and reset trees | 397, 4, 2 on the scan enable and reset trees and 174 for far new loads |
| Nets rerouted (sign-off) | - | 1,104 | 1,927 |
| Setup, func, slow / typical / fast (ns) | +0.394 / +4.077 / +4.855 | +0.282 / +4.060 / +4.855 | +0.308 / +4.055 / +4.855 |
| Hold, func, slow / typical / fast (ns) | +0.234 / +0.174 / +0.039 | +0.231 / +0.174 / +0.042 | +0.226 / +0.175 / +0.044 |
| Setup, shift, slow / typical / fast (ns) | +16.206 / +17.430 / +18.152 | +16.200 / +17.428 / +18.151 | +16.198 / +17.426 / +18.150 |
| Hold, shift, slow / typical / fast (ns) | +0.254 / +0.174 / +0.111 | +0.247 / +0.174 / +0.109 | +0.244 / +0.175 / +0.098 |
| core_clk insertion and skew (project's clock report) | up to 3.445 ns, 0.560 ns | up to 3.454 ns, 0.562 ns | up to 3.480 ns, 0.584 ns |
| Link clock to output, worst | 8.622 ns | 8.624 ns | 8.627 ns |
| Worst register clock pin slew, typical (sign-off) | 135.6 ps | 135.0 ps | 135.0 ps |
| Static drop VDD / VSS at 1.25 times the power | 0.25% / 0.24% | 0.25% / 0.24% | 0.25% / 0.25% |
| Current density VDD / VSS, worst segment; via | 29.0% / 38.5%; 2.9% / 3.9% | 29.0% / 38.9%; 2.9% / 3.9% | 28.9% / 38.8%; 2.9% / 3.9% |
| Power on the workload, slow corner | 46.9 mW | 47.1 mW | 47.2 mW |
| Directed run `overlap` (`make link-reset-overlap`) | fails, 40 of 400 passes | passes, 400 of 400 passes | passes |
| Directed run `local-in-wait` | fails | fails | passes |
| Directed run `grant_cut` (`make link-grant-cut`, DR-43) | fails | fails | fails, 5 of 80 passes (ECO 3 is in revision B only) |
| Scan chains | 4 x 1488 | 1492, 1496, 1496, 1500 | 1496, 1496, 1496, 1500 |

## Targets and results

All figures are from run diodes-01 on the handed-over database (Release 2.1) at the slow corner unless named. Release 2.0's figures are in section Release 2.1, and revision A's in sections Release 2.0 and ECOs.

| Item | Target | Measured |
|---|---|---|
| core_clk setup | 100 MHz, 0.3 ns uncertainty, 5% derate, slow corner | met: +0.355 ns worst (func); shift at 25 MHz +16.586 ns (`signoff` slack) |
| Hold, both modes | 50 ps uncertainty, slow, typical and fast corners | met: +0.069 ns worst (func, fast, output hold `link_e_out_data[2]`; registers +0.094 ns); shift +0.094 ns (`signoff` slack) |
| link_clk | 50 MHz, asynchronous to core_clk, 0.6 ns uncertainty | met: its paths are within the slack figures above; the crossings check passes |
| Link inputs | valid 12 ns after link_clk at its pad, held 2 ns | met (`signoff` slack, port budgets against link_clk at the pad) |
| Link outputs | valid within 12 ns of link_clk at the pad into 10 pF | met: 9.034 ns (`link_e_out_ctl`) worst, project's clock report |
| core_clk insertion and skew | at most 3.5 ns from the pad, skew at most 0.6 ns | met: 2.776 to 3.238 ns, skew 0.462 ns (project's clock report) |
| Clock pin slew | 150 ps typical (`signoff`); 0.5 ns at every tree pin (SDC) | met: 129.9 ps worst register clock pin (`signoff` clocks); 0.402 ns worst tree pin, slow corner (project's clock slew check) |
| Starting utilization | 52% | 52.82% of the frozen core at revision B's floorplan (spare cells included) |
| Die area | at most 6,400,900 um2 (frozen outline) | 2530 by 2530 um, 6,400,900 um2 (`signoff` goals) |
| Static IR drop | at most 2% per rail at 1.25 times the workload's power | met: 0.25% VDD, 0.21% VSS (project's grid check with the sign-off power check's power by instance); `signoff` ir passes |
| Supply current density | under 70% of the LEF's DC limit at the same power | met: 26.2% VDD, 30.1% VSS worst, both in Metal1 cell pins; vias 3.0% and 4.0% |
| Link throughput | one token per 4 core cycles each way on all four links | met: 4 core cycles per token (bench `workload` on revision B's sources, `signoff` goals) |
| Wake latency | at most 10 core cycles | met: 6 core cycles on every wake, from the synchronized write pointer that shows a row's last token to the woken thread's first issue (`make wake-latency` on revision B's sources); the sign-off figure `bench_wake_latency_cycles` reads 7, a pin-level estimate (round trip at the pins less two path estimates) |
| DRC and LVS | clean, with seal ring and fill | met: DRC 0 with the density rules; LVS clean (`signoff`) |
| Antenna | no net over the ratio | met: `signoff` antenna finds 0 nets, and on the GDS, with the SRAMs' own wires and gates and a diffusion counted only from the metal that joins it, no net is over the ratio of 200 (`make antenna-strict`) |
| Electrical limits | Liberty's and the SDC's slew, capacitance and fanout | met at every pin but the 28 bond pad pins, which the command judges at the board's 10 pF (a 'tool:' row, as in every release); the project's board slew check passes |
| Standard cells | about 31,000 cells | 29,156 synthesized; 884,475 um2 of standard cells in the finished chip |

## Antenna ratio inside the SRAMs

The sign-off antenna item and the flow's `check_antennas` take the inside of each SRAM from its LEF, which gives an address pin of the 256x32 dual-port macro 16.4 um2 of its own Metal2 on 0.201 um2 of gate, a ratio of 82 against the limit of 200, and the repair counts only the metal outside. The kit's antenna deck reads the SRAMs' own layout in the GDS, but it lets a net with a diode or driver on it reach 20,000, whatever metal joins that diffusion. `make antenna-strict` runs the kit's deck with a diffusion counted only from the layer that joins it, so that every net is held to the LEF's ratio of 200 below that layer, and names each gate over the limit by instance, pin and net (`doc/signoff.rst`, section Own checks). Its fault case, `make antenna-strict-selftest`, runs in CI. The check takes 22 to 27 minutes per level.

Run antenna-01 (`runs/antenna-01.rst`) rebuilt the four databases from an empty build folder and ran the check on each:

| Level | Nets over 200 (Metal2 ratio, all metal) |
|---|---|
| `kittiwake`, Release 1.1 | `net21135`, `A_ADDR[0]` of both register file SRAMs: 212.3, 219.0 |
| `kittiwake_eco1`, Release 1.2 | the same net, 212.3, 219.0 |
| `kittiwake_eco2`, Release 1.3 | the same net, 212.3, 219.0 |
| `kittiwake_b`, Release 2.0 | `net23978`, `A_ADDR[0]` of link S's input buffer SRAM: 243.0; `net24934`, `A_ADDR[0]` of the receive buffer SRAM: 214.9 |
| `kittiwake_b`, Release 2.1 (run diodes-01) | none |

Release 2.1 mends the fault on revision B, the handed-over database, with a diode at each SRAM input and beside each other gate on those nets (section Release 2.1), and `make antenna-strict` passes on its GDS, as it did on a first build of the ECO without the slew repair. Revision A's releases keep the fault: their layout scripts stay as released, so that make rebuilds each database, and no level of revision A is left for an ECO that could carry the diodes. Each of the three misses is a row of `signoff/pending` with its figures. A strict measurement of another build of commit 80daaf4 named `net13660` (`A_ADDR[7]` of both register file SRAMs, 220 on Metal4) on revision A, a net that is within the limit in the rebuild of run antenna-01. The two builds were not compared.

## Open items

- The strict antenna check fails on the three levels of revision A, one SRAM address net at 212.3 against 200 (section Antenna ratio inside the SRAMs), each a row of `signoff/pending`. It passes on Release 2.1, the handed-over database.
- No level gives SIGNOFF PASS. In the command's own checks, revision B (level `kittiwake_b`) and the three levels of revision A are open only on the two 'tool:' rows below, where the command judges the bond pads. Both rows were tried again with `signoff` 1.6d, on Release 2.1 in run diodes-01, on Release 2.0 in run revb-05 and on the Release 1.1 database (`signoff run --only electrical,routing`), and are unchanged.
- `signoff` judges the bond pad pin of each of the 28 output pads at the pad pin's slew into the board's 10 pF (10.62 ns), which `[[timing.macro_pin]]` lets off on the pad pin but refuses for the bond pad pin. This is a 'tool:' row for each level, and `make board-slew` judges every other pin. The command's slew item files every slew failure under that row, as it did with the two pins of `link_s_out_ctl` in run revb-03, so `make board-slew` is what shows any other pin. It did so on the first build of Release 2.1, where the diodes' wires took 32 SRAM inputs over their limit under a sign-off run that passed every other check, and the stage `diodes_repair` was added for them.
- `signoff` counts the 61 chip pins, which stand on their bond pads on TopMetal2, as nets above Metal5. `make signal-layers` finds no signal or clock wire above Metal5 on any level. This is a 'tool:' row of `signoff/pending` for each level.
- Release 2.0's database was not built from an empty build folder at its commit. Its stages through `eco_final` come from run revb-03 at commit 2cf9a7e, whose inputs hash equal at commit 529d517, and only the trim and finishing stages ran at commit 529d517 (run revb-05). A second run of those stages from the same database, in a copy of the folder at 8 threads, gave the same `final.odb`, `final.v` and `final.def` byte for byte. One `make signoff` of the four levels from an empty build folder did not finish inside a session (run release-20): most stage time is single-threaded, and the stages ran two to three times slower on that machine than the same work on others. Run antenna-01 then rebuilt all four databases from an empty build folder, with layout stage inputs equal to those of commit 529d517 (revision B) and of the releases of revision A, and revision B's cell counts equal those of run revb-05. Neither run revb-05 nor run release-13 kept a hash of its database, so the rebuilt ones were not compared byte for byte. Run antenna-01 records the hashes of its four databases. Release 2.1 was built at commit 73649b5 on Release 2.0 as rebuilt in run antenna-01 (its `final.odb` hash equal to the one recorded there). No `make signoff` of all four levels has run with Release 2.1 in it: its level was signed off by `make revb-diodes-signoff` on that build (run diodes-01).
- Revision A keeps DR-43 (`make link-grant-cut` fails on its sources, rows of `signoff/pending`). No ECO on revision A's database carries ECO 3.
- Revision B's `core_clk` tree misses its own aims (3.2 ns and 0.45 ns): the latest sink by 38 ps and the skew by 12 ps on Release 2.1, within the specification's limits of 3.5 ns and 0.6 ns. The diode stages add no clock cell, but each of their routing passes routes again about 1,270 nets whose stored wires the router cannot read back, clock nets among them, and the latest sink moved from 3.203 ns (Release 2.0) to 3.238 ns.
- The diodes of 479 SRAM pins stand 40 to 160.7 um from their pin, where the rows beside the macro were full; the wire between a pin and its diode is joined on whatever layer the router chose. The strict check passes with them on Release 2.1, but it does not hold for another route of those nets without being run again.
- The hold margin of the diode stages (0.05 ns at the fast corner, as in the trim stages) put five delay cells in front of register file SRAM address pins, two of them in series before `B_ADDR[6]` of `u_register_file_b`; the sign-off hold slack at those pins is +0.094 ns or more (the worst register hold endpoint is `B_MEN` of `u_register_file_b`).
- No metal-only ECO has been tried on revision B's spares, so the review rows DR-36 (long connections through a spare buffer) and DR-37 (hold of a new `link_clk` path on spare delay cells) are covered only by the plan.
- Design review DR-44: a neighbour reset shorter than 7 cycles of the reset line state can leave a neighbour of this part with one or two credits more than the chip's buffer has free entries. The interface now gives 7 cycles as the minimum (it gave 4), and the part's own resets drive at least 7. `make link-credit-reset` judges a sweep of 8 phases with and without traffic, not every timing. Trials of 6 cycles with traffic fail in 3 of 13 on the ECO 2 sources and none on the release sources.
- The testbench's neighbours count no grant sampled in the cycle in which they drive their first idle cycle, so the sign-off bench cannot see the credit miscount of a short neighbour reset at any length. Only `make link-credit-reset` covers it.
- `make wake-latency` times only the wakes of thread 0, the only thread that the `wake` case wakes, at one seed and a link phase of 0, and it pairs each wake with the first packet that its channel end opens afterwards, which holds only without contention. The sign-off figure `bench_wake_latency_cycles` stays a pin-level estimate (7 at a link phase of 0, 9 at 15 ns in a run by hand).
- The `grant_cut` sweep is tied to the present timing of the grant: its 80 passes leave about seven core cycles on each side of the failing cycle, at seed 1 and a link phase of 3.1 ns only, and the 25 passes in revision B's `review` run cover five core cycles.
- Release 1.1 keeps DR-29, and `make link-reset-overlap` fails on its RTL (40 of 400 passes), a row of `signoff/pending` for level `kittiwake`. ECO 1 fixes it, and revision B carries the fix.
- Local in can wait at a link output for as long as link headers keep arriving (DR-30, `make local-in-wait`) in Releases 1.1 and 1.2. ECO 2 fixes it, and revision B carries the fix. Its bound holds for local in as a whole, and one channel end can wait for a link packet per packet that another channel end of the node sends ahead of it (DR-33).
- The mutant draws at commit 18ecf79 (run record bench-mutants-5): `--seed 2` catches 26 of 30 and 19 of 20 on all three levels of revision A, `--seed 3` 27 of 30 on levels `kittiwake` and `kittiwake_eco1` and 28 of 30 on `kittiwake_eco2`, with 18 of 20 on each, and the command's own draw in run release-13 27 of 30 and 18 of 20 on each level. In run revb-05 the command's draw on revision B's sources caught 27 of 30 and 18 of 20. Its five survivors were traced afterwards (run record bench-mutants-6): two now fail new steps of `control` and `links`, and the own draw catches 28 of 30 and 19 of 20 on all four levels' sources, with the write of x0, the credit term of a close and a row flag without reset left, whose traces show no pin that can tell. Every survivor of the earlier draws has a traced reason (run records bench-mutants-3 and bench-mutants-4): no pin shows some of them, and the others change only timing that the interface leaves open. In run diodes-01 the command's draw on revision B's sources, with the present testbench, caught 28 of 30 and 19 of 20. The sign-off run of run revb-05 used the testbench before those steps, and `--seed 2` and `--seed 3` were not run again with them. A wake flag raised for every waiting thread, a mutant in none of the draws, passed every run, and the `wake` case now ends with a pace step that fails on it, 568 core cycles against 520 within 4 (run record bench-mutants-7). With that step the own draw still catches 28 of 30 and 19 of 20 on all four levels' sources, and the 24 gate-level runs (`signoff run --only gatesim`) pass on the rebuilt databases of all four levels (run antenna-01). The step sees waiting threads that issue only when most of its six waiters do: a ready bit held high only for waits on room, or only for waits on an idle transmit side, passes it, and no thread waits there in SETD for a close.
- The testbench holds a link header to its bound of eight packets only in the fairness part of `mixed` (DR-32); assertions and the proof cover the rest.
- The other weaknesses that `doc/signoff.rst` lists: the handshake's timing orderings taken from the register stages, the simulation matching of the netlist change for ECO 1, which only the sign-off equivalence check proves, the incremental global route's GRT-0183 seen in one trial of the edit, the clock leaf choice by distance, the review rows that software keeps, and the slow and fast parasitics as scaled estimates.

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

The test command is `make ci`, which `.ci/run` calls: the function checks of `signoff` (lock, design, bench, coverage, mutants) for the three levels of revision A and for level `kittiwake_b` (`make revb-function`, whose sources add ECO 3), the turn proof of ECO 2 and its fault case, the flow through placement with its floorplan, scan and constraint checks and their fault cases, and `signoff run --early` on the placed database and on each ECO's synthesized netlist. From a clean clone at commit 8c0624a `.ci/run` passed in 12 min 44 s on 8 threads. From a clean clone at commit d5256a0, with an empty build folder and an empty HOME, `.ci/run` passed in 24 min 39 s on 8 threads, while the release stages of the record run ran beside it. CI also runs revision B's flow through placement with its floorplan, scan, constraint and spare checks, the spare check's fault case and `signoff run --early` (`make revb-ci`), two targets at a time (`make -j2 ci`): from a clean clone at commit 5a18519 with an empty HOME, `.ci/run` passed in 19 min 20 s, with revision B's repair stages running beside it. The landing check of commit 8abcd3c took 41 min 23 s, over the 20-minute aim. From a clean clone at commit 8a75f04 with an empty HOME, `.ci/run` passed in 22 min 17 s, with revision B's function checks and the new testbench steps. From a clean clone at commit 1c39886 with an empty HOME, `.ci/run` passed in 21 min 12 s, with the pace step of `wake` and the strict antenna check's fault case. From a clean clone at commit 4deb80c with an empty HOME, `.ci/run` passed in 29 min 34 s, over the 20-minute aim; CI builds no layout stage of Release 2.1, whose checks run in `make revb-diodes-signoff`.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make gds` | clock trees, hold repair, routing, the four repair runs, the finished database and the GDS with seal ring and fill |
| `make views` | the hand-off views of Release 1.1 in `build/flow/views/` |
| `make eco-views` | ECO 1 on the released database: the patched sources, their synthesis, the netlist change and its check, the edit, three repair runs, the finished database, the GDS and the views in `build/eco1/flow/` |
| `make eco2-views` | ECO 2 on the database of ECO 1, with the same stages, in `build/eco2/flow/` |
| `make eco2-turn-proof` | the SBY proof of local in's turn on the ECO 2 sources, and `eco2-turn-proof-selftest` its fault case |
| `make signoff` | all of the above (Release 2.0 and then Release 2.1 for revision B), `signoff run` on each level at 4 threads as soon as its views are built, beside the next ECO's build, and each level's own checks beside its run; a failing own check fails the target unless `signoff/pending` lists it as LEVEL-CHECK |
| `make revb-views` | revision B from the sources of level `kittiwake_eco2` with ECO 3: every stage of the release's flow with the settings of `flow/revb.tcl`, `flow/revb_backend.tcl` and `flow/revb_eco.tcl`, spare cells placed after global placement, the finished database, GDS and views in `build/revb/flow/`; `make revb-STAGE` runs any stage target for revision B |
| `make revb-diodes-views` | Release 2.1: Release 2.0's `final.odb` copied to `build/revb_diodes/flow/`, the stages `diodes` and `diodes_repair`, the finishing stage, GDS and views there; `make revb-diodes-STAGE` runs any stage target with that folder |
| `make revb-diodes-signoff` | level `kittiwake_b` on Release 2.1 (`signoff/kittiwake_b_diodes.toml`) with its own checks |
| `make spares` | the spare check on a finished database (`spares-placed` on the placement, `spares-selftest` its fault case on revision A's placement) |
| `make link-reset-overlap` | the directed run `overlap` (DR-29) on the RTL |
| `make local-in-wait` | the directed run `mixed` with local in's turn at a busy link output checked (DR-30), which fails on Releases 1.1 and 1.2 |
| `make link-grant-cut` | the directed run `grant_cut` (DR-43), which fails on revision A's sources |
| `make link-credit-reset` | two link ports face to face: link credit across neighbour resets of 7 cycles and more, and the part's own resets (DR-44) |
| `make wake-latency` | the wake latency measured inside the RTL by a probe bound into the `wake` case |
| `make antenna-strict` | the kit's antenna deck, made strict, on the level's GDS (`CHECK_DIR`, `CHECKS` as for the other own checks), and `antenna-strict-selftest` its fault case |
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
