Global-route detours at the destination table, the row gaps and the clock gates
===============================================================================

Global route on the flow-09 placement ended with no overflow, but it had run
20 extra iterations to get there, and timing on the global routes read far
worse than after the tree::

    global_route slow: setup WNS -5.139 ns, hold WNS -0.796 ns
    clock core_clk: 5515 sinks, insertion 1.867 to 4.360 ns, mean 2.842, skew 2.492, slew 2.332

The stop on "30 overflowing cells" in run flow-09 was a fault of the flow
itself. The router writes its congestion report when overflow first appears,
and does not rewrite it once the extra iterations clear it. The route stage
now relies on the error of the router for any overflow that is left.

The worst path ran from ``config_unit.node_id`` through size-1 gates into a
channel-end clock gate. Its nets carried three to nine times their placement
capacitance (``_03298_`` had 0.030 pF placed, 0.280 pF routed), and a net of
175 um half-perimeter was routed over 1058 um. A script counted every net
whose global route was longer than twice its half-perimeter plus 100 um, and
binned the nets by the centre of their pins. It found 732 nets, packed along
the destination table. That macro, 784 um wide and 64 um tall, lay across the
east half of the core between the channel-end logic and the link band. Every
net from the logic to the link buffers and the channel buffers therefore went
round its west end (design review DR-25).

The fixes below were tried in this order, and each was judged at global route
(runs flow-11, flow-12 and flow-13):

1. The destination table moved up to 100 um below the link N buffer, where
   it separates only the link N channel from the rest. Clock gates were
   copied so that each copy drives one cluster of at most eight registers,
   and repair holds data edges to 1 ns. Detoured nets fell to 486, but the
   placement put logic into the gaps between the SRAMs of each row. These
   gaps are the only vertical routes through the rows, and timing got worse.
2. Every gap up to 300 um wide between two macros of one row became a soft
   placement blockage. The clock balancing lost its step that moved late
   branches up the tree, because that step had made the spread worse in some
   rounds. The logic moved into the channels beside the SRAM pins, and
   detoured nets fell to 277.
3. The remaining late clock sinks were behind clock gates that legalizing had
   left across an SRAM row from the buffer that the tree builder places below
   them. The small output of the gate therefore drove the detour (slew up to
   1.13 ns). Each gate now sits beside the buffer that it drives, and a leaf
   net with registers on both sides of a macro gives the far ones a buffer of
   their own.

==============================  ==========  ==========  ==========  ===========
Global route, slow corner        flow-09     flow-11     flow-12     flow-13
==============================  ==========  ==========  ==========  ===========
Detoured nets                    732         486         277         not counted
Setup WNS (ns)                   -5.139      -6.459      -0.910      -0.834
Hold WNS (ns)                    -0.796      -2.151      -0.737      -0.569
core_clk insertion (ns)          1.87-4.36   2.62-5.72   2.81-4.87   3.07-4.13
core_clk skew (ns)               2.492       3.098       2.062       1.062
Clock pin slew (ns)              2.332       1.558       0.744       0.513
==============================  ==========  ==========  ==========  ===========

Fix 3 (flow-13) was measured in a separate build folder on the placement of
fix 2 (flow-12). After the tree and before routing, the core clock met both
of its limits in fix 2 (insertion 2.89 to 3.40 ns, skew 0.51 ns). Fix 3
placed it at 3.08 to 3.66 ns with 0.58 ns of skew. The misses therefore come
from wires that detour at global route. The tree builder and the balancing
both work on placement estimates and cannot see them.

The worst late sinks left after fix 3 are transmit queue registers of links
S and W, whose tree branch crosses the receive buffer row from the north.
Two remedies are not done. The tree is not balanced again on global-route
parasitics, and no buffer is added on the far side of a macro where a tree
buffer drives loads only beyond it.

Two legalizing failures came up on the way. Hold repair places about 1,800
buffers beside the SRAM pins and the link pads. The west end of the memory
channel, which faces the link W output pads, filled up, and the default
search of the placer (500 sites, 100 rows) found no site there for a resized
cell or an antenna diode. The back-end stages now legalize with a search of
1000 by 500 um. The repair commands that legalize on their own are retried
after such a legalization. The end of every channel between two macros at
the core edge is a soft placement blockage 100 um deep.
