ECO 1 on the Release 1.1 database
=================================

Run eco1-01 made ECO 1 in a build folder that already held the stages of Release 1.1 from run flow-21,
whose sources and scripts are unchanged. Make's content test kept those stages and built the ECO
stages at commit 22d1020. The sign-off run of level ``kittiwake`` ran at commit b77ecf4, that of level
``kittiwake_eco1`` at 22d1020, and then each level's own checks. No make has built both levels from an
empty build folder at one commit yet.

Cause and fix
-------------

The directed run ``overlap`` failed on Release 1.1 (design review DR-29)::

    ERROR 134453.1 ns: link 2: control token 11 in a packet header
    ERROR 206553.1 ns: link 2: lone end token 04 after the link came up

The switch output sees a lost link only through the synchronized ``down``, so it writes the transmit
FIFO for a few core cycles after the loss. A short loss (four cycles of the reset line state leave
``link_up`` low for one to three link cycles) ends before those writes cross to ``link_clk``, and the
link side's own flush, which drops only what it sees while the link is down, misses them. The cause
therefore lies between the switch and the transmitter, and the fix went into the transmitter: the core
holds the FIFO from the loss until a flush that it requests has dropped every entry written before it.

A fault hunt on that first form found that the link side could still start a stale token when the
neighbour's first grant arrived one link cycle before the request (DR-31)::

    ERROR: link 2: control token 11 in a packet header     (80 of 400 passes, four-cycle output resets)

The second form adds ``stale``, which holds the transmitter after a loss until a requested flush has
arrived with the link up, and ``flush_wanted``, which requests again when a loss is seen while a
request is out. The pass-through model first failed on this rule untimed (L12), and passes with the one
ordering that the synchronizer stages give. The review run on the ECO's sources sweeps the overlap at
four-cycle output resets, and fails on Release 1.1 and on the first form.

Making the netlist change
-------------------------

``eco/netlist_eco.py`` compares the released netlist with the patched RTL's synthesis by simulation.
Its first result, which rebuilt every changed register's cone from the new netlist, added 503 logic
cells and removed 591, because the FIFO's ready signal reaches most of the switch. Cut points, where a
released net takes the new value, brought this to 233 and 248. A cut whose new value is the released
one with one term ANDed or ORed in now keeps its released cone and gets one gate. Synthesis of the new
RTL also merged the top bits of one receiver's Gray and binary write pointers the other way than in
the release, which the tool takes as a renamed register.

The signoff gate-level bench on the first such edit failed every run within 1.2 us::

    fail final/test=workload: BENCH FAIL 10 errors, first: link 3: control token 9a in a packet header

The tool now applies its edits to a copy of the released netlist and requires every register to equal
the new netlist's, and the edit stage checks the database's own netlist the same way. On that edit 29
transmitter registers differed. The sweep of released cells left without a load had not counted the
new cells among the loads, so it removed released logic that the new cells read. With that fixed, and
rare values matched only to tie cells, the change is 228 new logic cells and 96 removed released cells,
and both checks pass.

The first edited database had a path of -2.3 ns from ``link_clk`` into the channel-end unit::

    Startpoint: u_core.u_link_e.u_transmitter.stale$_DFFE_PN1P_ (link_clk)
    Endpoint: u_core.u_channel_end_unit.g_slot[1].u_slot.next_data[20]$_DFFE_PP_ (core_clk)

The new register's output had kept synthesis's name ``_00100_``, which a released net already had, and
the edit joined the two. Added registers now get a net of their own where the name is taken, and the
edit stops on any new net with a released net's name.

The first repair held every released cell and stopped on its first buffer::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'eco1_cell_192/B' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net eco1_net_145

Released cells on changed nets now stay free, and any that a repair resizes is set back to its own
master and held before the repair runs again. An antenna diode then failed on a held neighbour that the
router had moved (``ODB-0373``), so the holds end with the repairs.

Wires with an extended point
----------------------------

The released repair script removes the wires of every net that holds an extended point before each
detailed route, 1,267 nets on the released database, because the router once stopped on them. Three
sessions on the released database found the cause:

============================================================  =========================================
Session on ``build/flow/final.odb``                           Result
============================================================  =========================================
``extract_parasitics``, then ``detailed_route``               ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 28 nets
``detailed_route`` only                                        no error, 0 violations
those wires redrawn without extensions, then ``detailed_route``  no error, 0 violations
============================================================  =========================================

Extraction in the routing session damages the wires, and the purge only hid that. The ECO's stages
extract in a session of their own and remove no wire. The edit's detailed route rewired the 571 nets
that it changed and 279 neighbours that the router moved, where each release repair run rerouted about
1,260 more.

Scan enable and reset of the new registers
------------------------------------------

A trial sign-off run on an earlier edit of the same netlist change, before the last repair run had its
sizing step, passed every check but the electrical one, where 35 pins besides the 28 bond pad pins of the release were over
the slew limit, and one net over its capacitance limit::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout24557/X 606.9 fF (at most 600)
    u_core.u_link_e.u_transmitter.u_done_sync.q$_DFF_PN0_/SCE    1.000000    2.164989   -1.164989 (VIOLATED)

The edit had taken the nearest scan enable or reset net with room, and near the transmitters every
such net is full, so the scan enable of link E's new registers came from a buffer 2 mm away. The flow's
own timing holds ``scan_en`` at 0 in the func mode and did not show it. A new register now takes a net
of its function within 80 um, else a buffer beside it on the nearest net with room one to three levels
up. The edit of run eco1-01 placed 22 such buffers, and the farthest scan enable and reset drivers of
new registers are 78 and 79 um away.

Sign-off
--------

Level ``kittiwake`` on the Release 1.1 database, at commit b77ecf4::

    OPEN  electrical   13 of 19 items passed
    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN kittiwake (not signed off): 27 passed; open: routing, electrical

Its figures equal run flow-21's, and ``--record`` wrote the same values. Every own check passed but
``link-reset-overlap`` (DR-29) and ``local-in-wait`` (DR-30), both listed.

Level ``kittiwake_eco1`` on the ECO database, at commit 22d1020::

    FAIL  frozen       6 of 7 items passed
            fail placement: 1 changes: place15226 (was 1795.2 1935.36 MX, is 1794.72 1935.36 MX)
    FAIL  clocks       11 of 13 items passed
            fail slew/func/typ_1p20V_25C: 157.13 ps (at most 150), u_core.u_link_n.u_receiver.g_write_sync[3].u_sync.q$_DFF_PN0_/CLK; 6 of 5988 pins over
    FAIL  electrical   10 of 19 items passed
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout24778/X 376.5 fF (at most 300)
    FAIL  goals        3 of 4 items passed
            fail cells_moved: 1 (at most 0)
    SIGNOFF FAIL kittiwake_eco1 (not signed off): 25 passed; failed: frozen, clocks, electrical, goals; open: routing

Equivalence with the patched RTL's synthesis, the gate-level bench (24 of 24), slack in both modes at
three corners, crossings, DRC, LVS, antenna, IR and power passed. Each miss is now a row of
``signoff/pending``. The moved cell came from a repair pass whose resizer resized and legalized a
released buffer, and the set-back restored its size only. The repair script committed after this run
restores the place too and stops on any released cell that moved. That script has not been run.

Own checks of the ECO level: four-state, scan flush (chains of 1492, 1496, 1496 and 1500 flops),
TopMetal2 spacing, clock report (insertion up to 3.454 ns, skew 0.562 ns, clock to output 8.623 ns),
clock slew, power grid, signal layers and the hand-off tables passed, and each fault case failed.
Board slew failed on the scan enable branch of the electrical row (1.41 ns typical in shift), and
``local-in-wait`` failed as listed. ``link-reset-overlap`` passed all 400 passes on the ECO's RTL.

Make's content test nearly cost the release folder. The ECO's own checks first ran with the ECO's
design description as ``DESIGN_JSON``, and make began to synthesize and place the patched RTL into
``build/flow``. The run was stopped in placement, and the four release stages were restored from
run flow-21's files, which are byte for byte those that their unchanged inputs make. The Makefile now
keeps the release's description for the ECO's checks.

=============================================  ========================  ========================
Figure                                         flow-21 (Release 1.1)     eco1-01 (ECO 1)
=============================================  ========================  ========================
verdict                                        OPEN (tool rows)          FAIL (four items, listed)
cells added, removed, resized, moved           -                         359, 96, 0, 1
nets rerouted (sign-off)                       -                         1,095
setup func slow / typical / fast (ns)          +0.394 / +4.077 / +4.855  +0.306 / +4.058 / +4.855
hold func slow / typical / fast (ns)           +0.234 / +0.174 / +0.039  +0.223 / +0.175 / +0.043
setup shift slow / typical / fast (ns)         +16.206 / +17.430 / +18.152  +16.201 / +17.429 / +18.152
hold shift slow / typical / fast (ns)          +0.254 / +0.174 / +0.111  +0.247 / +0.175 / +0.109
core_clk insertion, skew                       3.445 ns, 0.560 ns        3.454 ns, 0.562 ns
worst clock pin slew, typical                  135.6 ps                  157.1 ps
static drop VDD / VSS at 1.25 times power      0.25% / 0.24%             0.25% / 0.24%
current density VDD / VSS, segment             29.0% / 38.5%             29.1% / 38.4%
power on the workload, slow                    46.9 mW                   47.1 mW
directed run overlap                           40 of 400 passes fail     400 of 400 pass
=============================================  ========================  ========================

Not run or not checked: a make of both levels from an empty build folder at one commit, the repair
script's place restore, the mutant draws 2 and 3 on the ECO's final sources beyond the runs of commit
0f198be, and any simulation with metastable synchronizers.
