Release run from an empty build folder
======================================

Commit a44ddcc cleaned the flow scripts. It removed file headers, shortened comments and dropped one
setting that only the report script read (``layer_adjustment``). With comments and blank lines left
out, every flow and check script read the same as before apart from that setting, but the stage inputs
had changed, so Release 1.0 no longer described the head. Run flow-20 had also reused a build folder,
and no make of its commit had run from an empty one.

Run flow-21 is ``make signoff SIGNOFF_RECORD=1`` in a new checkout with an empty build folder. Make
built synthesis through the GDS and the hand-off views at commit a44ddcc in 2 h 40 min on 8 threads.
When the sign-off run began, make was stopped, the checkout was moved on to commit be91dac and
``make signoff SIGNOFF_RECORD=1`` was started again. The stage inputs of be91dac have the same content
as those of a44ddcc, so make's content test rebuilt nothing. The commits in between changed the
documents, the testbench, the slew checks' shared session procedure and the floorplan check's header,
and added the directed run ``overlap`` with its own check.

At be91dac the sign-off run gave the verdict below, but the new own check stopped before it ran its
case::

    /bin/sh: 1: cannot create build/bench_misses/build.log: Directory nonexistent
    make[1]: *** [Makefile:212: build/bench_misses/obj/bench] Error 1

Its recipe wrote into a folder that only the checkout where it was written had. Commit da397fd makes
the folder first, and ``make signoff SIGNOFF_RECORD=1`` ran once more at da397fd in the same build
folder, again with nothing rebuilt. The figures below come from that last make.

Same database
-------------

Every stage log matches run flow-20's line for line apart from paths and run times. The final
database, DEF, netlists and the hand-off LEF, Liberty, SDC and netlist views are byte for byte those of
run flow-20. The SPEF files differ only in their ``*DATE`` line. The GDS differs only in its header,
and ``strmcmp`` finds the two layouts equal. The layout picture is unchanged.

Sign-off
--------

The command's summary at da397fd::

    OPEN  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 28 pins over; worst IO_BOND_u_pad_scan_out_3/pad 10.62 ns (at most 1)
    OPEN  routing      5 of 6 items passed
            fail top_layer: 61 nets above Metal5
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          27 of 27 items passed
    SIGNOFF OPEN kittiwake (not signed off): 27 passed; open: routing, electrical

Setup is +0.394 ns (func, slow) and hold +0.039 ns (func, fast), with shift at +16.206 ns and
+0.111 ns. Both open items are the 'tool:' rows of flow-20, and ``signoff`` 1.6d refuses the bond pad
pins under ``[[timing.macro_pin]]`` as before. Power is 46.9 mW on the workload, 23.2 mW of it in the
output pads. The testbench with the new grant, round-robin, reset and START checks passed its twelve
runs on the RTL and on both netlists, and the mutants of the command's own draw stayed at 27 of 30 and
18 of 20.

Every own check passed and every fault case failed, except ``link-reset-overlap``, which fails on the
RTL as expected (design review DR-29)::

    ERROR 134453.1 ns: link 2: control token 11 in a packet header
    ERROR 206553.1 ns: link 2: lone end token 04 after the link came up
    BENCH FAIL 10 errors, first: link 2: control token 11 in a packet header

The other checks read as in flow-20: utilization 52.58%, four-state, scan flush of 4 chains of 1488
flops, TopMetal2 spacing, clock report (insertion 2.885 to 3.445 ns, skew 0.560 ns, link clock to
output 8.622 ns), clock slew (worst 0.465 ns of 0.5), power grid (drop 0.25% VDD and 0.24% VSS,
current density 29.0% and 38.5% of the DC limit at 1.25 times the power), signal layers, board slew
(84 pins over, all on the board side of the output pads) and the hand-off tables.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - flow-20 (d8a1bd1)
     - flow-21 (da397fd)
   * - build folder
     - reused from flow-19 and earlier starts
     - empty
   * - verdict
     - OPEN: routing, electrical, both 'tool:' rows
     - OPEN: routing, electrical, both 'tool:' rows
   * - own checks
     - all passed
     - all passed but ``link-reset-overlap`` (new, fails on the RTL)
   * - setup, func (slow) and shift
     - +0.394 and +16.206 ns
     - +0.394 and +16.206 ns
   * - hold, func (fast) and shift
     - +0.039 and +0.111 ns
     - +0.039 and +0.111 ns
   * - standard-cell area
     - 833,187 um2
     - 833,187 um2
   * - mutants on draw 2, all modules and control
     - 21 of 30, not recorded
     - 23 of 30 and 16 of 20 (at ef469b7)

What was not run or not checked
-------------------------------

- The sign-off run at a44ddcc was stopped as it began. Its stages to the views ran there, and the
  sign-off run and own checks ran at be91dac only.
- The repair script still reroutes every net that holds an extended point before each detailed route
  (1,259 to 1,264 nets in this run), which moves antenna results from round to round. It gave the same
  rounds as in flow-20.
