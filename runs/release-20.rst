Run release-20: the four levels in one make, stopped
====================================================

Run release-20 is the first attempt at Release 2.0: one ``make signoff SIGNOFF_RECORD=1`` over the four
levels from an empty build folder, at commit 5a18519, started at 21:10 UTC, within the first minute of a
session. Make started revision B's stages beside revision A's Release 1.1 stages, each on 8 threads, as
``make signoff`` plans. The run did not finish inside the session, and no level was signed off in it.

Timeline
--------

Each stage's start is the time its input hash file was written and its time runs to the last file that the
stage wrote (``ls --full-time`` of ``build/flow`` and ``build/revb/flow``).

================  ===============================  ===============================
Stage             Revision A, Release 1.1          Revision B
================  ===============================  ===============================
synth             21:10, 0.8 min                   21:10, 0.8 min
floorplan, pdn    21:10, 0.1 min                   21:10, 0.1 min
place             21:11, 9.5 min                   21:11, 9.8 min
cts               21:20, 4.7 min                   21:20, 4.8 min
hold              21:25, 0.9 min                   21:25, 0.9 min
route             21:26, 121.9 min                 21:26, 154.1 min
eco_func          23:28, 59.7 min                  00:00, 69.7 min
eco_shift         00:27, 13.7 min                  01:10, 18.4 min
eco               00:41, stopped at 62.4 min       01:28, running at this record's commit
eco_final         not started                      not started
finish, gds       not started                      not started
views, picture    not started                      not started
================  ===============================  ===============================

At 01:48, 4 h 38 min after the start, revision A was still in the third repair stage of Release 1.1
(``eco``, 62 min in), with the rest of Release 1.1, ECO 1, ECO 2 and three sign-off runs to come, which
took 2 h 1 min after the Release 1.1 stages in run release-13. The four levels could not have finished inside
the session, so revision A's make was stopped there (SIGTERM to its ``make views``; make deleted the
unfinished ``build/flow/eco.odb``). The ``signoff`` recipe then waits for revision B, as it does after any
failure of revision A, and runs revision B's sign-off and own checks once its views are built.

Revision A's databases were therefore not rebuilt in this run, and they were not compared with run
release-13's: that build folder is not on this machine, and no hash of its files was kept in the repository.
The stages that did run are deterministic at their pinned thread counts. Revision B's synthesis, placement,
scan chains, clock tree stage and repair figures equal those of the earlier trial builds of the same inputs
in every figure that their logs print (for example ``core_clk`` at 2.553 to 2.989 ns after the tree stage,
2.643 to 3.109 ns after ``eco_func``'s clock rounds).

Why the stages take longer than in run flow-21
----------------------------------------------

Run release-13 took 4 h 8 min for the Release 1.1 stages against 2 h 40 min in run flow-21. The stage logs of
those two builds, compared in an earlier session and no longer on this machine, showed the same work in
every stage (the same iterations and results, and databases equal byte for byte), each stage slower by a
similar factor, and the router's CPU time 1.3 to 1.8 times that of flow-21 with all its threads busy. This
run adds two readings:

- The load is not the cause. During the repair stages ``vmstat`` read 17 to 20% user time at 00:52 (about
  three busy cores of 15) with both builds running: most of those stages are single-threaded (timing
  repair, extraction and the incremental router's first passes).
- The speed per thread is. Revision B's ``eco_func`` did the same work as in an earlier trial of the same
  inputs on another machine of this kind (the same clock and slack figures after each round) and took
  70 min here against about 25 min there, with this machine mostly idle.

So the time of a make follows the speed of the machine it gets, which varied by a factor of two to three
between sessions, more than the work beside it. From the stage times above (an estimate), the Release 1.1
stages would take about 6 h on this machine with revision B beside them, and the four levels about 8 h 30
min, more than a session. At run flow-21's speed the plan of
``make signoff`` (revision B beside Release 1.1, its sign-off after ECO 2) needs about 5 h 40 min.

Not done in this run: the sign-off of levels ``kittiwake``, ``kittiwake_eco1`` and ``kittiwake_eco2``, the
ECO 1 and ECO 2 builds, and the comparison of revision A's databases with run release-13.
