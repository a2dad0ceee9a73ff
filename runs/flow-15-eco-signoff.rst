ECO rounds, GDS and the first whole sign-off run
==================================================

Previews on the routed database of run flow-14
----------------------------------------------

Before any ECO, the routed database of run flow-14 (after its second antenna
repair, 7 nets over the ratio) was judged by ``signoff run --only timing``
and ``--only layout`` to find what the ECO stage had to do. The sign-off
extraction read (slow corner, func)::

    setup -1.1995 ns  u_core.u_link_w.u_receiver.u_up_sync.q -> u_core.u_link_n.u_receiver.u_token_gate.u_cell/GATE
    hold  -0.0919 ns  fast corner, u_execute_stage.mem_data[1] -> u_bank_0.u_macro/A_DIN[1]
    hold  -0.0608 ns  shift, slow corner, link_e_in_credit -> u_link_e.u_transmitter.credit_line/D
    port_skew/shift/slow/core_clk  2.213 ns (at most 1.2): link registers at 5.283 ns, mean 3.07 ns
    clock pin slew, typical corner   218 ps at 21 pins (at most 150)
    slew at the slow corner          997 pins over; capacitance 43 pins over (SRAM outputs to 152 fF)

The flow's own timing of run flow-14 (setup +1.170 ns, hold -0.664 ns) does
not agree with the sign-off extraction. It equals what a later session read
on global-route estimates of the same layout, so it is no longer used. The finish stage now reads its extraction back per corner.

The layout group passed placement, macros, grid, power (44.6 mW) and IR
(0.14% VDD, 0.12% VSS at the workload's power). It failed routing only on the
chip pins that stand on their bond pads (TopMetal2). LVS of a GDS streamed
from that database passed 27 of 28 items, the 28th being a stale pending row.
Besides fill density, DRC found these errors:

- the 65 um wide pad straps (Slt.c.TM1 and Slt.c.TM2)
- a core grid via inside the via array of a strap (TV2.a and TV2.b, 120 each)
- a notch between a strap and a core stripe of its own net (TM2.b)
- GatPoly fill in the corners of the seal ring (GFil.d)

The clock path shows the cause of the shift-mode port skew. The test input of
the clock mux was connected to a core_clk leaf (2.28 ns), so in shift mode
the link tree started 1.5 ns late. The ECO moves it to the end of the trunk.

Developing the ECO stage
------------------------

Each attempt was read in its log before the next one:

1. Repairs on the routed database with extraction in the same session. The
   router stopped on DRT-1010 (a diagonal wire) read from the database.
2. Pin swaps kept out and the wires of every rewired net removed. The router
   stopped in the same way, with 734,517 violations in the first pass, most
   of them Metal2 minimum area. Extraction in the session had dropped the
   patches of the router from every wire. Extraction now runs in a separate
   session.
3. The nets whose wires hold an extended point (POINT_EXT) rerouted as well.
   The route ended with no violation. Sign-off on that round (func only)
   read setup +0.192 ns with the shift port skew met, and hold -0.035 ns
   (fast, func) and -0.107 ns (shift). Slew was still over at 365 pins. The
   resizer had taken every new wire as free, and had connected the eight
   copies of the enable of one clock gate, 1000 um apart, to one buf_1
   (426 fF, 2.7 ns).
4. Placement estimates read under the extracted parasitics stopped the
   resizer (EST-0104). Global-route estimates read setup 2.5 ns better than
   the extracted wires of the same layout. The stage now repairs on the
   extracted parasitics, and then runs the electrical repair once more on
   placement estimates.

DRC previews and their fixes
----------------------------

The GDS stage was tried on the routed database of run flow-14, and judged by
``signoff run --only drc`` after each change (38 minutes a run on 4 threads).

- GFil.d at the four die corners. The GatPoly fill now keeps 2 um inside the
  seal ring, and the errors were gone in the next preview.
- M2Fil.h, M4Fil.h and M5Fil.h (under 25% in 800 um windows over the logic)
  with the PDK fill distances of 1.5 and 2 um. At 0.5 um on every layer, the
  global Metal4 and Metal5 densities rose to 61.2% and 62.8% (M4.k, M5.k, at
  most 60%), and one Metal2 window still read 24.44%. With 0.42 um on Metal2
  and 1.0 um on Metal4 and Metal5, the global densities read 50.5%, 53.5% and
  53.6%, and the Metal2 window 24.92%. A second Metal2 pass on a grid offset
  by half a step brought that window to 25.27% (measured on the GDS).
- Slt.c.TM1 and Slt.c.TM2 on the ten 65 um pad straps, TV2.a and TV2.b where
  a core grid via lay inside the via array of a strap, and TM2.b where the
  east VDD strap ended 1.14 um from a core stripe of its own net. The finish
  stage slits each strap into three strips of 18.33 um, 5 um apart, and
  makes the via arrays again on each strip. It removes the five core grid
  vias inside them and stretches the strip to meet the stripe. The next
  preview had none of these.

The run of record
-----------------

Run flow-15 is ``make signoff SIGNOFF_RECORD=1`` in a clean clone at commit
82523e3, from synthesis on. Only the GDS fill and strap changes above came
in while its ECO rounds ran, and they came in before the stages that use
them. The make hashes the inputs of each stage again, and those files are no
input of the stages before them. On the scaled extraction of the flow, made from the
database that each round started from, the ECO rounds read::

    eco_func   eco_before slow: setup WNS -1.564 ns   fast hold -0.073 ns
    eco        (shift)      fast hold -0.067 ns
    eco_final  eco_before slow: setup WNS -0.680 ns   fast hold -0.057 ns
               eco_repaired_extracted slow: setup WNS +0.089 ns, fast hold +0.100 ns

The first round added 549 cells (451 of them hold buffers at a 0.1 ns
margin), the shift round 97 and the last 13. Before each detailed route the
stage rerouted 700 to 2,900 nets whose wires held an extended point. The
antenna repairs of the last round found 66 nets and then 6, and the finished
database has 1. The finish stage read setup +0.114 ns and hold +0.088 ns on
its own extraction and 0 router markers, and slit the ten straps.

``signoff run`` with every check took 37 minutes on 8 threads, with DRC the
longest, and read::

    setup +0.328 ns (func, slow)   hold +0.104 ns (func, fast)
    DRC 0 (density rules on)       LVS clean        router violations 0
    power 44.77 mW (19.93 mW in the pads)           IR 0.14% (command's own)
    antenna: 1 net, ratio 363 at u_bank_0 A_DIN[27]
    clocks: 152.5 ps at u_execute_stage.mem_rd[3]/CLK (typical; at most 150)
    electrical: 21 SRAM outputs over 64 fF (worst 150.1 fF);
                135 pins over 1 ns slew at the slow corner, 28 of them the
                bond pad pins of the output pads
    routing: the 61 chip pins on their bond pads (TopMetal2)

Its verdict was FAIL, because the pending list it read still held the rows
written before any final database existed. The project's checks in the same
make read as follows:

- utilization 51.92%
- four-state PASS
- scan flush PASS (4 x 1470)
- TopMetal2 spacing PASS
- signal layers PASS
- clock report FAIL (skew 0.718 ns), with insertion 2.634 to 3.352 ns and
  link clock-to-out 9.043 ns met
- clock slew FAIL (the two clock pads' pad pins at 0.531 ns slow)
- board slew FAIL (109 pins at the slow corner)
- power grid FAIL (drop 0.23% VDD, 0.17% VSS, and one Metal1 piece at 71.5%
  of its limit)

Each self-test failed on its fault case except that of the power grid. With
a source on each strip of the slit straps, cutting the straps to 0.5 um left
the worst strip at 24.5% of its limit. Its fault case therefore now cuts
them to 0.05 um.

With the pending list rewritten for these misses (commit 633790e), a second
``signoff run`` with every check on the same build (33 minutes on 8
threads) gave::

    SIGNOFF OPEN kittiwake (not signed off): 26 passed; open: routing, antenna, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults

Its record check passed all 20 figures against ``runs/signoff.csv``. The
self-test of the power grid with the straps cut to 0.05 um then failed on its
fault case as it must (VDD 245.9% of the limit, drop 3.52%).
