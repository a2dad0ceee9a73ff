Run diodes-01: Release 2.1, diodes at the SRAM inputs on revision B's database
=============================================================================

Run diodes-01 made the layout ECO of Release 2.1 on revision B's Release 2.0 database as rebuilt from an
empty build folder in run antenna-01 (``build/revb/flow/final.odb``, sha256 933480c5a710aa69, the hash that
run antenna-01 records), and signed it off at level ``kittiwake_b`` with ``signoff/kittiwake_b_diodes.toml``.
Stages at 8 threads; the sign-off run at 10 threads and the own checks beside it at 4.

Cause
-----

In run antenna-01 ``make antenna-strict`` failed on Release 2.0 with two SRAM address nets over the ratio of
200: ``net23978`` (``A_ADDR[0]`` of ``u_link_s.u_input_buffer``, 243.0 on Metal2) and ``net24934``
(``A_ADDR[0]`` of ``u_receive_buffer``, 214.9). The flow's ``check_antennas`` and ``repair_antennas`` take an
SRAM's inside from its LEF and count only the route outside, while the SRAM's own Metal2 behind an address pin
of the 256x32 dual-port macro is 16.4 um2 on 0.201 um2 of gate (82 of the 200). Diodes were placed only by that
repair. A route that reaches its driver only through Metal3 or higher leaves the pin's Metal2 unprotected, and
which net passes the limit depends on the route.

Stage diodes
------------

``flow/revb_diodes.tcl`` on a copy of the released database (``build/revb_diodes/flow/released.odb``)::

    diodes: 13 hard macros, 2862 macro inputs on 899 nets, 133 other gates on those nets
    diodes: 2995 diodes placed, 31.5 um from their pins on average, 160.7 um worst, 479 beyond 40 um
    diodes: 899 nets to route again
    diodes: antenna round 1: 4 nets over the ratio
    diodes: antenna round 2: 2 nets over the ratio
    diodes: antenna round 3: 2 nets over the ratio
    diodes: after the antenna rounds: 0 nets over the ratio
    diodes: diode_hold_1 before u_core.u_thread_pipeline.u_register_file_b.u_macro/B_ADDR[6] (hold -0.004 ns, setup 8.874 ns)
    diodes: diode_hold_2 before u_core.u_thread_pipeline.u_register_file_b.u_macro/B_ADDR[6] (hold 0.047 ns, setup 8.600 ns)
    diodes: diode_hold_3 before u_core.u_thread_pipeline.u_register_file_b.u_macro/B_ADDR[5] (hold 0.049 ns, setup 8.768 ns)
    diodes: 3 hold cells

Every SRAM input is on the macros' north or south edges, facing the core. The legalizer placed the diodes with
every other cell locked; where the rows outside the halo were full they went farther, up to 160.7 um
(27 diodes beyond 100 um, 167 from 60 to 100 um, 285 from 40 to 60 um; link N's input buffer has 122 of them).
A first build of this stage without the hold step (03:03 to 03:24 UTC) finished with 0 router markers and 0
antenna nets in ``check_antennas``, and ``make antenna-strict`` passed on its GDS::

    strict antenna check of build/diodes_v1/final.gds
    ANTENNA PASS: no item in 31 rules

Its fast corner hold was -0.004 ns at ``B_ADDR[6]`` of ``u_register_file_b`` (the flow's extraction), a net
that the diodes' wires slowed and that the hold time of the SRAM grows with, so the stage gained its hold step.
The build with it ran from 04:12 to 04:53 UTC.

A sign-off of the database after the finishing stage from ``diodes`` gave ``SIGNOFF OPEN kittiwake_b``, 28
passed, open only on the two 'tool:' rows, and ``make antenna-strict`` passed, but ``make board-slew`` failed:
32 SRAM input pins on 10 of the diodes' nets were over the SRAM's slew limit of 0.60 ns at the slow corner::

    u_core.u_thread_pipeline.u_bank_2.u_macro/A_DIN[21]    0.60    0.77   -0.18 (VIOLATED)
    u_core.u_thread_pipeline.u_bank_0.u_macro/A_DIN[21]    0.60    0.77   -0.17 (VIOLATED)
    u_core.u_thread_pipeline.u_bank_2.u_macro/A_DIN[25]    0.60    0.70   -0.10 (VIOLATED)
    u_core.u_channel_end_unit.u_transmit_buffer.u_macro/B_ADDR[2]    0.60    0.65   -0.05 (VIOLATED)
    u_core.u_thread_pipeline.u_bank_1.u_macro/A_BM[7]    0.60    0.63   -0.03 (VIOLATED)

The sign-off electrical item files these under its 'tool:' row for the bond pads. That build was not handed
over.

Stage diodes_repair
-------------------

``flow/revb_diodes_repair.tcl`` from ``diodes`` (05:54 to 06:13 UTC)::

    repair: round 1: 32 pins of the diodes' nets over their slew limit, 1 hold endpoints under 0.05 ns at the fast corner
    repair: diode_slew_1 takes the 6 loads of net13994 at (742.2, 1718.4)
    ...
    repair: diode_slew_10 takes the 14 loads of net13942 at (557.3, 1686.4)
    repair: diode_repair_hold_1 before u_core.u_thread_pipeline.u_register_file_b.u_macro/B_ADDR[7] (hold 0.047 ns, setup 8.736 ns)
    repair: round 2: 10 pins of the diodes' nets over their slew limit, 1 hold endpoints under 0.05 ns at the fast corner
    repair: diode_slew_11 takes the 14 loads of net13948 at (468.0, 1685.1)
    repair: diode_slew_12 takes the 2 loads of net14600 at (1533.2, 577.9)
    repair: diode_slew_13 takes the 6 loads of net14015 at (605.6, 1718.4)
    repair: diode_repair_hold_2 before u_core.u_thread_pipeline.u_register_file_b.u_macro/A_ADDR[5] (hold 0.036 ns, setup 8.765 ns)
    repair: round 3: 0 pins of the diodes' nets over their slew limit, 0 hold endpoints under 0.05 ns at the fast corner
    repair: 13 slew buffers, 2 hold cells

The second round's pins are other nets of the same banks, whose routes the first round's routing pass moved.
Each routing pass of the two stages also routes again the 1,270 to 1,280 nets whose stored wires the router
cannot read back (extended points), as revision B's trim stages do.

The finishing stage from ``diodes_repair``::

    finish: 0 markers of the detailed router
    finish: 0 nets over the antenna ratio
    final slow: setup WNS 0.107 ns, hold WNS 0.166 ns
    final fast: setup WNS 4.774 ns, hold WNS 0.054 ns

GDS and views were written at 06:24 UTC. Hashes (sha256, first 16 digits) of the database handed over are in
section Result.

Sign-off
--------

``make revb-diodes-signoff SIGNOFF_RECORD=1 SIGNOFF_THREADS=10 THREADS=4 RUN=diodes-01``, started at 06:25 UTC;
the sign-off run ended at 07:19 and the own checks after it at 07:26, with the row ``kittiwake_b-antenna-strict`` taken out of ``signoff/pending`` first::

    SIGNOFF OPEN kittiwake_b (not signed off): 28 passed; open: routing, electrical; not applicable: rebuilt, levels, faults, record
    kittiwake_b: every own check passed

Routing and electrical are open only on their 'tool:' rows. ``frozen`` passed against Release 2.0: ports,
pins, pin order, outline, placement and clock tree with 0 changes; 18 cells added (13 buffers, 5 delay cells;
the diodes are physical cells, which the item does not count), 0 removed, 0 resized, 0 moved, 1,393 nets
rerouted. Every own check passed with its fault case, among them::

    ANTENNA PASS: no item in 31 rules
    BOARD SLEW PASS: no pin over its slew limit but the board side of the output pads, in 2 modes at 3 corners
    CLOCK REPORT PASS: insertion 3.238 ns, skew 0.462 ns, clock to output 9.034 ns
    CLOCK SLEW PASS: every clock tree pin within its limit in 2 modes at 3 corners
    POWER GRID PASS: drop and current density within limits at 1.25 times the power

The hand-off tables of ``doc/integration.rst`` were written from this run's database and power
(``make handoff-tables ... RUN=diodes-01 DOCUMENT=doc/integration.rst``); the spare table is unchanged but for
its run name.

Result
------

=====================================  =============================  =============================
Item                                   Release 2.0 (run revb-05)      Release 2.1 (run diodes-01)
=====================================  =============================  =============================
``make antenna-strict``                fails, 2 nets (run antenna-01) passes
Antenna diodes                         595                            3,601
Buffers (``scripts/cell_counts.py``)   11,138                         11,156
Standard-cell area                     867,733 um2                    884,475 um2
Setup, func / shift, slow              +0.352 / +16.587 ns            +0.355 / +16.586 ns
Hold, func / shift, fast               +0.073 / +0.091 ns             +0.069 / +0.094 ns
Worst register hold, func, fast        +0.091 ns                      +0.094 ns (``B_MEN`` of ``u_register_file_b``)
core_clk insertion, skew               2.743 to 3.203 ns, 0.460 ns    2.776 to 3.238 ns, 0.462 ns
Clock tree pin slew, slow              0.403 ns                       0.402 ns
Link clock to output, worst            9.043 ns                       9.034 ns
Power, workload, slow                  48.381 mW                      48.435 mW
Static drop VDD / VSS                  0.24% / 0.21%                  0.25% / 0.21%
Current density VDD / VSS              26.2% / 30.1%                  26.2% / 30.1%
Routed wire                            3,420,400 um                   3,446,041 um
Spare reach                            340.6 um                       340.6 um
=====================================  =============================  =============================

The worst func output hold is at ``link_e_out_data[2]`` in both. The latest ``core_clk`` sink
(``u_core.u_link_n.u_receiver.read_gray[3]``) moved 35 ps with no clock cell changed; the stages' routing
passes route clock nets with unreadable stored wires again, and that move was not traced further.

Database of Release 2.1 (sha256, first 16 digits)::

    final.odb  8c91abc418c9d468
    final.def  dafb491b1ff2365f
    final.v    178d63b38cdede7f
    final.gds  cbb78a26ec6b15fb

Not done: no ``make signoff`` of all four levels with Release 2.1 in it, and no rebuild of Release 2.1 to
compare with this one. Revision A's three levels keep the strict antenna miss.
