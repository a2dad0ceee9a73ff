run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
flow-01,scratch core,place,-7.870,-725.4,,,,470390,runs/flow-01-adders.rst
flow-02,scratch core,place,-0.026,-0.03,-0.94,147,,478347,runs/flow-01-adders.rst
flow-03,rtl with 5751 flops,place,-1.944,-262.3,-0.94,,,706640,runs/flow-03-rebuffer.rst
flow-04,rtl with 5751 flops,place,-1.683,-247.2,,,,706640,runs/flow-03-rebuffer.rst
flow-05,rtl with 4779 flops,place,-0.247,-3.4,,,,581749,runs/flow-05-depth.rst
flow-06,rtl with 4779 flops,place,0.016,0.0,,,,549736,runs/flow-05-depth.rst
flow-07,rtl with 4812 flops,place,0.016,0.0,-0.95,700,,552764,runs/flow-07-placed.rst
backend-01,scratch core,cts,0.010,0.0,0.01,,,541978,runs/backend-01-clock-tree.rst
backend-02,rtl with 4812 flops,cts,0.033,0.0,-0.098,,,674842,runs/backend-01-clock-tree.rst
backend-03,scratch core,global route,,,,5281,,,runs/backend-02-global-route.rst
backend-04,scratch core,global route,,,,22,,,runs/backend-02-global-route.rst
backend-05,scratch core,global route,-13.576,,-1.963,0,,,runs/backend-02-global-route.rst
backend-06,rtl with 4812 flops,global route,-5.111,,-2.282,0,,,runs/backend-02-global-route.rst
flow-08,rtl with 32 channel ends (5880 flops),place,0.000,0.0,-0.93,113,,691484,runs/flow-08-thirty-two-ends.rst
backend-07,scratch core,detailed route,0.957,0.0,-0.987,0,0,,runs/backend-03-stream-and-fill.rst
flow-09,rtl with 32 channel ends (5880 flops),global route,0.060,0.0,-0.097,30,,,runs/flow-09-clock-tree.rst
flow-10,rtl with 32 channel ends (5880 flops),place,,,,,,,runs/flow-10-pad-straps.rst
flow-11,destination table moved and clock gates copied,global route,-6.459,,-2.151,0,,,runs/flow-11-routing-gaps.rst
flow-12,gaps between row macros blocked,global route,-0.910,,-0.737,0,,,runs/flow-11-routing-gaps.rst
flow-13,clock gates beside their tree buffers,global route,-0.834,,-0.569,0,,,runs/flow-11-routing-gaps.rst
flow-14,channel ends kept free,detailed route,1.170,0.0,-0.664,0,0,,runs/flow-14-route.rst
flow-15,three ECO rounds and slit pad straps from a clean checkout,sign-off,0.328,0.0,0.104,0,0,961538,runs/flow-15-eco-signoff.rst
flow-16,closing ECO with the old shift round,eco_close (stopped: core_clk skew 1.793 ns),-0.124,0.0,-0.663,,,,runs/flow-16-closing-eco.rst
flow-17,closing ECO: tree balanced on routed wires and shared ties,sign-off,0.252,0.0,0.105,0,0,940004,runs/flow-16-closing-eco.rst
flow-18a,RTL c18b5a6; SRAM pin bands and fixed output buffers; ties shared at placement; fitted wire RC; one buffer per clock gate,global route,-0.104,0.0,-0.004,0,,820319,runs/flow-18-estimates-and-tree.rst
flow-18b,as flow-18a with gate copies split at SRAM rows and clock drivers sized on the global routes,global route,0.006,0.0,-0.015,0,,816783,runs/flow-18-estimates-and-tree.rst
flow-19,closure run: RTL c18b5a6 and the flow of flow-18b with the repair script of commit fb301f3,sign-off,0.394,0.0,0.038,0,0,832799,runs/flow-19-closure.rst
flow-20,release run: slew drivers sized in the last repair run and a fourth repair run for hold,sign-off,0.394,0.0,0.039,0,0,833187,runs/flow-20-release.rst
flow-21,release run from an empty build folder: stages at a44ddcc and sign-off at da397fd with the same stage inputs; database identical to flow-20,sign-off,0.394,0.0,0.039,0,0,833187,runs/flow-21-release.rst
eco1-01,ECO 1 on the release database (flush handshake and stale hold in the link transmitters): ECO stages at 22d1020 on flow-21's release stages,sign-off,0.306,0.0,0.043,0,0,837761,runs/eco1-01-link-flush.rst
eco1-02,Release 1.2: ECO 1 on the release database; release stages built by make at f669af5 and kept by content at 8c0624a; ECO stages and sign-off of both levels at 8c0624a in one build folder begun empty,sign-off,0.282,0.0,0.042,0,0,837828,runs/eco1-02-release.rst
eco2-01,ECO 2 on the Release 1.2 database (local in's turn at a link output): ECO 2 stages at 04abfc7 on kept Release 1.1 and ECO 1 stages; sign-off of level kittiwake_eco2 at 9a133d9; fails equiv (60 registers) and gatesim (6 of 24),sign-off,0.165,0.0,0.044,0,,,runs/eco2-01-local-turn.rst
eco2-02,ECO 2 on the Release 1.2 database with the netlist change proved formally and buffers for far new loads: ECO 2 stages built by make at 808e4d3 on kept Release 1.1 and ECO 1 stages; sign-off of level kittiwake_eco2; equiv rtl and gatesim pass (FAIL only on their three stale pending rows),sign-off,0.308,0.0,0.044,0,0,840065,runs/eco2-02-proved-edit.rst
record-13,Three levels in one build folder begun empty: Release 1.1 stages by make signoff at a48259a; ECO 1 and ECO 2 stages and sign-off of all three levels by make signoff SIGNOFF_RECORD=1 at ae96f04; all three SIGNOFF OPEN on the two tool rows; databases equal to flow-21 eco1-02 and eco2-02; own checks not finished,sign-off,0.308,0.0,0.044,0,0,840065,runs/eco2-02-proved-edit.rst
release-13,Release 1.3: make signoff SIGNOFF_RECORD=1 at 18ecf79 from an empty build folder built all three levels and signed them off with every own check in 6 h 9 min (exit 0); all three SIGNOFF OPEN on the two tool rows; databases equal to flow-21 eco1-02 and eco2-02,sign-off,0.308,0.0,0.044,0,0,840065,runs/release-13.rst
release-20,Four levels in one make signoff SIGNOFF_RECORD=1 at 5a18519 from an empty build folder: did not finish in the session; revision A stopped in the Release 1.1 eco stage after 4 h 38 min; revision B built through its second repair stage and in its third; no level signed off,eco,,,,,,,runs/release-20.rst
eco3-01,ECO 3 (DR-43) in the sources: directed run grant_cut fails on revision A's sources (5 of 80 passes) and passes on revision B's; function checks of all four levels pass at f48028c,rtl,,,,,,,runs/eco3-01-grant-cut.rst
bench-wake-01,Wake latency measured by a probe in the RTL: 6 core cycles on the release and ECO 2 and revision B sources against the pin-level estimate of 7,rtl,,,,,,,runs/bench-wake-01.rst
link-credit-01,Two link ports face to face: neighbour resets of 4 to 6 reset line cycles leave one or two credits too many and 7 and more are exact; minimum neighbour reset 7 cycles (DR-44),rtl,,,,,,,runs/link-credit-01.rst
revb-02,Revision B with ECO 3 from the floorplan at 05461be (RTL of f48028c): GDS and views in 3 h 48 min; SIGNOFF FAIL kittiwake_b (core_clk 3.733 ns skew 0.968 ns; hold -0.011 ns fast; one clock pin slew; fanout; one spare tie net unrouted); DRC and LVS pass,sign-off,,,-0.011,0,0,835667,runs/revb-02.rst
revb-03,Revision B from an empty build folder at 2cf9a7e with the three trim stages: SIGNOFF OPEN kittiwake_b on its tool rows (27 passed; DRC and LVS pass); core_clk 2.732 to 3.204 ns skew 0.471 ns; board-slew fails on link_s_out_ctl (1.45 ns) from a trim hold cell legalized 446 um from its pad,sign-off,0.352,0,0.072,0,0,867775,runs/revb-03.rst
revb-04,Revision B trim and finishing stages again at 3953536 with output hold cells ahead of the pad drivers: board-slew passes; signoff --only slack electrical clocks parasitics routing antenna passes but the tool rows; whole sign-off not run,eco,0.352,0,0.071,0,,867731,runs/revb-04.rst
revb-05,Revision B trim and finishing stages again at 529d517 with the link_clk trunk driver sized up: SIGNOFF OPEN kittiwake_b on its tool rows (27 passed; DRC and LVS pass) and every own check passes; clock tree pin slew 0.403 ns worst; core_clk 2.743 to 3.203 ns skew 0.460 ns; Release 2.0,sign-off,0.352,0,0.073,,0,867733,runs/revb-05.rst
antenna-01,All four levels rebuilt from an empty build folder (revision B with the cell counts of revb-05); make antenna-strict fails on each: revision A net21135 (register file A_ADDR[0]) 212.3 on Metal2; revision B net23978 243.0 and net24934 214.9 on Metal2; sign-off not run,gds,,,,,,,runs/antenna-01.rst
diodes-01,Release 2.1: diodes at the 2862 SRAM inputs and 133 other gates on their nets (stage diodes) and 13 slew buffers (stage diodes_repair) on Release 2.0 as rebuilt in antenna-01: SIGNOFF OPEN kittiwake_b on its tool rows (28 passed; frozen passes; DRC and LVS pass) and every own check passes; make antenna-strict passes; board-slew failed on the build without diodes_repair (32 SRAM pins to 0.77 ns),sign-off,0.355,0,0.069,,0,884475,runs/diodes-01.rst
