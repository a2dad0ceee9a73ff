Release 1.2: both levels from an empty build folder
===================================================

Run eco1-02 is the run of Release 1.2. A new checkout with an empty build folder ran ``make views`` at
commit f669af5, which built the Release 1.1 stages, synthesis through the GDS and the hand-off views, in
3 h 1 min on 8 threads (16:23 to 19:24). The checkout was then moved on to commit 8c0624a and
``make signoff SIGNOFF_RECORD=1`` ran in the same build folder. The release stages' inputs (RTL,
constraints, flow scripts, design description) have the same content at both commits, so make's content
test rebuilt none of them. It built every ECO stage, the patched sources, their synthesis, the netlist
change, the edit, three repair runs, the finished database, the GDS and the views, in 35 min, then signed
off both levels side by side at four threads each and ran each level's own checks. That make took
1 h 52 min (19:24 to 21:16), and the run 4 h 53 min in all. The release stages took 3 h 1 min against run
flow-21's 2 h 40 min; trial ECO stages ran on the same machine at the same time. No make has
built both levels in one invocation from an empty folder: the release stages of this folder come from
the earlier make of the same inputs.

The release database equals run flow-21's byte for byte in its netlist and DEF (``final.v`` and
``final.def`` compared), and level ``kittiwake`` recorded the same figures as run flow-21 (its rows of
``runs/signoff.csv`` are unchanged).

What changed since run eco1-01
------------------------------

Run eco1-01 left four items of level ``kittiwake_eco1``: six clock pins over 150 ps, one scan enable
branch over its slew and capacitance limits with two SRAM address pins 4 ps over, and one released cell
moved one site. Three changes to the ECO's scripts, at commits 28c5e1e and 8c0624a, address them. The
netlist change is the same as in eco1-01.

Clock leaves. In eco1-01 a new register took the leaf with room whose driver was nearest, and two of
link N's registers ended 282 um from their leaf. Trials on a copy of the release stages measured each
edit with a session that read the typical Liberty and the nominal extraction of the edited database, the
same for the released database (a project probe, not the sign-off check):

=========================================================  ==========================================
Leaf rule of the trial                                     Result
=========================================================  ==========================================
leaf whose nearest pin is nearest, registers not moved      worst register clock pin 184.8 ps: the 192 um long leaf 53 of core_clk gained 222 um of wire and rose from 90.5 ps
registers moved to the middle of their leaf's sinks         the legalizer put them up to 374 um away, the rows beside the leaves being full
registers moved beside the nearest leaf pin                 the incremental global route stopped with GRT-0183 on leaf 53
committed rule (below)                                      worst register clock pin 136.9 ps, against 136.8 ps on the released database
=========================================================  ==========================================

The committed edit offers a new register only the leaves of its clock with room that reach at most
120 um (two cluster diameters) from their driver, takes the one whose nearest pin is nearest, or the
leaf of a new register that it feeds or that feeds it where that is at most 30 um farther, and moves the
register beside that pin where it lies more than 60 um away. A moved register goes back where its legal
place ends farther from the leaf. In this run 23 registers moved and one went back, and the farthest
new register is 117 um from a pin of its leaf.

Scan enable and reset. In eco1-01 a new register whose own nets were full took a buffer hung from a net
with room up to three levels up the tree, and two such buffers for link W hung 1.1 and 1.2 mm from their
parents. That wire was the scan enable branch over its limits, and it ran beside the register file's
address net ``net13660``, whose capacitance rose from 205 to 222 fF (flow's own extraction at the slow
corner): the 4 ps over at A_ADDR[7]. The edit now puts a buffer in the place of the nearest released
register's pin of the same function, so that the released net keeps its load count and gains no wire,
and the buffer drives that pin and the new registers. This run placed 32 such buffers; the farthest
scan enable and reset drivers of new registers are 67 and 155 um away.

Repair set-back. In a trial of the last repair run the set-back stopped with ODB-0368: the resizer had
moved a held released cell while legalizing a hold buffer, and the set-back tried to swap its master.
The set-back now releases the hold, swaps the master only where it changed, restores place and
orientation and holds the cell again. Every repair run of eco1-02 ended with no released cell moved
or resized (the sign-off check below confirms it).

The trial database, built by the same scripts at commit 28c5e1e, gave the same figures as this run.

The ECO
-------

The netlist change: 539 changed registers, 32 added, 228 new logic cells, 96 released cells removed
(``build/eco1/netlist_eco.rpt``). The edit added 292 cells (228 logic cells, 32 scan flops, 32 buffers
on the scan enable and reset trees), rewired 129 pins and routed 557 nets. The in-tool check and
``eco/netlist_eco.py --verify`` found every register of the edited netlist equal to the new netlist's.
The scan chains hold 1492, 1496, 1496 and 1500 registers. The three repair runs added or resized 80,
11 and 3 new cells. Against the released database 1,015 nets have other wires: 604 changed or new nets
and 411 neighbours that the router moved (``make eco-rerouted``). No net lost its wires for an extended
point.

Sign-off
--------

Level ``kittiwake`` on the Release 1.1 database::

    OPEN  electrical   13 of 19 items passed
    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN kittiwake (not signed off): 27 passed; open: routing, electrical

Its figures equal run flow-21's, and ``--record`` wrote the same values to ``runs/signoff.csv``. Its own
checks passed but ``link-reset-overlap`` (DR-29, which this database keeps) and ``local-in-wait``
(DR-30), both listed in ``signoff/pending``.

Level ``kittiwake_eco1`` on the ECO database::

    PASS  frozen       7 of 7 items passed
    PASS  clocks       13 of 13 items passed
    OPEN  electrical   13 of 19 items passed
    OPEN  routing      5 of 6 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF OPEN kittiwake_eco1 (not signed off): 28 passed; open: routing, electrical

Both open items are the 'tool:' rows of ``signoff/pending``: the 28 bond pad pins judged at the board's
10 pF (10.62 ns slow) and the 61 chip pins on their bond pads counted as nets above Metal5. No other pin
is over a slew, capacitance or fanout limit. ``[frozen]`` found 0 changes to ports, pins, pin order,
outline, placement and clock tree outside its 128 listed names, and every listed name matched a change.
The worst register clock pin reads 134.99 ps at the typical corner (limit 150). Equivalence with the
patched RTL's synthesis, the gate-level bench (24 of 24), the mutants of the command's draw (27 of 30,
18 of 20), crossings, DRC, LVS, antenna, IR and power passed.

Own checks of the ECO level: four-state, scan flush (chains of 1492, 1496, 1496 and 1500 registers),
TopMetal2 spacing, clock report (insertion up to 3.454 ns, skew 0.562 ns, clock to output 8.624 ns),
clock slew, power grid, signal layers, board slew and the hand-off tables passed, and each fault case
failed as it must. ``link-reset-overlap`` passed on the ECO's RTL (BENCH PASS: 147,934 core cycles, 203 link downs on each link, 0 lone end tokens), and failed on the released RTL as listed (BENCH FAIL, 10 errors, the first ``link 2: control token 11 in a packet header``). ``local-in-wait`` failed as listed (DR-30).

Before and after
----------------

=============================================  ===========================  ===========================
Figure                                         flow-21 (Release 1.1)        eco1-02 (ECO 1)
=============================================  ===========================  ===========================
verdict                                        OPEN (tool rows)             OPEN (tool rows)
cells added, removed, resized, moved           -                            364, 96, 0, 0
nets rerouted (sign-off)                       -                            1,104
setup func slow / typical / fast (ns)          +0.394 / +4.077 / +4.855     +0.282 / +4.060 / +4.855
hold func slow / typical / fast (ns)           +0.234 / +0.174 / +0.039     +0.231 / +0.174 / +0.042
setup shift slow / typical / fast (ns)         +16.206 / +17.430 / +18.152  +16.200 / +17.428 / +18.151
hold shift slow / typical / fast (ns)          +0.254 / +0.174 / +0.111     +0.247 / +0.174 / +0.109
core_clk insertion, skew                       3.445 ns, 0.560 ns           3.454 ns, 0.562 ns
link clock to output, worst                    8.622 ns                     8.624 ns
worst register clock pin slew, typical         135.6 ps                     134.99 ps
static drop VDD / VSS at 1.25 times power      0.25% / 0.24%                0.25% / 0.24%
current density VDD / VSS, segment             29.0% / 38.5%                29.0% / 38.9%
current density VDD / VSS, via                 2.9% / 3.9%                  2.9% / 3.9%
power on the workload, slow                    46.9 mW                      47.1 mW
core cells and SRAMs on the workload, slow     23.75 mW                     23.93 mW
directed run overlap                           40 of 400 passes fail        400 of 400 pass
=============================================  ===========================  ===========================

The flow-21 column is also what level ``kittiwake`` measured in this run, on the same database. Against
run eco1-01 the ECO's setup at the slow corner fell from +0.306 to +0.282 ns. Its worst path runs from
link S's read pointer synchronizer (``u_core.u_link_s.u_transmitter.g_read_sync[2].u_sync.q``) through the
transmitter's ready logic to ``u_core.u_token_switch.local_in_free[2]``; why it lost 24 ps against
eco1-01 was not traced.

Not run or not checked: a make of both levels in one invocation from an empty folder (see above), any
simulation with metastable synchronizers, and the mutant draws 2 and 3 on this commit's sources (the
patch and the testbench are those of the draws of commit 0f198be).
