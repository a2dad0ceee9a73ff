Logic depth in the channel-end unit
===================================

After the strung rebuffers were removed, the worst paths all ended in
``u_channel_end_unit`` (``g_end[*].current``), about forty cells deep from
the slot credit counters. The ABC ``map`` command covers the subject graph as
Yosys built it and does not rebalance it. The ABC script was changed to
balance the graph for depth before mapping
(``&st; &syn2; &if -g -K 6; &synch2; &nf``), with the same 3.5 ns target.
Both runs below used the same RTL and placement script, and were started
together.

=================================  ==========  ===============
Real RTL (4779 flops), func         ``map``     ``&if -g; &nf``
=================================  ==========  ===============
WNS after repair (ns)               -0.247      +0.016
TNS after repair (ns)               -3.4        0.0
Violating endpoints                 45          0
Cell area, scan (um2)               581749      549736
Core side (um)                      1616.6      1597.4
=================================  ==========  ===============

The balanced mapping was both faster and 5.5% smaller, and the flow now uses
it. Equivalence of the new netlist with the RTL was not checked.
