Closure run
===========

Run flow-19 is ``make signoff SIGNOFF_RECORD=1`` from a clean checkout, in a
build folder that began empty, on the RTL with the request tag and the
switch's yield (commit c18b5a6) and the flow of the trial runs flow-18a and
flow-18b. Make runs every stage itself. The run began at commit f6cbcc8 and
was resumed at commit fb301f3, which changes only ``flow/eco.tcl``. The
content test of make therefore kept the stages from synthesis to the routed
database, and began again at the first repair run.

Two earlier starts of the same run were stopped before they reached the
repair stages, and their build folders were removed:

- At commit a3f1693, in placement, once the trial run flow-18b showed the
  route stage stopping in ``repair_design`` with EST-0104 after the clock
  drivers were sized on the global-route parasitics. Commit c7d9d8c sizes
  them after the repairs.
- At commit c7d9d8c, in detailed routing, once the slew check of the
  project, run on the database of flow-17 with the new SDC, read 0.533 ns at
  the pad pins of the clock pads. The value of ``set_input_transition 0.4``
  is taken in the 20 to 80% thresholds of the standard cells, which is
  0.533 ns in the 10 to 90% thresholds of the pad library. Commit f6cbcc8
  sets 0.3 ns, which reads 0.400 ns at the pad pin. It also moves the clock
  tree queries shared by the tree stage and the repair script into
  ``flow/backend.tcl``. The tree stage of a trial on the same placement gave
  the same cells and area (811,583 um2) before and after that move.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard-cell area (um2)
     - Figures (slow corner unless named)
   * - synthesis
     - 700,295 with flops as scan flops
     - 29,257 cells
   * - floorplan
     -
     - 52.56% starting utilization on the frozen core
   * - place
     - 741,246
     - ties 10,465, scan enable tree 9,780, fixed SRAM output and pad buffers 7,684
   * - cts
     - 811,583
     - core_clk 2.869 to 3.356 ns, skew 0.487, slew 0.270 (placement estimates). Setup +0.013, hold -0.033. Clock cells 46,770 um2.
   * - hold
     - 813,584
     - shift hold +0.040 fast
   * - route, global
     - 816,783
     - Before repair, setup -1.606, core_clk 2.792 to 3.439 ns, skew 0.648. After repair, setup +0.006, hold -0.015 fast, core_clk 2.793 to 3.444 ns, skew 0.651, slew 0.207 (global-route estimates). No overflow.
   * - route, detailed
     - 818,634
     - 0 router violations. 42 antenna nets repaired with 1,851 um2 of diodes and routed again.
   * - extraction of the routed database
     -
     - setup +0.176, hold -0.073 slow and -0.112 fast, 210 pins over their slew limit and 28 over their capacitance limit (on the route database of flow-17, setup -1.564, 1,170 and 67). core_clk 2.550 to 3.287 ns, skew 0.737.

The first start of the repair stage trimmed core_clk in two rounds of one
delay cell a branch (17 cells and 16 driver sizes, then 6 cells), and the
skew read 0.742 ns after the first. The bulk of the routed tree came out
about 0.3 ns earlier than its placement estimate (2,507 of 5,587 sinks below
2.7 ns), while gated groups of the memory stages stayed near 3.2 ns. Each
branch that held both therefore needed several cells in turn. The stage was
stopped, and the script was changed to raise the arrivals below each new
cell at once and to go on into the branch in the same round. On the same
arrivals that gives 26 cells and 0.510 ns (a dry run on the routed
database).

Repair runs and the finished chip
---------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard-cell area (um2)
     - Figures on the stage's own scaled extraction (slow corner unless named)
   * - eco_func
     - 829,925
     - Clock rounds of 26 and 6 delay cells gave core_clk 2.832 to 3.431 ns, skew 0.600. Repairs then read setup +0.210, hold +0.113.
   * - eco_shift
     - 831,053
     - shift hold +0.100 fast after the repairs
   * - eco
     - 832,723
     - Before, setup -0.340 (the routes of the earlier runs). One clock round of 5 cells, skew 0.548. Repairs +0.105. Antenna rounds 41, 1 and 0 nets. Last round +0.135 setup, +0.065 hold fast, 7 antenna nets repaired, 0 at the end.
   * - finish
     - 832,799
     - 0 router markers, 0 antenna nets. Setup +0.135, hold +0.151 slow and +0.020 fast. core_clk 2.885 to 3.445 ns, skew 0.560, slew 0.175.

On the finished database, ``signoff run --only slack,clocks,electrical,
antenna,routing,parasitics,corners`` (a separate output folder) gave setup
+0.394 ns and hold +0.038 ns over both modes and three corners, and passed
every item of slack, parasitics and corners. Antenna and clocks failed only
on their pending rows, which described flow-17 and had nothing left to fail.
The electrical check passed capacitance and fanout, and failed slew on 41
pins at the slow corner (the 28 bond pad pins of the output pads and 13 pins
inside). Routing kept its 'tool:' item on the chip pins. The clock report of
the project, with the script fixed to keep each SRAM clock pin under its own
clock, read insertion 2.885 to 3.445 ns, skew 0.560 ns and 8.555 ns of link
clock to output. The slew script of the project passed every clock tree pin
in both modes at three corners (worst 0.465 ns, the clock pads 0.400 ns),
and its board slew script failed 13 pins at the slow corner.

The full ``signoff run`` of the make ended::

    SIGNOFF FAIL kittiwake (not signed off): 24 passed; failed: crossings, antenna, clocks, electrical; open: routing
    FAIL  crossings    7 of 8 items passed
            fail synchroniser/u_core.u_link_*.core_run: u_core.u_link_*.u_transmitter.read_pointer[3]: matches no crossing
    PASS  drc          3 of 3 items passed, 1845 s
    PASS  lvs          27 of 27 items passed, 792 s

Synthesis of the changed RTL no longer makes the transmitter's
``read_pointer[3]``, whose Gray copy now crosses instead, so the
``[[crossing]]`` entry that named it matched nothing. The name was removed
from the configuration after the run, and ``signoff run --only crossings``
then passed on the same database (8 of 8). Antenna, clocks and electrical
failed on their pending rows, which still described flow-17, and electrical
also on the 13 slew pins above. The project's checks in the make were
running when this record was written (their clock report is the script
before the fix of the SRAM clock pins), and the hand-off tables have not run
on this database. The power grid check of the make passed at 1.25 times the
workload's power, with a drop of 0.25% on VDD and 0.24% on VSS. The worst
current density was 29.0% and 38.5% of the DC limit in Metal1 pin fingers,
and 3.9% in vias.

Sign-off repeated at commit 4362cff
-----------------------------------

``make signoff SIGNOFF_RECORD=1`` at commit 4362cff, in the same build
folder, kept every stage by the content test of make. It ran the views, the
command and the project's checks again with the corrected configuration and
pending list::

    SIGNOFF OPEN kittiwake (not signed off): 27 passed; open: routing, electrical
    OPEN  electrical   13 of 19 items passed
    OPEN  routing      5 of 6 items passed
    PASS  drc          3 of 3 items passed, 2080 s
    PASS  lvs          27 of 27 items passed, 1100 s

Electrical stays open on slew, with 41 pins at the slow corner (28 bond pad
pins and the 13 inside), 34 typical and 30 fast. Every project check passed
except board slew (the same 13 pins), and every fault case failed as it
must. This covers four-state, scan flush (4 chains of 1488), TopMetal2
spacing, clock report (insertion 3.445 ns, skew 0.560 ns, link clock to
output 8.555 ns), clock slew, power grid, signal layers and the hand-off
tables. This database was not released, because the repair script changed
after it (run flow-20).
