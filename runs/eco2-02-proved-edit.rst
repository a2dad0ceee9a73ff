ECO 2: the netlist change proved
================================

Run eco2-02 built the ECO 2 stages again on the database of Release 1.2, with the RTL of run eco2-01,
and signed the result off at level ``kittiwake_eco2``. Make built the stages at commit 808e4d3 in a folder
whose Release 1.1 and ECO 1 stages came from earlier makes of the same inputs. The figures below come
from that build and its sign-off run (``signoff run signoff/kittiwake_eco2.toml -j 6 --record``).

The netlist change
------------------

Run eco2-01 failed equivalence on 60 registers, because the new grant term waits for the added
``local_due`` registers and is true in too few of the random patterns. The first fix copies every net
behind an added register from the new synthesis and rewires every register that reads one
(``--fresh-behind-added``, 91 registers). The sign-off equivalence check of that build still found 14
registers that differ::

    OPEN  equiv        5 of 6 items passed, 105 s
            fail registers: 14 of 5988 registers' next states differ from the synthesised netlist:
            u_core.u_channel_end_unit.mem_low[4], u_core.u_channel_end_unit.mem_low[8],
            u_core.u_token_switch.g_input[3].u_input.state[2], ...

They read released nets that had been matched by value and differ in a few states. Most were the next
state of a held register, which equals the register's output unless its enable is on, and had been taken
as that output (``allocated[21]`` stood for ``_01840_``, the D input of the same register). The netlist
change now checks its edited netlist formally (``--prove-edits``). Both netlists are cut at registers,
macros and pads, a miter of every register's next state, clock gate enable and reset goes through Yosys
to ABC, and ABC's SAT sweeping turns each output that it proves equal into a constant. Its first attempt
found the same 14 registers, which is the check seen failing on a bad input. The 1,278 matches by value
in their cones were proved in the same way, 80 were wrong, and the second attempt found no register that
differs::

    attempt 1: 14 register functions of the edited netlist differ from the new netlist
    attempt 1: 80 of 1278 matches by value behind them are wrong
    attempt 2: 0 register functions of the edited netlist differ from the new netlist

The edit's own check of ``edit.v`` runs the same formal check and passed. The change rewires 91 registers
with 397 new logic cells and removes 381 released cells. ECO 1 does not use these options, and its edits
are byte for byte those of run eco1-02.

The edit
--------

Deleting the 381 released nets left without a pin inside the incremental global route stopped OpenROAD
with a segmentation fault in ``GlobalRouter::updateDirtyRoutes``. The nets are now deleted after the
global route (``ECO_LATE_DELETE``).

The copied cones then read released nets from far away. A new ``sg13g2_nand4_1`` stood 58 um from the
released ``sg13g2_a22oi_1`` that drives ``_04779_``, on the path from link W's transmitter write pointer
into link S's ``receive_valid``, which read -0.277 ns at the slow corner after the first repair run. The
last repair run stopped on that net in its first pass::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_23253_/Y' and net '_04779_'
    at grid (1371600, 1710000): found route to 1 pins, expected 2

A second setup repair without buffering left the path at -0.277 ns. A full global route before the
repairs did not remove the error. The edit now gives the new loads of a released net that lie more
than 30 um from its driver a ``sg13g2_buf_2`` beside the driver (``ECO_ISOLATE``), so the released path
keeps its load. On the build with 14 differing registers, sign-off slack was +0.251 ns, against +0.165 ns
in run eco2-01. A setup repair that still stops on RSZ-0074 now runs again without buffering, in every
pass, where it used to fail the first pass.

Each edit was judged at the first repair run, by the project's own timing at the slow corner on the scaled
extraction of the edit, before and after that run's repairs:

=================================================  ==========================  ====================
Edit                                               before and after repair     sign-off setup
=================================================  ==========================  ====================
eco2-01, cones matched by value                    -0.114 ns before            +0.165 ns
copies behind added registers                      -0.446 ns, -0.277 ns        not run (RSZ-0074)
the same, far new loads buffered (171 nets)        -0.564 ns, +0.066 ns        +0.251 ns (14 differ)
the same, proved netlist change (174 nets)         -0.744 ns, +0.113 ns        see below
=================================================  ==========================  ====================

The committed edit removes 381 released logic cells and adds 577 cells (397 logic cells, 4 ``local_due``
scan flops, 2 buffers on the scan enable and reset trees and 174 buffers for far loads). No start cell
moved or changed size. The chains hold 1496, 1496, 1496 and 1500 flops.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  equiv        6 of 7 items passed
            fail pending/registers: nothing fails under the pending row kittiwake_eco2:equiv:registers: remove the row
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row kittiwake_eco2:gatesim:*: remove the row
    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row kittiwake_eco2:rtl:*: remove the row
    PASS  drc          3 of 3 items passed
    PASS  lvs          27 of 27 items passed
    SIGNOFF FAIL kittiwake_eco2 (not signed off): 25 passed; failed: gatesim, equiv, rtl; open: routing, electrical

Equivalence with the patched RTL's synthesis, the comparison with the RTL and all 24 gate-level bench
runs pass. The three checks fail only on the rows that ``signoff/pending`` still held for run eco2-01's
misses, which the command asks to remove, and the rows were removed after this run. The verdict with
them removed was not produced by a run of the command. The two 'tool:' rows stay open as at the other
levels. Slack, clocks, frozen layout (381 removed and 4 added cells excepted, none moved), DRC with the
density rules, LVS, antenna, IR, power, coverage (98.9% of lines, 98.3% of branches) and the command's
mutant draw (27 of 30, 18 of 20) pass.

The worst setup path at the slow corner is the one that the buffers for far loads mended, from link W's
transmitter write pointer (``u_link_w.u_transmitter.write_gray[0]``) to link S's ``receive_valid``,
+0.308 ns. The channel-end path from open-packet register 2's phase to ``pick_mask[21]`` is back at
+0.394 ns, as in Release 1.1, where run eco2-01 had brought the same path of register 1 to +0.165 ns.

Every own check of the level passed on this database and its sources (``make own-checks-level`` with the
level's settings): four-state, scan flush (1496, 1496, 1496 and 1500 flops), TopMetal2 spacing, clock
report (insertion up to 3.480 ns, skew 0.584 ns, clock to output 8.627 ns), clock slew, signal layers,
board slew, ``link-reset-overlap``, ``local-in-wait`` and the turn proof, each with its fault case. The
power grid report and the hand-off tables ran with the sign-off power check's power by instance
(``make power-grid handoff-tables`` with ``DOCUMENT=doc/integration.rst RUN=eco2-02``) and passed, with
their fault cases.

Before and after
----------------

=============================================  ===========================  ===========================
Figure                                         eco1-02 (ECO 1)              eco2-02 (ECO 2)
=============================================  ===========================  ===========================
verdict                                        OPEN (tool rows)             FAIL on three stale pending rows, else tool rows
cells added, removed, resized, moved           364, 96, 0, 0                609, 381, 0, 0
nets rerouted (sign-off)                       1,104                        1,927
setup func slow / typical / fast (ns)          +0.282 / +4.060 / +4.855     +0.308 / +4.055 / +4.855
hold func slow / typical / fast (ns)           +0.231 / +0.174 / +0.042     +0.226 / +0.175 / +0.044
setup shift slow / typical / fast (ns)         +16.200 / +17.428 / +18.151  +16.198 / +17.426 / +18.150
hold shift slow / typical / fast (ns)          +0.247 / +0.174 / +0.109     +0.244 / +0.175 / +0.098
worst setup path                               link S read sync to          link W write pointer to
                                               ``local_in_free[2]``         link S ``receive_valid``
core_clk insertion, skew                       3.454 ns, 0.562 ns           3.480 ns, 0.584 ns
link clock to output, worst                    8.624 ns                     8.627 ns
static drop VDD / VSS at 1.25 times power      0.25% / 0.24%                0.25% / 0.25%
current density VDD / VSS, segment; via        29.0% / 38.9%; 2.9% / 3.9%   28.9% / 38.8%; 2.9% / 3.9%
power on the workload, slow corner (sign-off)  47.1 mW                      47.2 mW
workload (bench, RTL)                          4.000                        4.000
``local-in-wait`` (RTL)                        fails (38 link packets)      passes
=============================================  ===========================  ===========================

A later record run built the three levels in one build folder that began empty (Release 1.1 stages by
``make signoff`` at commit a48259a, then ECO 1, ECO 2 and the sign-off of all three levels by
``make signoff SIGNOFF_RECORD=1`` at commit ae96f04). Its ECO 2 database equals this run's byte for byte
(``final.v``, ``final.def``, ``final.odb``), and with the three pending rows removed its verdict is::

    SIGNOFF OPEN kittiwake_eco2 (not signed off): 28 passed; open: routing, electrical

Not run or not checked in this run: a make of the three levels from an empty folder (the build folder
held Release 1.1 and ECO 1 stages from earlier makes of the same inputs), sign-off of levels
``kittiwake`` and ``kittiwake_eco1`` at this commit, and a run of the command with the three pending
rows removed.
