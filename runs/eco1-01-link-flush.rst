ECO 1 on the Release 1.1 database
=================================

Run eco1-01 made ECO 1 with ``make signoff SIGNOFF_RECORD=1`` in a build folder that already held the
stages of Release 1.1 from run flow-21. Make's content test kept those stages, so the run built only the
ECO stages, the ECO's views and both sign-off runs. No make has run both levels from an empty build
folder yet.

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
one with one term ANDed or ORed in now keeps its released cone and gets one gate, which gave 240 new
logic cells and 139 removed. The size of the new netlist's synthesis changed too: the top bit of one
receiver's Gray pointer and of its binary pointer were merged the other way than in the release, which
the tool takes as a renamed register.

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
