Closing ECO rounds for clock skew, antenna diodes and shared ties
=================================================================

Run flow-15 left the core_clk skew at 0.718 ns (0.782 ns on the slow
corner's own scaled extraction), one antenna net, slew over 1 ns at 107 pins,
21 SRAM outputs over their 64 fF limit and one clock pin at 152.5 ps. Runs
flow-16 and flow-17 continued from its ``eco_final`` database with a new
script, ``flow/eco_close.tcl``, in three more rounds:

- ``eco_clock`` (func, the tree balanced on the routed wires)
- ``eco_clock_shift`` (shift-mode repairs)
- ``eco_close`` (func, delay cells, shared ties, repairs and antenna repair)

The stages before ``eco_clock`` were not run again, since their inputs are
unchanged by content.

Causes found on flow-15's database
----------------------------------

Each cause was read from the database before any change was made.

- Slew behind antenna diodes. The worst pin,
  u_link_e.u_receiver.write_gray[5]/D at 3.06 ns, had its flop at
  (1703, 601) in ``eco.odb`` and at (1641, 828) in the final database,
  289 um away. The diodes add about 1 fF each, but the net grew from 45 fF
  to 235 fF because ``repair_antennas`` legalizes its diodes itself and moved
  54 logic cells out of the full channel between the transmit and receive
  buffers. The closing rounds lock every other cell before each antenna
  repair.
- SRAM output capacitance. The repair buffer on B_DOUT[10] of the transmit
  buffer sits at (1587, 826), 262 um from the pin, above the receive buffer
  macro. In the channel between the two buffer macros, 98.9% of the sites
  near that pin (1500 to 1650 um) are taken by cells. They included 361
  tie-low cells, one for each unused SRAM input, and the whole chip had
  5,420 tie cells, one for every register reset and unused SRAM pin. The
  last round lets ties within 20 um share one cell, up to the fanout limit
  of 8 (3,948 removed).
- Clock skew. The latest sinks were gated groups (operand, write-back and
  memory stage gates) behind delay cells that the tree stage had put on
  their branch when placement estimates read it early. Routing added about
  0.3 ns there.
- Clock pin slew. The clock pin at 152.5 ps typical was the only load of a
  buf_16 over a long wire. A buffer that drives a single pin is now moved
  beside that pin.

Clock balancing on the routed wires
-----------------------------------

The first round moves a late branch to the net above its buffer, as far up
as its earliest sink allows. The later rounds put delay cells in front of
early branches, into a 0.45 ns window below the latest sink. The insertion
from ``u_pad_core_clk/pad`` at the slow corner on the scaled extraction read
as follows (the pad pin reads 0.297 ns)::

    round                                  insertion (ns)    skew (ns)
    eco_final (flow-15)                    2.715 to 3.497    0.782
    1: 30 branches climbed                 2.715 to 3.355    0.640
    2: 13 delay cells                      2.833 to 3.395    0.563
    3: 9 delay cells                       2.848 to 3.372    0.523
    4: 6 delay cells                       2.849 to 3.434    0.585

Climbing in every round was tried first. It scattered single registers onto
nets further away and raised their clock slew to 0.29 ns slow without
lowering the latest sink (0.628 ns after two rounds). Climbing whole compact
branches only left the gated group of the memory stage where it was
(0.803 ns).

Run flow-16 and what stopped it
-------------------------------

Run flow-16 used ``flow/eco.tcl`` for the shift round. The clock slew step
of that script split a buf_16 whose loads were over 0.18 ns by feeding a
clone from the input of the buffer. Here that input was the clock gate of
the memory stage (sg13g2_slgcp_1). The gate then drove two buf_16 over
0.24 pF, with a 1.49 ns edge and 1.08 ns of delay, and the last round
read::

    clock core_clk: 5515 sinks, insertion 3.152 to 4.945 ns, skew 1.793

The delay rounds would have raised the whole tree towards 4.9 ns, so the run
was stopped there. The shift round now runs ``flow/eco_close.tcl`` in shift
mode, which sizes clock drivers and moves single-pin buffers but does not
split them. Delay cells no longer aim above 3.4 ns of insertion.

A first try of the shared ties stopped the router with a segmentation fault
in its pin access (``FlexGCWorker::Impl::initDesign`` under
``FlexPA::genInstAccessPoints``). The ties had been merged at the start of
the repairs, after the detailed routes of four clock rounds in one session.
The ties are now merged ahead of the first detailed route of the session,
and that route finished clean.

Run flow-17
-----------

Run flow-17 is ``make signoff SIGNOFF_RECORD=1`` at commit bb43688, in a
checkout whose build held the stages of flow-15 up to ``eco_final`` and the
``eco_clock`` database of flow-16. The ``eco_clock`` stage was not run
again. The script changes after flow-16 (the shift mode, the 3.4 ns cap on
delay cells and the tie option) leave its path unchanged. The cap lies above
the latest sink that its delay rounds aimed at (3.395 ns), and the ties are
off there. Its inputs file was rewritten by hand with the new hashes. Every
later stage was run by make.

The last round read, on the database before it::

    close_before: setup WNS -0.100 ns (slow), hold +0.096 ns (fast)
    clock core_clk: insertion 2.854 to 3.413 ns, skew 0.558
    3948 tie cells merged into their neighbours
    round 1: 6 delay cells   -> insertion 2.893 to 3.399 ns, skew 0.507

Its rounds 2 to 4 changed nothing, because the stop test counts clock pins
whose driver has no larger size as changes. Each of them was still routed
and extracted (about 5 minutes a round).

After its antenna rounds (38, 7 and 4 nets) and the last repair pass, the
round ended with 2 nets over the ratio on the check of the flow. The finish
stage read setup +0.070 ns (slow) and hold +0.101 ns (fast) on its
extraction. The pending list was rewritten for this database (commit
1dd675b) after the finish stage and before ``signoff run`` started.

``signoff run`` with every check took 33 minutes in DRC and 18 in LVS, and
read::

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

Every self-test failed on its fault case. The project's checks in the same
make read as follows:

- utilization 51.92%
- four-state PASS
- scan flush PASS (4 x 1470)
- TopMetal2 spacing PASS
- signal layers PASS
- clock report PASS (insertion 2.895 to 3.403 ns, skew 0.508 ns, link
  clock-to-out 9.352 ns)
- clock slew FAIL (both clock pads' pad pins at 0.531 ns and the link_clk
  pad's core-side output at 0.515 ns, slow)
- board slew FAIL (56 pins at the slow corner)
- power grid FAIL (one VSS Metal1 piece at 71.8%, drop 0.23% VDD and 0.17%
  VSS)

Before and after::

    item                               flow-15            flow-17
    core_clk skew, slow                0.782 ns (1)       0.508 ns (2)
    core_clk insertion from the pad    3.497 ns (1)       3.403 ns (2)
    setup, func slow (signoff)         +0.328 ns          +0.252 ns
    hold, func fast (signoff)          +0.104 ns          +0.105 ns
    antenna nets                       1                  2
    clock pins over 150 ps typical     1 (152.5 ps)       5 (167.3 ps)
    slew pins over 1 ns, slow          107                55
    SRAM outputs over 64 fF            21 (150.1 fF)      19 (141.2 fF)
    cell area (signoff)                961,538 um2        940,004 um2
    tie cells                          5,420              1,472

(1) On the slow corner's scaled extraction. The clock report of flow-15 read
0.718 ns and 2.634 to 3.352 ns. (2) From the clock report of flow-17.

The five clock pins over 150 ps are registers that the first clock round
moved to a buf_16 net further up the tree. The slew step of that round could
not size their driver up. The two antenna nets end at pins in the full SRAM
and FIFO channels, where a locked neighbourhood leaves no site for a diode.

What was not run or not checked
-------------------------------

- The stages before ``eco_clock`` are those of flow-15, and the
  ``eco_clock`` database is that of flow-16.
- The Metal1 piece of the power grid (71.8%) was not judged again at the
  real width of the shape.
- ``flow/eco_close.tcl`` repeats the touched-net bookkeeping and the
  extended-point purge of ``flow/eco.tcl`` and the branch ranges of
  ``flow/cts.tcl``, so that the checkpoints of the earlier stages stayed
  valid. These parts are to be shared when those stages are next run.
