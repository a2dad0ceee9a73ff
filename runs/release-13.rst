Release 1.3: the three levels from an empty build folder
========================================================

Run release-13 is the run of Release 1.3. A new clone at commit 18ecf79 with an empty build folder ran
``make signoff SIGNOFF_RECORD=1`` once. Make built every stage of the three levels itself: the Release 1.1
stages from synthesis to the GDS and the views, then ECO 1 on that database and ECO 2 on the database of
ECO 1, each with its patched sources, their synthesis, the netlist change, the edit, the repair runs, the
finished database, the GDS and the views. Stages ran on 8 threads and each ``signoff run`` on 4.

Before this run, ``make signoff`` built the three levels and then signed them off side by side, and the
own checks of the levels ran one level after another. The record run of commits a48259a and ae96f04 took
6 h 39 min to its three verdicts in that order, with other runs beside it, and had not finished its own
checks. Commit 18ecf79 starts each level's sign-off as soon as its views are built, so the sign-off of a
level and its own checks run beside the build of the next ECO, and a level's own checks run beside its
sign-off run. Only the power grid check and the hand-off tables, which read the instance power that the
run writes, wait for it, and the power grid report is made once per level. The files of content hashes
are now written under a name of their own per process, so that two makes that test the same stage side by
side cannot half-write one.

Timeline
--------

==========================================================  ==============  ==========
Step                                                        Ended           Took
==========================================================  ==============  ==========
start, empty build folder                                   10:44
Release 1.1 stages and views                                14:52           4 h 8 min
level ``kittiwake``: sign-off, own checks                   15:34, 15:37    45 min
ECO 1 stages and views                                      15:27           35 min
level ``kittiwake_eco1``: sign-off, own checks              16:04, 16:07    40 min
ECO 2 stages and views                                      16:06           39 min
level ``kittiwake_eco2``: sign-off, own checks              16:50, 16:53    47 min
whole make, exit 0                                          16:53           6 h 9 min
==========================================================  ==============  ==========

Nothing else ran on the machine after 11:17, when the mutant draws of run record bench-mutants-5 ended,
except ``.ci/run`` in another clone from 13:45 to 14:10. The release stages took 4 h 8 min, against 2 h
40 min in run flow-21; detailed routing alone took 1 h 4 min here and the global route 31 min. The cause
of the difference was not traced.

Databases
---------

The three finished databases equal those of runs flow-21, eco1-02 and eco2-02 byte for byte (``final.v``,
``final.def`` and ``final.odb`` compared with the earlier record build, which had been compared with those
runs). The release GDS has the same length as the earlier build's, and of its records only the 574 date
records of the library and its structures differ. The command wrote the same figures to
``runs/signoff.csv`` as the earlier runs had: the file is unchanged.

Verdicts
--------

::

    SIGNOFF OPEN kittiwake (not signed off): 27 passed; open: routing, electrical
    SIGNOFF OPEN kittiwake_eco1 (not signed off): 28 passed; open: routing, electrical
    SIGNOFF OPEN kittiwake_eco2 (not signed off): 28 passed; open: routing, electrical

====================  ======================  =============================================================
Level                 Open                    Own checks
====================  ======================  =============================================================
``kittiwake``         the two 'tool:' rows    every check passed but ``link-reset-overlap`` (DR-29) and
                                              ``local-in-wait`` (DR-30), both listed in ``signoff/pending``
``kittiwake_eco1``    the two 'tool:' rows    every check passed but ``local-in-wait`` (DR-30), listed
``kittiwake_eco2``    the two 'tool:' rows    every check passed, ``local-in-wait``, ``link-reset-overlap``
                                              and the turn proof among them
====================  ======================  =============================================================

Each fault case of the own checks failed as it must (``-selftest`` targets). The own checks of level
``kittiwake`` include the floorplan check.

Worst paths
-----------

The worst setup path of each level at the slow corner in mode ``func``, as the command's slack check
names it:

====================  ===========  ==========================================================================
Level                 Slack        Path
====================  ===========  ==========================================================================
``kittiwake``         +0.394 ns    open-packet register 2's ``phase[2]`` to ``pick_mask[21]`` in the
                                   channel-end unit
``kittiwake_eco1``    +0.282 ns    link S transmitter's read pointer synchronizer ``g_read_sync[2]`` to
                                   ``local_in_free[2]`` in the token switch
``kittiwake_eco2``    +0.308 ns    link W transmitter's ``write_gray[0]`` to link S receiver's
                                   ``receive_valid``
====================  ===========  ==========================================================================

The worst path of ECO 2 is not the one of ECO 1, so the 24 ps that ECO 1 lost against run eco1-01 on its
own worst path are not traced here. In shift mode every level's worst setup path runs from
``scan_lockup_2`` into link W's ``write_pointer[5]`` (+16.206, +16.200 and +16.198 ns).

Before and after
----------------

=============================================  ===========================  ===========================
Figure                                         eco1-02 (ECO 1)              release-13 (ECO 2)
=============================================  ===========================  ===========================
verdict                                        OPEN (tool rows)             OPEN (tool rows)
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
scan chains                                    1492, 1496, 1496, 1500       1496, 1496, 1496, 1500
=============================================  ===========================  ===========================

The ECO 1 column is what level ``kittiwake_eco1`` measured in this run as well.

Directed runs on the netlists
-----------------------------

The own checks run ``overlap`` and ``mixed`` with the turn check on the RTL. The command's gate-level
bench of each netlist runs ``mixed`` with the turn check of ECO 2 and the ``review`` run with the overlap
sweep at the shortest output reset. The whole ``overlap`` run and ``mixed`` with ``+local_wait_check``
were also run once on the gate-level benches that this run's sign-off built (``gatesim/synth`` and
``gatesim/final``), with the plusargs of the own checks and ``+verilator+rand+reset+2``:

===============================================  =================================================
Netlist and run                                  Result
===============================================  =================================================
ECO 2 synthesis, ``overlap``                      ``BENCH PASS``, 147,934 core cycles, 203 downs of each link
ECO 2 final, ``overlap``                          ``BENCH PASS``, 147,934 core cycles, 203 downs of each link
ECO 2 synthesis, ``mixed`` with the turn check    ``BENCH PASS``, 84,756 core cycles
ECO 2 final, ``mixed`` with the turn check        ``BENCH PASS``, 84,756 core cycles
ECO 1 final, ``mixed`` with the turn check        ``BENCH FAIL``, 10 errors, the first "link input 1 took the output twice while local in waited", the fault case
===============================================  =================================================

In level ``kittiwake_eco2`` the command passed equivalence, the comparison with the RTL, all 24
gate-level bench runs, the frozen layout (381 removed and 4 added cells excepted, none moved), DRC with
the density rules and LVS. The hand-off tables that the run's own checks wrote from the ECO 2 database
(pads, grid, power integrity) equal those of run eco2-02 in ``doc/integration.rst``.

Not run or not checked: a simulation with metastable synchronizers, a second make of the three levels
to see the timing of this run repeated, and the 24 ps of ECO 1 named above.
