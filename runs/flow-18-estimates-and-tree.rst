Wire estimates, SRAM pin bands and the gated clock tree
=======================================================

Run flow-17 left its misses at the end of a long post-route repair. They
were slew and capacitance at SRAM pins in full channels, antenna diodes
without a site, clock pins on far buf_16 nets, and clock rounds that balanced
the tree again on the extraction. Trial runs flow-18a and flow-18b took the
RTL of commit c18b5a6 through placement, the clock tree and global routing,
one cause at a time, to judge each fix before detailed routing. Neither trial
was routed in detail. The closure run flow-19 does that from a clean
checkout.

Wire RC against the extraction
------------------------------

The ``set_layer_rc`` and ``set_wire_rc`` values of the flow were the generic
values of the platform. They were fitted again by least squares on the routed
database of flow-17, with the extracted R and C of every net (final_slow.spef
and final.spef) against its routed length per layer and its via count
(final.def).

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C, nominal (fF/um)
   * - Metal1
     - 0.687
     - 0.164
   * - Metal2 to Metal5
     - 0.435 to 0.441
     - 0.160 to 0.188
   * - Via1 to Via4
     - 20.1 per cut
     -

Vias carry about 80% of the extracted resistance (some 103 cuts per mm).
The old layer values had folded them into the wire, and the global-route
estimate added them again. The Steiner values include the detour (1.12 for
signal nets, 1.08 for clock nets). Capacitance is scaled by 1.12 at the slow
corner and 0.88 at the fast one, in the same way as the flow scales its
extraction.

The estimates were compared with the extraction on the final database of
flow-17. Elmore delays are given as extracted over estimated, and timing is
at the slow corner on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Extracted
     - Placement, old
     - Placement, new
     - Global route, old
     - Global route, new
   * - Signal Elmore delay, loads over 10 ps
     -
     - 0.65
     - 1.03
     - 0.59
     - 1.01
   * - Clock Elmore delay, loads over 10 ps
     -
     - 0.58
     - 1.02
     - 0.42
     - 0.80
   * - core_clk insertion (ns)
     - 3.193 to 3.701
     - 3.228 to 3.877
     - 3.138 to 3.816
     - 3.377 to 4.092
     - 3.274 to 3.848
   * - Worst clock slew (ns)
     - 0.211
     - 0.285
     - 0.190
     - 0.396
     - 0.197
   * - Setup WNS (ns)
     - +0.070
     - +0.149
     - -0.418
     - +0.003
     - -0.625
   * - Setup slack, estimated less extracted, mean (sd)
     -
     - +0.48 (0.27)
     - -0.16 (0.21)
     - +0.21 (0.18)
     - -0.30 (0.23)

On the route database of flow-17, where the extraction first read
-1.564 ns, the old placement estimate read +0.259 ns and the new one
-0.451 ns. The new global-route estimate reads 0.2 to 0.3 ns pessimistic.
Every estimate puts the clock 0.11 to 0.15 ns late, most of it on the trunk
from the pad, whose long Metal4 and Metal5 wires extract at about
0.12 fF/um.

Causes and fixes
----------------

- Tie cells. Each of 5,420 register resets and unused SRAM inputs had its own
  tie, and 4,420 um2 of them sat in the channel between the transmit and
  receive buffers at placement. Ties within 20 um now share one cell at
  placement (3,978 removed).
- SRAM pins. A two-row band (7.56 um) along every SRAM pin edge is kept free
  at global placement, and every loaded SRAM output gets a buf_8 fixed on the
  nearest free site before placement (320 outputs). The channel between the
  buffer macros held 19,273 um2 of cells at placement, against 26,283.
- The gated clock tree. Given every clock net, the tree builder built a tree
  of three buf_16 below each of the 886 clock gates, with 2,702 buf_16 in all
  (122,563 um2 in flow-17). It now builds only the two root trees, and each
  gate copy drives its registers through one buf_4 at their centre.
- Splitting slow clock nets. In flow-18a the slow-edge loop split a net whose
  far part held one load four times in a row, so one cluster of link W
  synchronizers came 0.5 ns late (3.605 ns) and the whole tree was balanced
  up to it. A part with one load is no longer split, and a slow edge first
  sizes its driver up.
- Gated nets across SRAM rows. At global route in flow-18a the latest sinks
  (3.864 ns) and the worst slew (0.47 ns) sat behind an operand-stage gate
  whose registers lay on both sides of an SRAM row. Gate copies are now made
  per side of every SRAM between their registers (flow-18b), and clock
  drivers are sized on the global routes.
- scan_en. Its tree is planned from a buf_16 beside its pad, by halving the
  pins along the longer side down to the fanout limit, and built again once
  the clock gates are copied (6,836 pins, 978 buffers).
- Clock pads. The core_clk and link_clk pads each drive a buf_16 fixed on the
  first core row beside them. The board edge is modelled at 0.4 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-17
     - flow-18a
     - flow-18b
   * - core_clk after the tree stage (placement estimate, ns)
     - 3.148 to 3.662, skew 0.514
     - 2.924 to 3.439, skew 0.515
     - 2.870 to 3.357, skew 0.487
   * - Clock pin slew after the tree stage (ns)
     - 0.211
     - 0.217
     - 0.270
   * - Setup and hold after the tree stage (slow, ns)
     - +0.020, -0.106
     - +0.020, -0.020
     - +0.013, -0.033
   * - core_clk at the first global route (ns)
     - 3.148 to 5.280, skew 2.132
     - 2.813 to 3.742, skew 0.928, slew 0.489
     - 2.793 to 3.440, skew 0.648, slew 0.256
   * - Setup after the repairs at global route (slow, ns)
     - -0.009
     - -0.104
     - +0.006, hold -0.015 fast, core_clk 2.794 to 3.445, skew 0.651, slew 0.207
   * - Standard-cell area after the tree stage (um2)
     - about 911,000 (1)
     - 814,528
     - 811,583

(1) The netlist of flow-17 came from the older RTL. Its clock cells alone
took 156,252 um2 (``report_cell_area`` on its route database).

The route stage of flow-18b first stopped in ``repair_design`` with
EST-0104 (inconsistent parasitics state), because the clock drivers had been
sized on the global-route parasitics before it. The sizing now follows the
repairs.

Not checked here
----------------

Detailed routing, antennas, the post-route repair script and sign-off were
not run in the trials. The merged repair script ``flow/eco.tcl`` was run on
flow-17's route database through its clock rounds and one repair round (6
clock slew edits and 11 delay cells, then 15 delay cells, then the repairs
on the extraction), to check the script, not the chip.
