# revision B: new base layers from the sources of level kittiwake_eco2, with spare cells

# spare cells
# each cluster holds this mix, taken from the cells that the netlist changes of ECO 1 and ECO 2 added; a
# cluster register runs on core_clk
set spare_clusters 32
set spare_cluster_cells {
  sg13g2_inv_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 2
  sg13g2_nand2b_1 1
  sg13g2_nor2b_1 1
  sg13g2_nand3_1 1
  sg13g2_nor3_1 1
  sg13g2_nand4_1 1
  sg13g2_nor4_1 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 1
  sg13g2_buf_2 2
  sg13g2_dlygate4sd3_1 1
  sg13g2_sdfrbpq_1 1
}
# beside each link transmitter, the logic that ECO 1 added to one transmitter, rounded up, with delay cells
# for the hold of new link_clk paths
set spare_link_cells {
  sg13g2_nor2_1 8
  sg13g2_nand2b_1 7
  sg13g2_inv_1 6
  sg13g2_a21oi_1 6
  sg13g2_xnor2_1 6
  sg13g2_xor2_1 6
  sg13g2_nor2b_1 4
  sg13g2_nand2_1 3
  sg13g2_mux2_1 3
  sg13g2_nor4_1 3
  sg13g2_and2_1 2
  sg13g2_a22oi_1 2
  sg13g2_nor3_1 2
  sg13g2_o21ai_1 2
  sg13g2_nand4_1 1
  sg13g2_or2_1 1
  sg13g2_buf_2 8
  sg13g2_dlygate4sd3_1 8
}
# registers beside each link transmitter on link_clk and on core_clk, since ECO 1 added four of each there
set spare_link_registers 6
set spare_link_core_registers 4
set spare_register_master sg13g2_sdfrbpq_1
# the two clock domains' nets in the synthesized netlist
set spare_clock_nets {core_clk_core u_core.link_clock}
# the k-means pass that spreads the clusters over the placed cells, on a grid of bins
set spare_bin 20.0
set spare_iterations 40
# after it, centres move towards far cells and macro pins up to this reach, which leaves the cluster radius
# of margin under the check's limit
set spare_reach_target 340.0
set spare_reach_rounds 200
# limits of the spare check, in um: a member's distance from its cluster's centre, and a placed cell's
# distance from the nearest cluster
set spare_cluster_radius 60.0
set spare_reach 400.0
