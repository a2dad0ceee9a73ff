Closing ECO rounds: clock skew, antenna diodes and shared ties
===============================================================

Run flow-15 left the core_clk skew at 0.718 ns (0.782 ns on the slow
corner's own scaled extraction), one antenna net, slew over 1 ns at 107 pins,
21 SRAM outputs over their 64 fF limit and one clock pin at 152.5 ps. Runs
flow-16 and flow-17 continued from its ``eco_final`` database with a new
script, ``flow/eco_close.tcl``, in three more rounds: ``eco_clock`` (func,
the tree balanced on the routed wires), ``eco_clock_shift`` (shift-mode
repairs) and ``eco_close`` (func, delay cells, shared ties, repairs and
antenna repair). The stages before ``eco_clock`` were not run again, since
their inputs are unchanged by content.

Causes found on flow-15's database
----------------------------------

Each was read from the database before any change was made.

- Slew behind antenna diodes. The worst pin, u_link_e.u_receiver.write_gray[5]/D
  at 3.06 ns, had its flop at (1703, 601) in ``eco.odb`` and at (1641, 828)
  in the final database, 289 um away. The diodes add about 1 fF each; the
  net grew from 45 fF to 235 fF because ``repair_antennas`` legalizes its
  diodes itself and moved 54 logic cells out of the full channel between the
  transmit and receive buffers. The closing rounds lock every other cell
  before each antenna repair.
- SRAM output capacitance. The repair buffer on the transmit buffer's
  B_DOUT[10] sits at (1587, 826), 262 um from the pin, above the receive
  buffer macro. The channel between the two buffer macros reads 98.9% of its
  sites taken by cells near that pin (1500 to 1650 um). Its contents
  included 361 tie-low cells, one for each unused SRAM input, and the whole
  chip had 5,420 tie cells, one for every register reset and unused SRAM
  pin. The last round lets ties within 20 um share one cell, up to the fanout
  limit of 8 (3,948 removed).
- Clock skew. The latest sinks were gated groups (operand, write-back and
  memory stage gates) behind delay cells that the tree stage had put on
  their branch when placement estimates read it early. Routing added about
  0.3 ns there.
- The clock pin at 152.5 ps typical hung alone on a buf_16 over a long wire;
  the buffer now moves beside a pin that it drives alone.

Clock balancing on the routed wires
-----------------------------------

The first round hangs a late branch on the net above its buffer, as far up
as its earliest sink allows, and the later rounds put delay cells in front of
early branches into a 0.45 ns window below the latest sink. Insertion from
``u_pad_core_clk/pad`` at the slow corner on the scaled extraction (the pad
pin reads 0.297 ns)::

    round                                  insertion (ns)    skew (ns)
    eco_final (flow-15)                    2.715 to 3.497    0.782
    1: 30 branches climbed                 2.715 to 3.355    0.640
    2: 13 delay cells                      2.833 to 3.395    0.563
    3: 9 delay cells                       2.848 to 3.372    0.523
    4: 6 delay cells                       2.849 to 3.434    0.585

Climbing in every round, tried first, scattered single registers onto nets
further away and raised their clock slew to 0.29 ns slow without lowering
the latest sink (0.628 ns after two rounds). Climbing whole compact branches
only left the memory stage's gated group where it was (0.803 ns).

Run flow-16 and what stopped it
-------------------------------

Run flow-16 used ``flow/eco.tcl`` for the shift round. Its clock slew step
split a buf_16 whose loads were over 0.18 ns by feeding a twin from the
buffer's own input, which there was the memory stage's clock gate
(sg13g2_slgcp_1). The gate then drove two buf_16 over 0.24 pF, with a
1.49 ns edge and 1.08 ns of delay, and the last round read::

    clock core_clk: 5515 sinks, insertion 3.152 to 4.945 ns, skew 1.793

Its delay rounds would have raised the whole tree towards 4.9 ns, so the run
was stopped there. The shift round now runs ``flow/eco_close.tcl`` in shift
mode, which sizes clock drivers and moves single-pin buffers but never
splits, and delay cells never aim above 3.4 ns of insertion.

A first try of the shared ties, at the start of the repairs after four
clock rounds' detailed routes in one session, stopped the router with a
segmentation fault in its pin access (``FlexGCWorker::Impl::initDesign``
under ``FlexPA::genInstAccessPoints``). The ties are now merged ahead of the
session's first detailed route, and that route finished clean.

Run flow-17
-----------

Run flow-17 is ``make signoff SIGNOFF_RECORD=1`` at commit bb43688, in a
checkout whose build held flow-15's stages up to ``eco_final`` and flow-16's
``eco_clock`` database. The ``eco_clock`` stage was not run again: the
script changes after flow-16 (the shift mode, the 3.4 ns cap on delay cells
and the tie option) leave its path unchanged, since the cap lies above the
latest sink that its delay rounds aimed at (3.395 ns) and the ties are off
there; its inputs file
was rewritten by hand with the new hashes. Every later stage was run by make.

The last round read on the database before it::

    close_before: setup WNS -0.100 ns (slow), hold +0.096 ns (fast)
    clock core_clk: insertion 2.854 to 3.413 ns, skew 0.558
    3948 tie cells merged into their neighbours
    round 1: 6 delay cells   -> insertion 2.893 to 3.399 ns, skew 0.507

Its rounds 2 to 4 changed nothing, because the stop test counts clock pins
whose driver has no larger size as changes; each still routed and extracted
(about 5 minutes a round).

After its antenna rounds (38, 7 and 4 nets) and the last repair pass, the
round ended with 2 nets over the ratio on the flow's own check. The finish
stage read setup +0.070 ns (slow) and hold +0.101 ns (fast) on its
extraction. The pending list was rewritten for this database (commit
1dd675b) after the finish stage and before ``signoff run`` started.

``signoff run`` with every check (DRC 33 minutes, LVS 18)::

    SIGNOFF OPEN kittiwake (not signed off): 25 passed; open: routing, antenna, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record
    setup +0.252 ns (func, slow; u_bank_3 A_DOUT[16] to dec_instruction[16])
    hold  +0.105 ns (func, fast)     shift: setup +17.01 ns, hold +0.114 ns
    DRC 0 (density rules on)   LVS clean (91,030 instances)   router violations 0
    power 44.78 mW   IR 0.141% VDD, 0.125% VSS (command's own)
    antenna: 2 nets (361.9 at u_bank_0 A_DIN[27], 248.8 at a link E FIFO flop)
    clocks: 5 of 5,884 pins over 150 ps typical, worst 167.3 ps
    electrical: 19 SRAM outputs over 64 fF (worst 141.2 fF);
                55 pins over 1 ns slew at the slow corner away from the output pads

``record`` is not applicable in a run that writes ``runs/signoff.csv``.

The project's own checks in the same make: utilization 51.92%, four-state
PASS, scan flush PASS (4 x 1470), TopMetal2 spacing PASS, signal layers
PASS, clock report PASS (insertion 2.895 to 3.403 ns, skew 0.508 ns, link
clock-to-out 9.352 ns), clock slew FAIL (both clock pads' pad pins at 0.531
ns and the link_clk pad's core-side output at 0.515 ns, slow), board slew
FAIL (56 pins at the slow corner), power grid FAIL (one VSS Metal1 piece at
71.8%; drop 0.23% VDD and 0.17% VSS). Every self-test failed on its fault
case.

Before and after::

    item                               flow-15            flow-17
    core_clk skew (own script, slow)   0.782 ns           0.508 ns
    core_clk insertion from the pad    3.497 ns           3.403 ns
    setup, func slow (signoff)         +0.328 ns          +0.252 ns
    hold, func fast (signoff)          +0.104 ns          +0.105 ns
    antenna nets                       1                  2
    clock pins over 150 ps typical     1 (152.5 ps)       5 (167.3 ps)
    slew pins over 1 ns, slow          107                55
    SRAM outputs over 64 fF            21 (150.1 fF)      19 (141.2 fF)
    cell area (signoff)                961,538 um2        940,004 um2
    tie cells                          5,420              1,472

The five clock pins over 150 ps are registers that the first clock round
hung on a buf_16 net further up the tree; the round's own slew step could
not size their driver up. The two antenna nets end at pins in the full SRAM
and FIFO channels, where a locked neighbourhood leaves no site for a diode.

What was not run or not checked
-------------------------------

- The stages before ``eco_clock`` are flow-15's; the ``eco_clock`` database
  is flow-16's.
- The power grid's Metal1 piece (71.8%) was not judged again at the
  shape's real width.
- ``flow/eco_close.tcl`` repeats the touched-net bookkeeping and the
  extended-point purge of ``flow/eco.tcl`` and the branch ranges of
  ``flow/cts.tcl``, so that the earlier stages' checkpoints stayed valid;
  they are to be shared when those stages are next run.
