Kittiwake-CLN integration notes
===============================

Kittiwake-CLN is delivered as one flat chip with its pad ring, seal ring and fill. The pin functions and the link protocol are defined in the interface document.

The database handed over is that of revision B, Release 2.1 (run diodes-01: ``build/revb_diodes/flow/final.odb``, its GDS ``build/revb_diodes/flow/final.gds`` and the views in ``build/revb_diodes/flow/views/``), judged at level ``kittiwake_b`` with ``signoff/kittiwake_b_diodes.toml``: SIGNOFF OPEN, open only on the two 'tool:' rows of the README, with every own check of the level passing, the strict antenna check (``make antenna-strict``) among them. Release 2.1 is revision B's Release 2.0 (run revb-05 at commit 529d517, ``build/revb/flow/final.odb``) with a diode at each of the 2,862 signal inputs of the 13 SRAMs and beside each of the 133 other gates on those nets, 13 buffers that keep those nets within the SRAMs' slew limit and five hold delay cells, added by a layout ECO that moves no cell of Release 2.0 (section Revisions). Pins, pads, pin timing, scan ports, supplies and the clock trees are those of Release 2.0. Revision B is a new layout of the sources of revision A's ECO 2 with ECO 3 (section Revisions). Revision A's last release, Release 1.3, is the database of ECO 2 (run eco2-02, ``build/eco2/flow/final.odb``, level ``kittiwake_eco2``, run release-13 at commit 18ecf79). It is built on the database of ECO 1 (Release 1.2, commit 8c0624a, run eco1-02), which is built on that of Release 1.1, and make rebuilds all three.

ECO 1 changes only the link transmitters: each drops the tokens it had queued before a link was lost and sends nothing after a loss until they are gone, so the first token on a link that comes back starts a packet (design review DR-29 and DR-31). Each link transmitter gains eight registers. ECO 2 changes the order in which a link output grants waiting headers and the node's own packets (design review DR-30), so that local in waits for at most one link packet after the one in progress. It adds four registers (``local_due``) to the token switch. Neither changes anything else at the pins: pads, pin timing, scan ports and the supplies stay those of Release 1.1, and the scan chains grow by the new registers (section Test mode and scan). Pins, outline, placement of every released cell, the power grid and the clock trees apart from the new sinks are those of Release 1.1. ECO 2 removes 381 logic cells of Release 1.2 and adds the cells of the new grant logic, buffers beside released drivers for far new loads, and the repairs' buffers and sizes. The generated tables below come from revision B's database. The databases of Release 1.1 (``build/flow/final.odb``) and Release 1.2 (``build/eco1/flow/final.odb``) are still rebuilt by make and signed off at their own levels, and they keep the faults that the ECOs fix.

Revisions
---------

The chip has two revisions. They have the same function and are planned with the same die, pads, pinout, macros, floorplan and power grid, and they differ in their base layers. Revision B is handed over as Release 2.1 (run diodes-01), open at level ``kittiwake_b`` only on the command's 'tool:' rows, as revision A's levels are. Release 2.1 is Release 2.0 (run revb-05) with diodes at the SRAM inputs, a layout ECO on its database. Revision A's Release 1.3 was handed over before it, and its databases are still rebuilt and signed off at their own levels.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - Database
     - Views
     - Level
   * - A
     - 1.3 (ECO 2 on Release 1.2, which is ECO 1 on Release 1.1)
     - ``build/eco2/flow/final.odb``, GDS ``build/eco2/flow/final.gds``
     - ``build/eco2/flow/views/``
     - ``kittiwake_eco2``
   * - B
     - 2.0 (a new layout of the sources of revision A's ECO 2 with ECO 3)
     - ``build/revb/flow/final.odb``, GDS ``build/revb/flow/final.gds``
     - ``build/revb/flow/views/``
     - ``kittiwake_b`` (``signoff/kittiwake_b.toml``, run revb-05)
   * - B
     - 2.1, handed over (Release 2.0 with diodes at the SRAM inputs)
     - ``build/revb_diodes/flow/final.odb``, GDS ``build/revb_diodes/flow/final.gds``
     - ``build/revb_diodes/flow/views/``, with its pad list, grid description and power integrity table in ``handoff/``
     - ``kittiwake_b`` (``signoff/kittiwake_b_diodes.toml``)

Revision B is built from the RTL with the patches of ECO 1, ECO 2 and ECO 3. ECO 3 is a fix of the token switch that revision A does not carry (design review DR-43): when a link goes down in the core cycle after a packet from it was granted a free link output, revision A can send ABORT alone on that output, outside any packet, and revision B sends nothing of that packet. A neighbour of this part discards such an ABORT as a header that holds a control token, so no data is lost, but the token uses one link credit. Otherwise the function, pin timing, scan ports, supplies and software rules of the two revisions are the same, so every section of these notes holds for both revisions unless it names one. The tables generated from a database (spare cells, pads, power grid, power integrity) come from revision B's Release 2.1 database of run diodes-01, and the own checks of each level of revision A write that level's tables to ``build/checks_eco2/handoff/`` and the like. ``scripts/compare_revisions.py`` compares the die outline, every chip pin with its shapes, every pad-ring cell and macro with its place and orientation, and the power grid's wires above Metal1 of two layouts. On the finished layouts of runs revb-02, revb-03, revb-05 and diodes-01 and of revision A's ECO 2, rebuilt in the same session as each, it found 65 chip pins, 430 pad-ring cells and macros and 31,495 grid wires above Metal1 equal (``make compare-revisions``). Revision B's tables are also written to its ``views/handoff/`` folder with its views.

Revision B differs from revision A inside the core in three ways:

- It holds 1,152 spare cells for metal-only ECOs (section Spare cells).
- Its ``core_clk`` tree is balanced below its own latest sink rather than lifted to a target, aiming at an insertion of at most 3.2 ns and a skew of at most 0.45 ns at the slow corner (revision A: up to 3.480 ns, skew 0.584 ns, run eco2-02). In run diodes-01 the project's clock report on Release 2.1 read 2.776 to 3.238 ns, skew 0.462 ns (2.743 to 3.203 ns, skew 0.460 ns on Release 2.0, run revb-05), within the limits and just over the aims.
- The logic of ECO 1 and ECO 2 is synthesized with the rest, so the ECO buffers of revision A and its removed cells are gone, and the cells, their places, the scan chain order and the clock tree's cells are all new.

Its four scan chains hold 1515 flops each (1409, 1409, 1408 and 1408 ``core_clk`` flops, then 106, 106, 107 and 107 link flops, run release-20, placement; section Test mode and scan gives revision A's), each with one lockup latch between its ``core_clk`` and link flops, and the spare registers are stages of the chains like any other flop. The hand-off netlist of revision B gives its order.

Spare cells
-----------

Revision B holds 1,152 spare cells in 36 groups: 32 clusters spread over the core by the placement's cell density, with 21 logic cells, two buffers, one delay cell and one ``core_clk`` register each, and one group beside each link transmitter with 62 logic cells, eight buffers, eight delay cells, six ``link_clk`` registers and four ``core_clk`` registers. The mix follows the cells that ECO 1 and ECO 2 added (Kittiwake-CLN specification, section Revision B). Every spare cell's name starts with ``spare_``, then the group (``spare_07_`` or ``spare_link_n_``). The spares are not part of the function and are counted apart from the design's cells.

- A spare logic cell has every input tied low by a tie cell of its group, one tie cell for every eight inputs, and its output open. It is marked do-not-touch in the database.
- A spare register (sg13g2_sdfrbpq) has D tied low and RESET_B tied high, its clock on its domain's tree as an ungated sink, and SCE on the scan enable tree, and it is a stage of a scan chain. No spare register sits behind a clock gate: a register that must hold its value is built from a spare register and a spare ``sg13g2_mux2_1`` that feeds Q back.
- A metal-only ECO may change Metal1 to Metal5 and Via1 to Via4 only. To use a spare, cut the connection from its tie cell to each used input and wire the input to its new net; a spare register's clock and scan connections stay. A connection of more than about 300 um goes through one of the group's spare buffers, and a new ``link_clk`` path takes one or two of the group's delay cells for hold at the fast corner (estimates from the Liberty tables).

The table gives each group, the place of its centre from the core's lower-left corner, the region of the core and the unit whose cells are nearest to it. On the placed database of run release-20, the spare check (``scripts/check_spares.py``, as ``make spares-placed`` runs it) measured the largest distance from any placed logic cell to the nearest group as 314.6 um (limit 400 um), with every group within its limit of 60 um. The later stages legalize the spares again, and the trim stages move a group that they spread beyond 60 um whole (Kittiwake-CLN specification, section Final trim). On the finished layout of run diodes-01 (Release 2.1), as of run revb-05, the check passes with a reach of 340.6 um, and the table gives that layout's groups.

.. generated by scripts/check_spares.py from the final database of run diodes-01; edit the script or the layout, not this table

.. list-table::
   :header-rows: 1

   * - Group
     - Centre from the core's lower left (um)
     - Region of the core
     - Cells around it
     - Logic cells, buffers and delay cells
     - Registers on core_clk
     - Registers on link_clk
   * - ``spare_00``
     - 334, 176
     - south west
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_01``
     - 1410, 195
     - south east
     - ``link_e``
     - 24
     - 1
     - 0
   * - ``spare_02``
     - 73, 790
     - middle west
     - ``thread_pipeline.thread_select``
     - 24
     - 1
     - 0
   * - ``spare_03``
     - 147, 636
     - middle west
     - ``thread_pipeline.execute_stage``
     - 24
     - 1
     - 0
   * - ``spare_04``
     - 327, 639
     - middle west
     - ``thread_pipeline.decode_stage``
     - 24
     - 1
     - 0
   * - ``spare_05``
     - 456, 800
     - middle west
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_06``
     - 571, 647
     - centre
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_07``
     - 736, 803
     - centre
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_08``
     - 817, 655
     - centre
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_09``
     - 1003, 654
     - centre
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_10``
     - 1185, 665
     - middle east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_11``
     - 920, 194
     - south centre
     - ``link_s``
     - 24
     - 1
     - 0
   * - ``spare_12``
     - 1370, 644
     - middle east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_13``
     - 1451, 808
     - middle east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_14``
     - 1589, 678
     - middle east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_15``
     - 1603, 956
     - middle east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_16``
     - 1451, 999
     - middle east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_17``
     - 1344, 1094
     - middle east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_18``
     - 1287, 866
     - middle east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_19``
     - 1173, 1037
     - middle east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_20``
     - 1096, 869
     - centre
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_21``
     - 971, 1047
     - centre
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_22``
     - 914, 837
     - centre
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_23``
     - 259, 804
     - middle west
     - ``config_unit``
     - 24
     - 1
     - 0
   * - ``spare_24``
     - 341, 1303
     - north west
     - ``thread_pipeline.fetch_stage``
     - 24
     - 1
     - 0
   * - ``spare_25``
     - 811, 1312
     - north centre
     - ``link_w``
     - 24
     - 1
     - 0
   * - ``spare_26``
     - 1002, 1240
     - north centre
     - ``token_switch``
     - 24
     - 1
     - 0
   * - ``spare_27``
     - 1222, 1249
     - north east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_28``
     - 1393, 1273
     - north east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_29``
     - 1595, 1546
     - north east
     - ``link_e``
     - 24
     - 1
     - 0
   * - ``spare_30``
     - 1580, 1220
     - north east
     - ``channel_end_unit``
     - 24
     - 1
     - 0
   * - ``spare_31``
     - 1186, 1498
     - north east
     - ``link_n``
     - 24
     - 1
     - 0
   * - ``spare_link_n``
     - 1064, 1512
     - north centre
     - ``link_n``
     - 78
     - 4
     - 6
   * - ``spare_link_e``
     - 1403, 1495
     - north east
     - ``channel_end_unit``
     - 78
     - 4
     - 6
   * - ``spare_link_s``
     - 937, 124
     - south centre
     - ``link_s``
     - 78
     - 4
     - 6
   * - ``spare_link_w``
     - 572, 1296
     - north centre
     - ``thread_pipeline.fetch_stage``
     - 78
     - 4
     - 6

Pads
----

The ring holds 81 pads, 20 on each of the north, east and south sides and 21 on the west side. Each side carries one link of 12 pads and one pad each of VDD, VSS, IOVDD and IOVSS. The fifth supply pad of a side is VDD on the north, VSS on the east, IOVDD on the south and IOVSS on the west. The core clock, link clock and reset pads are at the west end of the south side. Positions count from the west end of the north and south sides and from the south end of the east and west sides.

.. generated by scripts/handoff_tables.py from the final database of run diodes-01; edit the script or the layout, not this table

.. list-table::
   :header-rows: 1

   * - Side
     - Position
     - Pin or supply
     - Function
     - Pad cell
     - Instance
   * - south
     - 1
     - ``core_clk``
     - core clock
     - sg13g2_IOPadIn
     - ``u_pad_core_clk``
   * -
     - 2
     - ``link_clk``
     - link clock
     - sg13g2_IOPadIn
     - ``u_pad_link_clk``
   * -
     - 3
     - ``rst_n``
     - reset, active low
     - sg13g2_IOPadIn
     - ``u_pad_rst_n``
   * -
     - 4
     - ``VDD``
     - core supply
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_s``
   * -
     - 5
     - ``VSS``
     - core supply
     - sg13g2_IOPadVss
     - ``u_pad_vss_s``
   * -
     - 6
     - ``link_s_in_data[0]``
     - link s input, data bit 0
     - sg13g2_IOPadIn
     - ``u_pad_link_s_in_data_0``
   * -
     - 7
     - ``link_s_in_data[1]``
     - link s input, data bit 1
     - sg13g2_IOPadIn
     - ``u_pad_link_s_in_data_1``
   * -
     - 8
     - ``link_s_in_data[2]``
     - link s input, data bit 2
     - sg13g2_IOPadIn
     - ``u_pad_link_s_in_data_2``
   * -
     - 9
     - ``link_s_in_data[3]``
     - link s input, data bit 3
     - sg13g2_IOPadIn
     - ``u_pad_link_s_in_data_3``
   * -
     - 10
     - ``link_s_in_ctl``
     - link s input, control
     - sg13g2_IOPadIn
     - ``u_pad_link_s_in_ctl``
   * -
     - 11
     - ``link_s_in_credit``
     - link s input, credit
     - sg13g2_IOPadIn
     - ``u_pad_link_s_in_credit``
   * -
     - 12
     - ``link_s_out_data[0]``
     - link s output, data bit 0
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_s_out_data_0``
   * -
     - 13
     - ``link_s_out_data[1]``
     - link s output, data bit 1
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_s_out_data_1``
   * -
     - 14
     - ``link_s_out_data[2]``
     - link s output, data bit 2
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_s_out_data_2``
   * -
     - 15
     - ``link_s_out_data[3]``
     - link s output, data bit 3
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_s_out_data_3``
   * -
     - 16
     - ``link_s_out_ctl``
     - link s output, control
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_s_out_ctl``
   * -
     - 17
     - ``link_s_out_credit``
     - link s output, credit
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_s_out_credit``
   * -
     - 18
     - ``IOVDD``
     - I/O supply
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_s``
   * -
     - 19
     - ``IOVSS``
     - I/O supply
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_s``
   * -
     - 20
     - ``IOVDD``
     - I/O supply
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_s2``
   * - east
     - 1
     - ``IOVSS``
     - I/O supply
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_e``
   * -
     - 2
     - ``VDD``
     - core supply
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_e``
   * -
     - 3
     - ``VSS``
     - core supply
     - sg13g2_IOPadVss
     - ``u_pad_vss_e``
   * -
     - 4
     - ``link_e_in_data[0]``
     - link e input, data bit 0
     - sg13g2_IOPadIn
     - ``u_pad_link_e_in_data_0``
   * -
     - 5
     - ``link_e_in_data[1]``
     - link e input, data bit 1
     - sg13g2_IOPadIn
     - ``u_pad_link_e_in_data_1``
   * -
     - 6
     - ``link_e_in_data[2]``
     - link e input, data bit 2
     - sg13g2_IOPadIn
     - ``u_pad_link_e_in_data_2``
   * -
     - 7
     - ``link_e_in_data[3]``
     - link e input, data bit 3
     - sg13g2_IOPadIn
     - ``u_pad_link_e_in_data_3``
   * -
     - 8
     - ``link_e_in_ctl``
     - link e input, control
     - sg13g2_IOPadIn
     - ``u_pad_link_e_in_ctl``
   * -
     - 9
     - ``link_e_in_credit``
     - link e input, credit
     - sg13g2_IOPadIn
     - ``u_pad_link_e_in_credit``
   * -
     - 10
     - ``link_e_out_data[0]``
     - link e output, data bit 0
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_e_out_data_0``
   * -
     - 11
     - ``link_e_out_data[1]``
     - link e output, data bit 1
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_e_out_data_1``
   * -
     - 12
     - ``link_e_out_data[2]``
     - link e output, data bit 2
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_e_out_data_2``
   * -
     - 13
     - ``link_e_out_data[3]``
     - link e output, data bit 3
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_e_out_data_3``
   * -
     - 14
     - ``link_e_out_ctl``
     - link e output, control
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_e_out_ctl``
   * -
     - 15
     - ``link_e_out_credit``
     - link e output, credit
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_e_out_credit``
   * -
     - 16
     - ``VSS``
     - core supply
     - sg13g2_IOPadVss
     - ``u_pad_vss_e2``
   * -
     - 17
     - ``IOVDD``
     - I/O supply
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_e``
   * -
     - 18
     - ``scan_out[3]``
     - scan out, chain 3
     - sg13g2_IOPadOut4mA
     - ``u_pad_scan_out_3``
   * -
     - 19
     - ``scan_out[2]``
     - scan out, chain 2
     - sg13g2_IOPadOut4mA
     - ``u_pad_scan_out_2``
   * -
     - 20
     - ``scan_out[1]``
     - scan out, chain 1
     - sg13g2_IOPadOut4mA
     - ``u_pad_scan_out_1``
   * - north
     - 1
     - ``scan_in[2]``
     - scan in, chain 2
     - sg13g2_IOPadIn
     - ``u_pad_scan_in_2``
   * -
     - 2
     - ``scan_in[3]``
     - scan in, chain 3
     - sg13g2_IOPadIn
     - ``u_pad_scan_in_3``
   * -
     - 3
     - ``scan_out[0]``
     - scan out, chain 0
     - sg13g2_IOPadOut4mA
     - ``u_pad_scan_out_0``
   * -
     - 4
     - ``VDD``
     - core supply
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_n``
   * -
     - 5
     - ``VSS``
     - core supply
     - sg13g2_IOPadVss
     - ``u_pad_vss_n``
   * -
     - 6
     - ``link_n_in_data[0]``
     - link n input, data bit 0
     - sg13g2_IOPadIn
     - ``u_pad_link_n_in_data_0``
   * -
     - 7
     - ``link_n_in_data[1]``
     - link n input, data bit 1
     - sg13g2_IOPadIn
     - ``u_pad_link_n_in_data_1``
   * -
     - 8
     - ``link_n_in_data[2]``
     - link n input, data bit 2
     - sg13g2_IOPadIn
     - ``u_pad_link_n_in_data_2``
   * -
     - 9
     - ``link_n_in_data[3]``
     - link n input, data bit 3
     - sg13g2_IOPadIn
     - ``u_pad_link_n_in_data_3``
   * -
     - 10
     - ``link_n_in_ctl``
     - link n input, control
     - sg13g2_IOPadIn
     - ``u_pad_link_n_in_ctl``
   * -
     - 11
     - ``link_n_in_credit``
     - link n input, credit
     - sg13g2_IOPadIn
     - ``u_pad_link_n_in_credit``
   * -
     - 12
     - ``link_n_out_data[0]``
     - link n output, data bit 0
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_n_out_data_0``
   * -
     - 13
     - ``link_n_out_data[1]``
     - link n output, data bit 1
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_n_out_data_1``
   * -
     - 14
     - ``link_n_out_data[2]``
     - link n output, data bit 2
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_n_out_data_2``
   * -
     - 15
     - ``link_n_out_data[3]``
     - link n output, data bit 3
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_n_out_data_3``
   * -
     - 16
     - ``link_n_out_ctl``
     - link n output, control
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_n_out_ctl``
   * -
     - 17
     - ``link_n_out_credit``
     - link n output, credit
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_n_out_credit``
   * -
     - 18
     - ``IOVDD``
     - I/O supply
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_n``
   * -
     - 19
     - ``VDD``
     - core supply
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_n2``
   * -
     - 20
     - ``IOVSS``
     - I/O supply
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_n``
   * - west
     - 1
     - ``test_mode``
     - test mode
     - sg13g2_IOPadIn
     - ``u_pad_test_mode``
   * -
     - 2
     - ``scan_en``
     - scan enable
     - sg13g2_IOPadIn
     - ``u_pad_scan_en``
   * -
     - 3
     - ``scan_in[0]``
     - scan in, chain 0
     - sg13g2_IOPadIn
     - ``u_pad_scan_in_0``
   * -
     - 4
     - ``scan_in[1]``
     - scan in, chain 1
     - sg13g2_IOPadIn
     - ``u_pad_scan_in_1``
   * -
     - 5
     - ``VDD``
     - core supply
     - sg13g2_IOPadVdd
     - ``u_pad_vdd_w``
   * -
     - 6
     - ``VSS``
     - core supply
     - sg13g2_IOPadVss
     - ``u_pad_vss_w``
   * -
     - 7
     - ``link_w_in_data[0]``
     - link w input, data bit 0
     - sg13g2_IOPadIn
     - ``u_pad_link_w_in_data_0``
   * -
     - 8
     - ``link_w_in_data[1]``
     - link w input, data bit 1
     - sg13g2_IOPadIn
     - ``u_pad_link_w_in_data_1``
   * -
     - 9
     - ``link_w_in_data[2]``
     - link w input, data bit 2
     - sg13g2_IOPadIn
     - ``u_pad_link_w_in_data_2``
   * -
     - 10
     - ``link_w_in_data[3]``
     - link w input, data bit 3
     - sg13g2_IOPadIn
     - ``u_pad_link_w_in_data_3``
   * -
     - 11
     - ``link_w_in_ctl``
     - link w input, control
     - sg13g2_IOPadIn
     - ``u_pad_link_w_in_ctl``
   * -
     - 12
     - ``link_w_in_credit``
     - link w input, credit
     - sg13g2_IOPadIn
     - ``u_pad_link_w_in_credit``
   * -
     - 13
     - ``link_w_out_data[0]``
     - link w output, data bit 0
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_w_out_data_0``
   * -
     - 14
     - ``link_w_out_data[1]``
     - link w output, data bit 1
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_w_out_data_1``
   * -
     - 15
     - ``link_w_out_data[2]``
     - link w output, data bit 2
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_w_out_data_2``
   * -
     - 16
     - ``link_w_out_data[3]``
     - link w output, data bit 3
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_w_out_data_3``
   * -
     - 17
     - ``link_w_out_ctl``
     - link w output, control
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_w_out_ctl``
   * -
     - 18
     - ``link_w_out_credit``
     - link w output, credit
     - sg13g2_IOPadOut16mA
     - ``u_pad_link_w_out_credit``
   * -
     - 19
     - ``IOVDD``
     - I/O supply
     - sg13g2_IOPadIOVdd
     - ``u_pad_iovdd_w``
   * -
     - 20
     - ``IOVSS``
     - I/O supply
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_w``
   * -
     - 21
     - ``IOVSS``
     - I/O supply
     - sg13g2_IOPadIOVss
     - ``u_pad_iovss_w2``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Used by
   * - ``core_clk``
     - 100 MHz in functional mode, 25 MHz in scan shift
     - The processor, channel ends, switch and core side of the link ports, and in scan mode the link ports as well.
   * - ``link_clk``
     - 50 MHz
     - The link pins of all four ports.

Both clocks must have edges of at most 0.4 ns (10 to 90%) at the pad. ``link_clk`` has no fixed phase to ``core_clk``, and neighbours in an array may run their link clocks from one source.

Inside the chip each clock pad drives one sg13g2_buf_16 on the first row of the core next to it. Both clocks enter at the south-west corner, yet the link outputs on the far sides must meet the clock-to-output budget including the link clock tree. The link clock is therefore distributed by a trunk with one branch per link port.

Both SDCs model the clock edges at the pads with ``set_input_transition 0.3``, which is the same edge measured between the standard cells' 20 and 80% thresholds. The SDCs thereby hold every pin of both trees to the clock slew limit of 0.5 ns. A board driver with slower edges puts the pad pin itself over that limit (a sg13g2_buf_4 model gave 0.53 ns there).

Board timing
------------

Every link pin is timed against ``link_clk`` at this chip's pad. The budget assumes that the outputs are received by a neighbour of the same part with the same clock at its pad.

.. list-table::
   :header-rows: 1

   * - Pins
     - Requirement
   * - ``link_X_in_data``, ``_in_ctl``, ``_in_credit``
     - Valid 12 ns after the rising edge of ``link_clk`` at the pad, held 2 ns after the next rising edge.
   * - ``link_X_out_data``, ``_out_ctl``, ``_out_credit``
     - Valid within 12 ns of the rising edge of ``link_clk`` at the pad into 10 pF, not changing before 2 ns after it.
   * - ``scan_out``
     - Timed against ``core_clk`` in scan mode (section Test mode and scan).

The output window of one chip and the input window of its neighbour meet exactly, so the skew between their ``link_clk`` pads and the board flight time must come out of the margin that the chip leaves inside the output window. In run diodes-01 every link output of Release 2.1 was valid 9.034 ns after ``link_clk`` at its pad at the slow corner (``link_e_out_ctl``), 2.966 ns inside the window, and in run eco2-02 every output of revision A's ECO 2 database 8.627 ns, 3.373 ns inside (project's clock report). The shortest clock-to-output is not reported, so no margin beyond the 2 ns hold window is given for the board.

Reset and bring-up
------------------

``rst_n`` must be held low for at least 8 periods of ``link_clk`` (160 ns) with both clocks running. It is asserted asynchronously and can be released at any time, because each clock domain releases it through a two-flop synchronizer. A chip in reset drives the reset line state on every link, so its neighbours see the link down and drop traffic to it. With the clocks at 100 and 50 MHz, each link output leaves the reset line state 60 to 90 ns after ``rst_n`` rises. The interface document gives this bound in clock periods (section Resets). After reset the node is unconfigured, every link is enabled and no thread runs.

A node is brought up over any of its links by configuration packets addressed to channel end 255. Until its node id is set, such a packet is delivered whatever its node fields, and credits come back through the link on which it arrived. The usual order is SET_NODE, SET_ROUTE and SET_LINKS, then WRITE_MEMORY for the program, then START for each thread. Loaders must keep the rules in section Software rules.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` must be held at 0 in functional mode. For scan the tester sets ``test_mode`` to 1, holds ``link_clk`` low and clocks ``core_clk`` at up to the scan shift frequency given in section Clocks. The test clock mux then clocks the link domain from ``core_clk``. The reset synchronizers are bypassed, so ``rst_n`` resets every flop directly and must stay high while the chains shift or capture. With ``scan_en`` at 1 each chain shifts by one flop on each rising edge of ``core_clk``, and with ``scan_en`` at 0 the flops capture.

.. list-table::
   :header-rows: 1

   * - Chain
     - Starts at
     - Ends at
     - Length
     - Order
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1496 flops
     - 1400 ``core_clk`` flops, lockup latch ``scan_lockup_0``, 96 link flops
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1496 flops
     - 1396 ``core_clk`` flops, lockup latch ``scan_lockup_1``, 100 link flops
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1496 flops
     - 1391 ``core_clk`` flops, lockup latch ``scan_lockup_2``, 105 link flops
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1500 flops
     - 1399 ``core_clk`` flops, lockup latch ``scan_lockup_3``, 101 link flops

The chains are stitched by placement, and the hand-off netlist gives the order of the flops along each chain. The table gives the chains of revision A's ECO 2 database. Revision B's four chains hold 1515 flops each (section Revisions), and its hand-off netlist gives their order. ECO 1 placed each group of new registers behind a register of its link port and clock on the shortest chain that passes the port, and ECO 2 placed its four registers behind a register of the token switch on chain 0. In Release 1.1 every chain holds 1488 flops, and in Release 1.2 chain 0 holds 1492. Each lockup latch (sg13g2_dllrq) holds the value of the last ``core_clk`` flop for the half cycle in which the later edge of the link tree could otherwise take the next value. No chain ends on the first stage of a synchronizer.

In scan mode every pin is timed against ``core_clk`` at its pad.

.. list-table::
   :header-rows: 1

   * - Pins
     - Requirement
   * - ``scan_in``, ``scan_en``, ``rst_n``
     - Valid 12 ns after the rising edge of ``core_clk`` at the pad, held 2 ns after the next rising edge.
   * - ``scan_out``
     - Valid within 32 ns of the rising edge of ``core_clk`` at the pad into 10 pF, not changing before 2 ns after it.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Pads
     - Use
   * - ``VDD``
     - 1.2 V (1.08 V to 1.32 V)
     - 5
     - Core logic and SRAMs
   * - ``VSS``
     - 0 V
     - 5
     - Core ground
   * - ``IOVDD``
     - 3.3 V
     - 5
     - Pad drivers
   * - ``IOVSS``
     - 0 V
     - 5
     - Pad ground

Every core supply pad joins the core power ring. The board must connect all pads of each net, because the on-chip grid is sized for the current shared among them. The grid was sized for an estimated 100 to 150 mW at the peak workload, which is about 35 mA a pad at 1.25 times that power. The sustained workload measured 25.02 mW in the core cells and SRAMs of revision B's Release 2.1 at the slow corner (run diodes-01, sign-off power check), against 24.97 mW for Release 2.0 (run revb-05), 23.99 mW for revision A's ECO 2 (run eco2-02), 23.93 mW for Release 1.2 (run eco1-02) and 23.75 mW for Release 1.1 (runs flow-21 and eco1-02). At 1.25 times that power this is 29.0 mA a rail, about 5.8 mA a pad. The output pads take another 23.4 mW to drive the board's 10 pF loads, and the core grid does not carry that power.

Power grid
----------

The VDD and VSS pads feed a core ring on TopMetal1 and TopMetal2 through slit pad straps. Straps on both layers cross the core, Metal5 straps run over every SRAM and Metal1 rails run along the rows. The figures in the table are measured from the supply shapes of the finished layout.

.. generated by scripts/handoff_tables.py from the final database of run diodes-01; edit the script or the layout, not this table

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Nets
     - Width (um)
     - Pitch (um)
     - Count
     - Drawn as
   * - core ring
     - TopMetal1
     - VDD, VSS
     - 25.00
     - 30.00
     - 2 + 2
     - east and west sides, 5.00 um apart, VSS inside at 10.00 um from the core
   * - core ring
     - TopMetal2
     - VDD, VSS
     - 25.00
     - 30.00
     - 2 + 2
     - south and north sides, 5.00 um apart, VSS inside at 10.00 um from the core
   * - core straps
     - TopMetal1
     - VDD, VSS
     - 6.00
     - 100.00
     - 17 + 17
     - vertical, VSS 50.00 um from VDD, 34 pieces
   * - core straps
     - TopMetal2
     - VDD, VSS
     - 5.00
     - 100.00
     - 17 + 17
     - horizontal, VSS 50.00 um from VDD, 34 pieces
   * - pad strap of ``u_pad_vdd_e``
     - TopMetal2
     - VDD
     - 66.14
     -
     - 3
     - strips of 18.33, 18.33, 19.48 um, slits of 5.00 um
   * - pad strap of ``u_pad_vdd_n``
     - TopMetal2
     - VDD
     - 65.00
     -
     - 3
     - strips of 18.33, 18.33, 18.34 um, slits of 5.00 um
   * - pad strap of ``u_pad_vdd_n2``
     - TopMetal2
     - VDD
     - 65.00
     -
     - 3
     - strips of 18.33, 18.33, 18.34 um, slits of 5.00 um
   * - pad strap of ``u_pad_vdd_s``
     - TopMetal2
     - VDD
     - 65.00
     -
     - 3
     - strips of 18.33, 18.33, 18.34 um, slits of 5.00 um
   * - pad strap of ``u_pad_vdd_w``
     - TopMetal2
     - VDD
     - 65.00
     -
     - 3
     - strips of 18.33, 18.33, 18.34 um, slits of 5.00 um
   * - pad strap of ``u_pad_vss_e``
     - TopMetal2
     - VSS
     - 65.00
     -
     - 3
     - strips of 18.33, 18.33, 18.34 um, slits of 5.00 um
   * - pad strap of ``u_pad_vss_e2``
     - TopMetal2
     - VSS
     - 65.00
     -
     - 3
     - strips of 18.33, 18.33, 18.34 um, slits of 5.00 um
   * - pad strap of ``u_pad_vss_n``
     - TopMetal1
     - VSS
     - 65.00
     -
     - 3
     - strips of 18.33, 18.33, 18.34 um, slits of 5.00 um
   * - pad strap of ``u_pad_vss_s``
     - TopMetal1
     - VSS
     - 65.00
     -
     - 3
     - strips of 18.33, 18.33, 18.34 um, slits of 5.00 um
   * - pad strap of ``u_pad_vss_w``
     - TopMetal2
     - VSS
     - 65.00
     -
     - 3
     - strips of 18.33, 18.33, 18.34 um, slits of 5.00 um
   * - SRAM straps over RM_IHPSG13_1P_1024x32_c2_bm_bist
     - Metal5
     - VDD, VSS
     - 2.00
     - 20.00
     - 17 + 17 a macro
     - 4 macros, horizontal
   * - SRAM straps over RM_IHPSG13_1P_64x64_c2_bm_bist
     - Metal5
     - VDD, VSS
     - 2.00
     - 20.00
     - 3 + 3 a macro
     - 1 macro, horizontal
   * - SRAM straps over RM_IHPSG13_2P_256x16_c2_bm_bist
     - Metal5
     - VDD, VSS
     - 2.00
     - 20.00
     - 7 + 7 a macro
     - 4 macros, horizontal
   * - SRAM straps over RM_IHPSG13_2P_256x32_c2_bm_bist
     - Metal5
     - VDD, VSS
     - 2.00
     - 20.00
     - 7 + 7 a macro
     - 4 macros, horizontal
   * - rails
     - Metal1
     - VDD, VSS
     - 0.44
     - 7.56
     - 206 + 207
     - one a row, VSS 3.78 um from VDD, 496 pieces between the SRAMs
   * - patches in the rail via stacks
     - Metal5
     - VDD, VSS
     - 0.62
     -
     - 4066
     - 5.62 to 24.89 um long
   * - vias, rails on Metal1 to core straps on TopMetal1
     - Via1 + Via2 + Via3 + Via4 + TopVia1
     - VDD, VSS
     -
     -
     - 3655
     - cuts 51170 on Via1, 51170 on Via2, 51170 on Via3, 51170 on Via4, 21930 on TopVia1
   * - vias, rails on Metal1 to core ring on TopMetal1
     - Via1 + Via2 + Via3 + Via4 + TopVia1
     - VDD, VSS
     -
     -
     - 411
     - cuts 25071 on Via1, 25071 on Via2, 25071 on Via3, 25071 on Via4, 11919 on TopVia1
   * - vias, SRAM pins on Metal4 to SRAM straps on Metal5
     - Via4
     - VDD, VSS
     -
     -
     - 8824
     - cuts 244032 on Via4
   * - vias, SRAM straps on Metal5 to core straps on TopMetal1
     - TopVia1
     - VDD, VSS
     -
     -
     - 1193
     - cuts 7158 on TopVia1
   * - vias, SRAM straps on Metal5 to core straps on TopMetal2
     - TopVia1 + TopVia2
     - VDD, VSS
     -
     -
     - 43
     - cuts 258 on TopVia1, 258 on TopVia2
   * - vias, core straps on TopMetal1 to core straps on TopMetal2
     - TopVia2
     - VDD, VSS
     -
     -
     - 535
     - cuts 3210 on TopVia2
   * - vias, core straps on TopMetal1 to core ring on TopMetal2
     - TopVia2
     - VDD, VSS
     -
     -
     - 66
     - cuts 2376 on TopVia2
   * - vias, supply pad pins on TopMetal1 to pad straps on TopMetal2
     - TopVia2
     - VSS
     -
     -
     - 9
     - cuts 729 on TopVia2
   * - vias, pad straps on TopMetal1 to core ring on TopMetal2
     - TopVia2
     - VSS
     -
     -
     - 6
     - cuts 648 on TopVia2
   * - vias, core ring on TopMetal1 to core straps on TopMetal2
     - TopVia2
     - VDD, VSS
     -
     -
     - 63
     - cuts 1512 on TopVia2
   * - vias, core ring on TopMetal1 to pad straps on TopMetal2
     - TopVia2
     - VDD, VSS
     -
     -
     - 15
     - cuts 1620 on TopVia2
   * - vias, core ring on TopMetal1 to core ring on TopMetal2
     - TopVia2
     - VDD, VSS
     -
     -
     - 8
     - cuts 1152 on TopVia2

Power integrity
---------------

Static drop and current density per rail come from the project's grid analysis (``make power-grid``) at 1.25 times the sustained workload's power. The power of each instance is taken from the sign-off power check, and the ten core supply pads are the only sources. Each piece of the grid is judged at the width of the drawn shape that holds it, and each via by its cut count, against 70% of the DC limit in the technology LEF. The drop limit is 2% of the supply.

.. generated by scripts/handoff_tables.py from the final database of run diodes-01; edit the script or the layout, not this table

.. list-table::
   :header-rows: 1

   * - Rail
     - Figure
     - Layer
     - Place (um)
     - Worst at 1.25 times the power
     - Allowed (70% of the DC limit, 2% drop)
     - Share
   * - VDD
     - current
     -
     - all core supply pads
     - 28.9 mA
     -
     -
   * -
     - static drop
     -
     - worst cell pin FILLER_138_1109/VDD at (958.56, 975.24)
     - 2.65 mV
     - 21.60 mV
     - 0.25% of the supply
   * -
     - worst segment
     - Metal1
     - (2057.80, 1753.18) to (2057.95, 1754.25), pin of u_core.u_channel_end_unit.g_slot\[0\].u_slot.current_data\[10\]$_DFF_P_ (2057.69, 1752.22) - (2057.95, 1754.14)
     - 0.262 mA/um
     - 0.700 mA/um
     - 26.2% of the limit
   * -
     - worst via
     - TopVia1
     - (499.74, 719.02) to (497.22, 719.02), 3 cuts (drawn via of 6 at (497.01, 718.81) - (501.63, 719.23))
     - 0.043 mA per cut
     - 0.980 mA per cut
     - 3.1% of the limit
   * -
     - density
     - Metal1
     - (2057.80, 1753.18) to (2057.95, 1754.25), pin of u_core.u_channel_end_unit.g_slot\[0\].u_slot.current_data\[10\]$_DFF_P_ (2057.69, 1752.22) - (2057.95, 1754.14)
     - 0.262 mA/um
     - 0.700 mA/um
     - 26.2% of the limit
   * -
     - density
     - Via1
     - (1501.96, 1753.92) to (1501.58, 1753.92), 1 cut (drawn via of 14 at (1496.56, 1753.83) - (1502.08, 1754.02))
     - 0.009 mA per cut
     - 0.280 mA per cut
     - 2.2% of the limit
   * -
     - density
     - Metal2
     - (376.74, 589.68) to (379.20, 589.68), via metal (359.42, 589.53) - (384.22, 589.83)
     - 0.036 mA/um
     - 1.400 mA/um
     - 1.8% of the limit
   * -
     - density
     - Via2
     - (1501.58, 1753.92) to (1501.58, 1753.92), 2 cuts (drawn via of 14 at (1496.56, 1753.83) - (1502.08, 1754.02))
     - 0.008 mA per cut
     - 0.280 mA per cut
     - 2.0% of the limit
   * -
     - density
     - Metal3
     - (374.28, 589.68) to (376.74, 589.68), via metal (359.38, 589.58) - (384.26, 589.78)
     - 0.018 mA/um
     - 1.400 mA/um
     - 0.9% of the limit
   * -
     - density
     - Via3
     - (1501.58, 1753.92) to (1501.58, 1753.92), 2 cuts (drawn via of 14 at (1496.56, 1753.83) - (1502.08, 1754.02))
     - 0.008 mA per cut
     - 0.280 mA per cut
     - 2.0% of the limit
   * -
     - density
     - Metal4
     - (619.76, 1940.63) to (619.76, 1947.40), pin of u_core.u_thread_pipeline.u_bank_2.u_macro (618.36, 1772.40) - (621.17, 2108.86)
     - 0.060 mA/um
     - 1.400 mA/um
     - 3.0% of the limit
   * -
     - density
     - Via4
     - (1499.12, 1753.92) to (1498.90, 1753.92), 5 cuts (drawn via of 14 at (1496.56, 1753.83) - (1502.08, 1754.02))
     - 0.008 mA per cut
     - 0.280 mA per cut
     - 2.0% of the limit
   * -
     - density
     - Metal5
     - (2093.68, 718.30) to (2097.22, 719.02), strap (1396.32, 718.02) - (2102.32, 720.02)
     - 0.078 mA/um
     - 1.400 mA/um
     - 3.9% of the limit
   * -
     - density
     - TopVia1
     - (499.74, 719.02) to (497.22, 719.02), 3 cuts (drawn via of 6 at (497.01, 718.81) - (501.63, 719.23))
     - 0.043 mA per cut
     - 0.980 mA per cut
     - 3.1% of the limit
   * -
     - density
     - TopMetal1
     - (1999.32, 2102.14) to (1999.32, 2150.96), strap (1996.32, 362.14) - (2002.32, 2174.24)
     - 0.240 mA/um
     - 10.500 mA/um
     - 1.6% of the limit
   * -
     - density
     - TopVia2
     - (499.32, 702.14) to (499.32, 702.14), 6 cuts (drawn via of 6 at (496.91, 700.71) - (501.73, 703.57))
     - 0.150 mA per cut
     - 7.000 mA per cut
     - 1.5% of the limit
   * -
     - density
     - TopMetal2
     - (2169.04, 501.16) to (2170.76, 489.90), strap (359.32, 499.64) - (2170.76, 504.64)
     - 0.415 mA/um
     - 11.200 mA/um
     - 2.6% of the limit
   * - VSS
     - current
     -
     - all core supply pads
     - 28.9 mA
     -
     -
   * -
     - static drop
     -
     - worst cell pin FILLER_342_2469/VSS at (1609.92, 1742.58)
     - 2.25 mV
     - 21.60 mV
     - 0.21% of the supply
   * -
     - worst segment
     - Metal1
     - (2040.50, 1705.28) to (2040.75, 1704.78), pin of clkbuf_leaf_99_core_clk_core (2040.49, 1704.56) - (2040.75, 1705.99)
     - 0.301 mA/um
     - 0.700 mA/um
     - 30.1% of the limit
   * -
     - worst via
     - TopVia1
     - (747.22, 432.14) to (747.22, 432.14), 3 cuts (drawn via of 6 at (747.01, 431.93) - (751.63, 432.35))
     - 0.056 mA per cut
     - 0.980 mA per cut
     - 4.0% of the limit
   * -
     - density
     - Metal1
     - (2040.50, 1705.28) to (2040.75, 1704.78), pin of clkbuf_leaf_99_core_clk_core (2040.49, 1704.56) - (2040.75, 1705.99)
     - 0.301 mA/um
     - 0.700 mA/um
     - 30.1% of the limit
   * -
     - density
     - Via1
     - (1546.30, 1750.14) to (1546.65, 1750.14), 1 cut (drawn via of 14 at (1546.56, 1750.05) - (1552.08, 1750.23))
     - 0.007 mA per cut
     - 0.280 mA per cut
     - 1.8% of the limit
   * -
     - density
     - Metal2
     - (2118.42, 1757.70) to (2120.88, 1757.70), via metal (2115.86, 1757.56) - (2140.66, 1757.85)
     - 0.059 mA/um
     - 1.400 mA/um
     - 2.9% of the limit
   * -
     - density
     - Via2
     - (1546.65, 1750.14) to (1546.65, 1750.14), 6 cuts (drawn via of 14 at (1546.56, 1750.05) - (1552.08, 1750.23))
     - 0.006 mA per cut
     - 0.280 mA per cut
     - 1.5% of the limit
   * -
     - density
     - Metal3
     - (2120.88, 1757.70) to (2123.34, 1757.70), via metal (2115.82, 1757.60) - (2140.70, 1757.80)
     - 0.030 mA/um
     - 1.400 mA/um
     - 1.5% of the limit
   * -
     - density
     - Via3
     - (1549.12, 1750.14) to (1549.12, 1750.14), 6 cuts (drawn via of 14 at (1546.56, 1750.05) - (1552.08, 1750.23))
     - 0.006 mA per cut
     - 0.280 mA per cut
     - 1.5% of the limit
   * -
     - density
     - Metal4
     - (2046.32, 1833.94) to (2046.32, 1841.12), pin of u_core.u_channel_end_unit.u_destination_table.u_macro (2044.91, 1808.94) - (2047.72, 1873.30)
     - 0.052 mA/um
     - 1.400 mA/um
     - 2.6% of the limit
   * -
     - density
     - Via4
     - (1549.12, 1750.14) to (1548.90, 1750.14), 5 cuts (drawn via of 14 at (1546.56, 1750.05) - (1552.08, 1750.23))
     - 0.006 mA per cut
     - 0.280 mA per cut
     - 1.5% of the limit
   * -
     - density
     - Metal5
     - (749.74, 432.14) to (762.86, 432.14), strap (439.31, 431.14) - (1112.16, 433.14)
     - 0.072 mA/um
     - 1.400 mA/um
     - 3.6% of the limit
   * -
     - density
     - TopVia1
     - (747.22, 432.14) to (747.22, 432.14), 3 cuts (drawn via of 6 at (747.01, 431.93) - (751.63, 432.35))
     - 0.056 mA per cut
     - 0.980 mA per cut
     - 4.0% of the limit
   * -
     - density
     - TopMetal1
     - (749.32, 417.14) to (749.32, 452.14), strap (746.32, 392.14) - (752.32, 2144.24)
     - 0.226 mA/um
     - 10.500 mA/um
     - 1.5% of the limit
   * -
     - density
     - TopVia2
     - (449.32, 752.14) to (444.32, 752.14), 6 cuts (drawn via of 6 at (446.91, 750.71) - (451.73, 753.57))
     - 0.106 mA per cut
     - 7.000 mA per cut
     - 1.1% of the limit
   * -
     - density
     - TopMetal2
     - (2044.32, 1752.14) to (2054.32, 1752.14), strap (389.32, 1749.64) - (2140.76, 1754.64)
     - 0.347 mA/um
     - 11.200 mA/um
     - 2.2% of the limit

Software rules
--------------

The array's system software must keep the following rules, which the interface document defines so that channels and links recover after a link reset or a disabled link.

- Channels whose packets crossed a link that was reset or disabled must be set up again with SETD on both sides, and only once the link is up on both sides. A credit request or answer sent into a link that is down is dropped with its packet, and both channel ends then wait for credit (sections Resets and Channel ends).
- Sends on a channel end must stop before its SETD (section Where requests meet).
- A program must not issue a third SETD on a channel end while the answers to two earlier ones can still be in flight, because the request tag has one bit (section Channel ends).
- Only one loader sends configuration packets to a node at a time, and a local loader sends at most two START commands within 16 cycles (sections Configuration and Where requests meet).
- A link disabled with SET_LINKS must stay disabled for at least 8 periods of ``link_clk`` before a later SET_LINKS enables it. SET_LINKS takes effect at once, so a packet that disables and enables a link in consecutive commands disables it for a few cycles only (section Resets).

Hand-off views
--------------

``make revb-diodes-views`` writes the views of Release 2.1, which is handed over, into ``build/revb_diodes/flow/views/`` and its GDS into ``build/revb_diodes/flow/final.gds``. ``make revb-views`` writes those of Release 2.0, on which it is built, into ``build/revb/flow/views/`` and ``build/revb/flow/final.gds``. ``make eco2-views`` writes those of revision A's ECO 2 into ``build/eco2/flow/``, ``make eco-views`` those of Release 1.2 into ``build/eco1/flow/``, and ``make views`` and ``make gds`` those of Release 1.1 into ``build/flow/``, in the same way. Each view is checked against the database by the script that writes it, and make fails if a check fails.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Check against the database
   * - GDS with seal ring and fill
     - ``final.gds`` beside the views' folder
     - DRC and LVS of the sign-off run
   * - Abstract LEF
     - ``kittiwake_chip.lef``
     - one pin for every chip pin
   * - Liberty, slow and fast corner
     - ``kittiwake_chip_slow.lib``, ``kittiwake_chip_fast.lib``
     - one pin for every chip pin, clock-to-output arcs and setup checks present
   * - Netlist without and with supplies
     - ``kittiwake_chip.v``, ``kittiwake_chip.pwr.v``
     - instance count, and the four supply ports in the second
   * - SPEF, slow, typical and fast corner
     - ``kittiwake_chip_slow.spef``, ``kittiwake_chip_typical.spef``, ``kittiwake_chip_fast.spef``
     - one net for every routed net
   * - SDC by mode
     - ``kittiwake_chip_func.sdc``, ``kittiwake_chip_shift.sdc``
     - every clock of the mode created and propagated

Each Liberty corner is written in a separate session so that the fast model keeps its own clock-to-output times.

The kit's extraction rules describe only the nominal process. The typical SPEF is that extraction, and the slow and fast SPEFs scale its capacitance by 1.12 and 0.88, so their corner figures are estimates. The sign-off run scales its own extraction by the same factors, and the flow times its corners with them.
