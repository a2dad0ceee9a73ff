Release run
===========

Run flow-20 is ``make signoff SIGNOFF_RECORD=1`` in a copy of the build
folder of run flow-19. The RTL, constraints and flow up to the routed
database are the same, so the content test of make kept the stages from
synthesis to routing and began at the first repair run. The run changes the
repair script, which left 13 pins over their slew limit in flow-19, and adds
a fourth repair run. It began at commit 14d82f2, was started again at
a4224ba and resumed at d8a1bd1, whose make gave the verdict below. No
database or inputs file was brought in or edited by hand.

The build folder did not begin empty. The stages up to routing were built at
commits f6cbcc8 and fb301f3 (run flow-19), and the first three repair runs at
a4224ba, each with the same input content as at d8a1bd1. A make at d8a1bd1
from an empty folder therefore runs the same scripts on the same inputs.

Slew at the SRAM pins
---------------------

The 13 pins of flow-19 were SRAM data and address inputs at the end of nets
that the router took round the banks (0.72 ns against the Liberty limit of
0.60 ns on the I/D banks' A_DIN[26] and A_DIN[28]) and one flop's net of
550 um (1.11 ns against 1 ns). Every repair round had seen them, yet
``repair_design`` left them::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 41 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 41 nets.

With only the extraction loaded, ``repair_design`` falls back to wire load
models, so it sees the pins but not the wires. The last repair run now takes
the list of slew violators that the timer reports on the extraction, and
sizes each standard-cell driver one step up. Where there is no larger size,
the loads beyond 50 um are moved to a sg13g2_buf_8 beside the driver. Pads
and fixed buffers are left alone. The round is routed and extracted again
until no driver is left.

At commit 14d82f2 one round cleared them::

    eco_slew1: 97 pins over their slew limit, 28 over their capacitance limit
    eco: 6 drivers of slow pins, 84 slow pins on ports, pads or fixed drivers
    eco_slew2: 84 pins over their slew limit, 28 over their capacitance limit
    eco: 1 nets over the antenna ratio at the end

The 84 pins left are the board side of the 28 output pads (pad pin, bond
pad pin and chip pin). The single antenna round after the slew round left
one net (link E input buffer B_ADDR[5], ratio 311 on Metal2), because every
detailed route also reroutes the nets that lose their wires for an extended
point. That start was stopped after the repair stage. From commit a4224ba
each slew round is followed by the full three antenna rounds, and the repair
run ended with 0 antenna nets and no slow driver.

Hold at the I/D bank data inputs
--------------------------------

The sign-off of the start at a4224ba failed hold on two endpoints::

    FAIL  slack        38 of 42 items passed
      fail hold/func/fast_1p32V_m40C: -0.023587 ns, u_execute_stage.mem_data[26]
           to u_bank_2.u_macro/A_DIN[26]; 2 of 13379 endpoints miss
      fail hold/func/typ_1p20V_25C: -0.007636 ns, the same path

The slew round had sized the driver of A_DIN[26] (place13863) from buf_4 to
buf_8. This made the path from the store data register faster than the
0.225 ns hold time of the SRAM at the fast corner, and the slew round repairs
no hold. Rather than change the repair script and run all three repair runs
again, a fourth run of the same script (``eco_final``, func mode, three
antenna rounds) repairs once more on the extraction of the finished routes.
That run was stopped after the slack check of the sign-off, and the fourth
run was added at commit d8a1bd1::

    eco_before fast: setup WNS 4.855 ns, hold WNS -0.048 ns
    eco_before: 84 pins over their slew limit, 28 over their capacitance limit
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: antenna round 1: 3 nets over the ratio
    eco: antenna round 2: 1 nets over the ratio
    eco: antenna round 3: 3 nets over the ratio
    finish: 0 nets over the antenna ratio
    final fast: setup WNS 4.855 ns, hold WNS 0.021 ns

The third antenna round repaired three nets and was routed. The check of
the finish stage then found none, and so did the sign-off. In a run that is
not the last, the script has no check after its last antenna round. The
check of the finish stage covers that gap here.

Result
------

``signoff run`` with every check ended::

    SIGNOFF OPEN kittiwake (not signed off): 27 passed; open: routing, electrical
    PASS  slack        42 of 42 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   13 of 19 items passed
      fail slew/func/slow_1p08V_125C: 28 pins over; worst IO_BOND_u_pad_scan_out_3/pad 10.62 ns
    OPEN  routing      5 of 6 items passed
      fail top_layer: 61 nets above Metal5: core_clk on TopMetal2 at 373.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 1969 s
    PASS  lvs          27 of 27 items passed, 857 s

Setup is +0.394 ns (func, slow) and hold +0.039 ns (func, fast). Shift mode
reads +16.206 ns and +0.111 ns. The only pins over a slew limit are the 28
bond pad pins of the output pads, at every corner. The only routing item is
the chip pins on their bond pads. Both stay as 'tool:' rows. Power is
46.9 mW on the workload, 23.2 mW of it in the output pads.

Every project check passed and every fault case failed. The checks read:

- utilization 52.58%
- four-state
- scan flush (4 chains of 1488 flops)
- TopMetal2 spacing
- clock report (insertion 2.885 to 3.445 ns, skew 0.560 ns, link clock to
  output 8.622 ns)
- clock slew (worst 0.465 ns of 0.5)
- power grid (drop 0.25% VDD and 0.24% VSS, current density 29.0% and 38.5%
  of the DC limit at 1.25 times the power)
- signal layers
- board slew (84 pins over, all on the board side of the output pads)
- the hand-off tables

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - flow-17
     - flow-19
     - flow-20
   * - verdict
     - OPEN: routing, antenna, clocks, electrical
     - OPEN: routing, electrical (at commit 4362cff)
     - OPEN: routing, electrical, both 'tool:' rows
   * - die_area_um2
     - 6,400,900
     - 6,400,900
     - 6,400,900
   * - starting utilization (placed check)
     - 51.92%
     - 52.58%
     - 52.58%
   * - setup, func (slow) and shift
     - +0.252 and +17.01 ns
     - +0.394 and +16.208 ns
     - +0.394 and +16.206 ns
   * - hold, func (fast) and shift
     - +0.105 and +0.114 ns
     - +0.038 and +0.111 ns
     - +0.039 and +0.111 ns
   * - core_clk insertion
     - 2.895 to 3.403 ns
     - 2.885 to 3.445 ns
     - 2.885 to 3.445 ns
   * - core_clk skew
     - 0.508 ns
     - 0.560 ns
     - 0.560 ns
   * - link clock to output
     - 9.352 ns
     - 8.555 ns
     - 8.622 ns
   * - clock pins over 150 ps typical
     - 5 (167.3 ps)
     - 0
     - 0
   * - slew pins over their limit, slow, except the output pads' board side
     - 55
     - 13
     - 0
   * - SRAM outputs over 64 fF
     - 19
     - 0
     - 0
   * - antenna nets
     - 2
     - 0
     - 0
   * - static drop at 1.25 times the power, VDD and VSS
     - 0.23% and 0.17%
     - 0.25% and 0.24%
     - 0.25% and 0.24%
   * - current density at 1.25 times the power, VDD and VSS
     - 28.0% and 44.2%
     - 29.0% and 38.5%
     - 29.0% and 38.5%
   * - standard-cell area
     - 940,004 um2
     - 832,799 um2
     - 833,187 um2

The flow-17 densities are those of the current script on that database. The
script of that run judged Metal1 pieces at the minimum width of the layer and
read 71.8%. The growth from 700,295 um2 synthesized to 833,187 um2 in
flow-20 is made up of the clock tree (47,300), hold (34,276), ties (10,465),
the scan enable tree and lockups (10,785), fixed SRAM output and pad buffers
(7,684), diodes (2,477), and repair and sizing (19,906).

What was not run or not checked
-------------------------------

- The build folder did not begin empty (see above), and no make of this
  commit has run from an empty folder.
- The sign-off of the start at a4224ba was stopped after its slack check, so
  its DRC and LVS did not run.
- The repair script still reroutes every net that holds an extended point
  before each detailed route (about 1,260 nets), which moves antenna results
  from round to round.
