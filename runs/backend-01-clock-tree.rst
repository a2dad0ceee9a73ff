Clock trees on the scratch placement
====================================

The first trees were built on the scratch placement (23,000 cells, the same
floorplan and 13 SRAMs) with the stock tree builder, a cluster size of 8 and
100 um between buffers. The builder put every SRAM clock pin, the clock gates
and the link clock mux on a separate shallow macro tree, so the SRAMs were
clocked about 2 ns ahead of the registers::

    network latency u_core.u_thread_pipeline.u_register_file_b.u_macro/A_CLK   0.98
    network latency u_core.u_channel_end_unit.u_mix.g_round[7].state[9]/CLK   3.72
    skew                                                                     2.74

The SRAM clock pins are now removed before the tree is built. Afterwards each
SRAM gets a buffer of its own, fed from the nearby tree net whose arrival plus
one buffer is closest to the mean register arrival. Without the SRAMs the
register tree still spread over 0.69 ns. The latest registers sat behind a
leaf buffer 1 mm from its driver, where the builder had pushed the last branch
point of the H-tree off the macros. A longer distance between buffers (300 um)
took 0.2 ns off the insertion but did not change the spread.

Two steps after the builder close the gap. First, leaf nets whose far sinks
see an edge slower than 0.25 ns at the slow corner are cut at the widest gap
between their loads, and the far part gets a buffer (23 buffers). One link
clock leaf net ran from the reset synchronizer near the clock mux to the west
link port at 0.62 ns. The tree is then balanced from the root down. A late
branch that fits in the window moves to an earlier tree net within 0.3 mm,
but never out from behind a clock gate. An early branch gets delay cells in
front of it as long as its latest sink stays under the ceiling (62 cells).
Inserting CTS repeaters along every clock wire longer than 300 um was also
tried. It raised the insertion to 4.2 ns, so only the trunks from the pads
keep the repeaters of the builder.

=====================  ===============  ===============  ==================
Scratch, slow corner    stock tree       SRAMs detached   split and balanced
=====================  ===============  ===============  ==================
core_clk insertion      0.98 to 3.72     2.59 to 3.28     2.85 to 3.33
core_clk skew (ns)      2.74             0.69             0.48
SRAM pins (ns)          0.98 to 2.09     not connected    3.09 to 3.28
link_clk skew (ns)      2.53             0.50             0.33
clock pin slew (ns)     not read         0.62             0.25
=====================  ===============  ===============  ==================

After the tree, setup and hold repair at both corners left a setup WNS of
0.01 ns and a hold WNS of 0.01 ns in the functional mode. The link outputs
kept 0.79 ns of setup slack against the 12 ns budget and 0.47 ns of hold
slack above the 2.6 ns minimum at the fast corner.

In shift mode the clock mux hands core_clk to the link registers, and the
crossings between the two trees missed hold by up to 0.66 ns at the fast
corner in 55 endpoints. The functional constraints cut those paths, so a
second session with the shift constraints repairs them (218 hold buffers).
The same session buffered scan_en. Because the functional constraints hold
it at 0, it still had a fanout of 3,768 and a 69 ns transition.

Skew and insertion here are late arrivals at the slow corner from placement
parasitics. They were not read again on routed wires. The clock slew at the
typical corner, which sign-off holds to 150 ps, was not measured.
