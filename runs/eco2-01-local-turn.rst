ECO 2: local in's turn at a link output
=======================================

Run eco2-01 built ECO 2 (design review DR-30) on the database of Release 1.2 and signed it off at level
``kittiwake_eco2``. The database fails equivalence and the gate-level bench, so it is not Release 1.3. The build folder held the Release 1.1 and ECO 1 stages of run eco1-02, rebuilt by
content where their scripts had changed (the ECO 1 stages with the shared ECO rules give ``final.v``,
``final.def`` and ``final.odb`` equal to run eco1-02's byte for byte). Make built the ECO 2 stages at
commit 04abfc7, and ``signoff run`` of level ``kittiwake_eco2`` ran at 10 threads at commit 9a133d9, whose
stage inputs have the same content. Levels ``kittiwake`` and
``kittiwake_eco1`` were not signed off again in this run; their figures are those of run eco1-02.

The rule
--------

Traces of ``workload`` and ``mixed`` under a probe of the switch (not committed) showed why a plain round
robin read 4.054 core cycles per token: in the first window link W sent nothing for one token time,
because two open-packet registers had taken packets for link S in consecutive cycles, the second waited
behind local in's own packet there, and with all four registers busy link W's producer found none free
for 33 core cycles. Two more forms were measured on the patched sources before the committed one:

=====================================================  ===========================  ==========================
Rule at a link output                                  workload (core cycles/token)  ``mixed``, local in's wait
=====================================================  ===========================  ==========================
Release 1.2: local in only when no link header waits   4.000                        38 link packets, 2,826 cycles
local in as a fifth round-robin input                  4.054                        3 link packets, 474 cycles
local in after 1, 2 or 3 link packets, one arbiter     4.000                        fails the link round robin
link headers first, local in after one link packet     4.000                        1 link packet, 314 cycles
=====================================================  ===========================  ==========================

With the committed rule no claim is granted over a waiting header in the workload, and its log equals that
of Release 1.2 line for line. The review of the rule found DR-32 and DR-33.

Edits
-----

The database edit took five tries. Each was judged at the first repair run's extraction:

===========================================================================  ==========================
Edit                                                                         setup at slow before repair
===========================================================================  ==========================
four-input arbiter for the link inputs                                       netlist change stopped: the released window bit had no equal
five-input arbiter kept, cells at the middle of all their pins                -10.114 ns
the same, then each net's nearest pin                                        -3.091 ns
the same, and inputs moved to the nearest buffered copy of their net          -0.923 ns (after the repairs -0.984 ns, then RSZ-0074 in the last run)
``request_next_valid`` from the state in hand, no cut points                  -0.114 ns
===========================================================================  ==========================

The worst path of the fourth edit ran from link W's transmitter write pointer through the transmitter's
ready logic, the switch input's packet state and the new grant logic to ``local_in_yield[3]``. The
released path to that register had +0.288 ns in Release 1.2. The new cone loaded released nets on the
way (``_23287_`` from 0.264 to 0.567 ns, ``_39551_`` from 0.387 to 0.561 ns) and ended in five new gates
(2.13 ns against 1.88 ns). In the committed RTL a link input raises ``request_next_valid`` from its state
and the header in hand instead of from its next state. A header granted in this cycle then counts one
cycle longer, while its own input holds the output, so no offer changes: all twelve bench runs give the
same log line for line. The cut point that the netlist change chose for the new flag gave a released net
that four unchanged registers read the new value, and its own check stopped, so ECO 2 runs without cut
points (255 new logic cells instead of 402).

The committed edit removed 61 released logic cells, added 261 cells (4 ``local_due`` scan flops, 3 buffers
on the scan enable and reset trees, the rest logic) and rewired 54 register pins. No start cell moved or
changed size. The chains hold 1496, 1496, 1496 and 1500 flops.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  gatesim      18 of 24 items passed
            fail final/test=channels,cases=cases: ... row 21: got 4 tokens 00000005, expected data 4 tokens 00000015
            fail final/test=resets,seed=1,link_phase_ps=3100,cases=cases: ... watchdog: no completion after 900 us
            fail final/test=mixed,cases=cases: ... link 0: 3 link packets in a row, the last from link input 3
    FAIL  equiv        5 of 6 items passed
            fail registers: 60 of 5988 registers' next states differ from the synthesised netlist
    FAIL  rtl          4 of 6 items passed
            fail registers: 317 of 5956 registers' next states differ from the RTL
            fail macros: 1 of 2862 macro inputs differ from the RTL: u_core.u_link_w.u_input_buffer.u_macro/B_MEN

The 60 registers are the link inputs' grant logic and what it feeds: the arbiter windows (20), the output
holders (20), the link inputs' packet states (8), ``local_in_free`` and ``reserved`` (4 each), two
``local_due`` and two bits of the memory stage's ``mem_low``. The synthesized netlist passes every bench run
at gate level, the edited one fails six: ``mixed`` sees the Release 1.2 order at link N, ``channels`` reads
a wrong word, and ``resets`` stops on the watchdog. The netlist change (``eco/netlist_eco.py``) finds
changed registers by random simulation, and its check of the edited netlist uses the same patterns. The
new grant term (a free output, local in's claim, ``local_due`` and a waiting header together) is true in
too few of them, so neither saw that the holders and windows take new next states, and the edit left
their released cones in place. The sign-off equivalence check, which proves the next states, found them.
This is the first open item of ECO 2: the change must treat every register whose cone reads the new
grant as changed, or be checked formally, before the database is built again. Two probes of the netlist
change on this run's netlists, not committed, show that neither alone is enough: with ten times the
patterns (segments of 16,384) it finds 62 changed registers, but only 11 of the 20 holders, and a rule
that counts every register reading an added register as changed finds all 91, but their new cones may
still reuse released nets that the patterns cannot tell from the new ones. Such a reuse needs a formal
check of the two nets' equality.

The verdict line::

    SIGNOFF FAIL kittiwake_eco2 (not signed off): 25 passed; failed: gatesim, equiv, rtl; open: routing, electrical

Slack, clocks, electrical (but the 'tool:' rows), frozen layout, DRC with the density rules, LVS,
antenna, power and IR passed on this database, and the command's mutant draw (27 of 30, 18 of 20). The
figures it wrote to ``runs/signoff.csv`` were not committed, since a later ECO 2 database is to be held
to its own run.
The worst setup path at the slow corner runs from open-packet register 1's phase to the open pick mask
(``u_core.u_channel_end_unit.g_slot[1].u_slot.phase[1]`` to ``pick_mask[21]``), +0.165 ns, a path of the
channel-end logic whose nets the new switch cells also read; in Release 1.1 the same path of register 2
was the worst (+0.394 ns), and in Release 1.2 link S's read pointer synchronizer to ``local_in_free[2]``
(+0.282 ns). The 24 ps that ECO 1 lost against run eco1-01 is on the Release 1.2 path, not on this one,
and the eco1-01 database is no longer kept, so it was not traced.

Every own check of the level passed on this database and its sources: four-state, scan flush (1496,
1496, 1496 and 1500 flops), TopMetal2 spacing, clock report (insertion up to 3.468 ns, skew 0.574 ns,
clock to output 8.630 ns), clock slew, signal layers, board slew, ``link-reset-overlap``, ``local-in-wait``
and the turn proof, each with its fault case. The power grid and hand-off tables were not run on it.

Before and after
----------------

=============================================  ===========================  ===========================
Figure                                         eco1-02 (ECO 1)              eco2-01 (ECO 2)
=============================================  ===========================  ===========================
verdict                                        OPEN (tool rows)             FAIL (equiv, gatesim)
cells added, removed, resized, moved           364, 96, 0, 0                see report.json, 0 moved
setup func slow / typical / fast (ns)          +0.282 / +4.060 / +4.855     +0.165 / +3.939 / +4.855
hold func slow / typical / fast (ns)           +0.231 / +0.174 / +0.042     +0.223 / +0.174 / +0.044
setup shift slow / typical / fast (ns)         +16.200 / +17.428 / +18.151  +16.199 / +17.427 / +18.151
hold shift slow / typical / fast (ns)          +0.247 / +0.174 / +0.109     +0.247 / +0.174 / +0.102
core_clk insertion, skew                       3.454 ns, 0.562 ns           3.468 ns, 0.574 ns
link clock to output, worst                    8.624 ns                     8.630 ns
workload (bench, RTL)                          4.000                        4.000
``local-in-wait`` (RTL)                        fails (38 link packets)      passes
=============================================  ===========================  ===========================

Not run or not checked: a make of the three levels from an empty folder, sign-off of levels ``kittiwake``
and ``kittiwake_eco1`` at this commit, the power grid report and hand-off tables of ECO 2, and its views'
use (``make eco2-views`` ran). IR drop, current density per rail and power of ECO 2 stand only in the
sign-off report of this run and were not copied into the integration notes, because the database is not
handed over.
