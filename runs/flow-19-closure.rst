Closure run
===========

Run flow-19 is ``make signoff SIGNOFF_RECORD=1`` from a clean checkout at
commit f6cbcc8, in a build folder that began empty, on the RTL with the
request tag and the switch's yield (commit c18b5a6) and the flow of the trial
runs flow-18a and flow-18b. Make runs every stage itself.

Two earlier starts of the same run were stopped before they reached the
repair stages, and their build folders were removed:

- At commit a3f1693, in placement, once the trial run flow-18b showed the
  route stage stopping in ``repair_design`` with EST-0104 after the clock
  drivers were sized on the global-route parasitics. Commit c7d9d8c sizes
  them after the repairs.
- At commit c7d9d8c, in detailed routing, once the project's slew check,
  run on flow-17's database with the new SDC, read 0.533 ns at the clock
  pads' pad pins: ``set_input_transition 0.4`` is taken in the standard
  cells' 20 to 80% thresholds, which is 0.533 ns in the pad library's 10 to
  90%. Commit f6cbcc8 sets 0.3 ns, which reads 0.400 ns at the pad pin, and
  moves the clock tree queries shared by the tree stage and the repair
  script into ``flow/backend.tcl``. The tree stage of a trial on the same
  placement gave the same cells and area (811,583 um2) before and after that
  move.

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
     -
     -
   * - hold
     -
     -
   * - route
     -
     -
