ECO rounds, GDS and the first whole sign-off run
==================================================

Previews on the routed database of run flow-14
----------------------------------------------

The routed database of run flow-14 (after its second antenna repair, 7 nets
over the ratio) was judged by ``signoff run --only timing`` and ``--only
layout`` before any ECO, to find what the ECO stage had to do. Sign-off's own
extraction read (slow corner, func)::

    setup -1.1995 ns  u_core.u_link_w.u_receiver.u_up_sync.q -> u_core.u_link_n.u_receiver.u_token_gate.u_cell/GATE
    hold  -0.0919 ns  fast corner, u_execute_stage.mem_data[1] -> u_bank_0.u_macro/A_DIN[1]
    hold  -0.0608 ns  shift, slow corner, link_e_in_credit -> u_link_e.u_transmitter.credit_line/D
    port_skew/shift/slow/core_clk  2.213 ns (at most 1.2): link registers at 5.283 ns, mean 3.07 ns
    clock pin slew, typical corner   218 ps at 21 pins (at most 150)
    slew at the slow corner          997 pins over; capacitance 43 pins over (SRAM outputs to 152 fF)

The flow's own timing of run flow-14 (setup +1.170 ns, hold -0.664 ns) does
not agree with sign-off's extraction, and equals what a later session read
on global-route estimates of the same layout, so it is not used any more;
the finish stage now reads its extraction back per corner. The layout group passed placement, macros, grid, power
(44.6 mW) and IR (0.14% VDD, 0.12% VSS at the workload's power), and failed
routing only on the chip pins that stand on their bond pads (TopMetal2).
LVS of a GDS streamed from that database passed (27 of 28 items; the 28th
was a stale pending row). DRC found, besides fill density, the 65 um wide
pad straps (Slt.c.TM1 and Slt.c.TM2), a core grid via inside a strap's via
array (TV2.a and TV2.b, 120 each), a notch between a strap and a core stripe
of its own net (TM2.b) and GatPoly fill in the seal ring's corners (GFil.d).

The cause of the shift-mode port skew was read from the clock path: the clock
mux's test input hung on a core_clk leaf (2.28 ns), so in shift mode the
link tree started 1.5 ns late. The ECO moves it to the trunk's end.

Developing the ECO stage
------------------------

Each attempt was read at its log before the next:

1. Repairs on the routed database with extraction in the same session: the
   router stopped on DRT-1010 (a diagonal wire) read from the database.
2. With pin swaps kept out and every rewired net's wires removed: the same
   stop, and 734,517 router violations in the first pass, most of them
   Metal2 minimum area. Extraction in the session had dropped the router's
   patches from every wire. Extraction now runs in a session of its own.
3. With the nets whose wires hold an extended point (POINT_EXT) rerouted
   too: the route ended with no violation, and sign-off on that round
   (func only) read setup +0.192 ns, shift port skew met, hold -0.035 ns
   (fast, func) and -0.107 ns (shift), and slew still over at 365 pins:
   the resizer had taken every new wire as free and hung the eight copies
   of one clock gate's enable, 1000 um apart, on one buf_1 (426 fF, 2.7 ns).
4. Placement estimates read under the extracted parasitics stopped the
   resizer (EST-0104); global-route estimates read setup 2.5 ns better than
   the extracted wires of the same layout. The stage now repairs on the
   extracted parasitics and then runs the electrical repair once more on
   placement estimates.
