Stream, seal ring and fill on the scratch layout
================================================

The GDS stage was first run on the scratch layout after the shift-mode hold
repair, without signal routing, to measure the fill against the density rules
of the PDK. The PDK seal ring and metal fill (filler.py with no_activ) took
3.5 minutes together. Activ and GatPoly are filled by the stage itself with
the PDK filler pattern. The fill covers the area inside the seal ring that no
cell, macro, pad or bond pad covers (1.50 mm2), and is kept 1.5 um from every
cell.

With the PDK GatPoly pattern (5 x 1.4 um at a 10 um pitch) GatPoly missed its
global minimum::

    GatPoly    Density % = 12.42%  [Min = 15.00%]

The pitch along the bars was cut to 6 um, which leaves 1.0 um between bars
against the 0.8 um required by GFil.c. The density deck then reported no
marker:

==========  ==============  ==============  ================
Layer        PDK pattern     6 um pitch      limits (global)
==========  ==============  ==============  ================
Activ        37.46%          37.46%          35 to 55%
GatPoly      12.42%          17.11%          at least 15%
Metal1       44.49%          44.49%          35 to 60%
Metal3       51.92%          51.92%          35 to 60%
Metal4       53.05%          53.05%          35 to 60%
TopMetal1    53.04%          53.04%          25 to 70%
==========  ==============  ==============  ================

Routing will add Metal1 to Metal5, and the PDK metal fill fills around what
is already there, so Metal3 and Metal4 must be read again on the routed
layout against their 60% maximum. Only the density deck was run. The main DRC
deck, LVS and the pin datatypes that the deck reads were not checked on this
GDS.

A detailed route of the scratch layout was run to exercise the later stages.
It used global routing at 0.2 on Metal2 and Metal3, and left out the timing
repair and the timing gate, since its global-route timing was far from met.
The route began with 24,837 markers and ended with none after 30 minutes on
8 threads. It left 60 nets over the antenna ratio, because route.tcl repairs
those in a second round, which this run left out. The finish stage then
read::

    clock core_clk: 3470 sinks, insertion 1.474 to 2.041 ns, mean 1.753, skew 0.567
    final slow: setup WNS 0.957 ns, hold WNS -0.987 ns
    final fast: setup WNS 4.765 ns, hold WNS -0.526 ns

These figures are not trusted. The insertion fell from 3.3 ns on placement
parasitics to 2.0 ns, which suggests that the extraction did not annotate
every net, and the global-route estimate of the same wires had read 6.6 ns.
The finish stage also failed on 61 nets without wires, which are the chip
ports joined to their pads by abutment. That check must leave such nets out.
No ECO was run, and the GDS was not streamed from this routed database.
