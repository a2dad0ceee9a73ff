Design review
=============

The faults below were found in the plan by working concrete cases through it against the requirements (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and hazards in the design itself). Each was shown with a failing case and is listed with the fix that the design now carries and the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Nodes A and B stream to each other over one link. Each sender spends its credits and blocks with its route still open, so the credit packets that would free them cannot leave and the link stops.
     - high
     - A channel end never holds a route without credit. It sends PAUSE when credit or rows run out and after four rows, and owed credits travel right after the next header or in a packet of their own.
     - bench ``links`` (opposite streams over one link), link protocol model (deadlock check)
   * - DR-2
     - Local in was one wormhole input, so a local packet to link N held local in and the other links went idle, about 9 core cycles per token against 4.
     - high
     - Local in and local out carry the channel end with every token and interleave token by token. The sustained workload passes half of each link's traffic through the switch.
     - bench ``workload`` (``FIGURE link_token_cycles``)
   * - DR-3
     - The single-port 64x64 macro was accessed for every word and every credit, at least 1.0 to 1.4 accesses per cycle at the peak workload.
     - high
     - The destination and credit are read when a packet opens and the credit written back when it closes. Arriving credits go to the open-packet register or to a pending count in flops and never use the port.
     - channel-end pipeline model (port priority), bench ``workload``
   * - DR-4
     - Node A disables its east link while B streams into it. Lost tokens never return credit, A's transmitter leaves reset with full credit, and framing can slip by a nibble.
     - high
     - Links reset on both sides through the reset line state. A transmitter leaves reset with no credit and gets grants only once the line is idle. Framing starts only after ``ctl`` 0.
     - bench ``resets``, link protocol model (link reset from either side)
   * - DR-5
     - A token written into a receive row on port A on the same edge that an IN reads that row on port B returns undefined data, since the two-port macros have no conflict handling.
     - medium
     - Receive and transmit reads take only complete rows, and writes go only to free or open rows, so the two ports never address one row. An assertion in the channel-end unit checks it in every cycle. The plan's comparator and holding register are not needed and are not built.
     - assertion in ``channel_end_unit`` (every bench run), channel-end pipeline model
   * - DR-6
     - Four tokens with their control flags need 36 bits in a 32-bit row, OUTCT 0x05 and OUTT 0x05 arrive alike, and END after 8 words finds no free row.
     - medium
     - A row holds one word, part of one, or one control token, marked by a flag and a token count in flops. Credits count rows and a sender keeps one credit for its END.
     - bench ``channels``
   * - DR-7
     - A configuration memory write meets a fetch or load on a bank's single port, and a remote loader blocks after a few packets because the configuration end returned no credit.
     - medium
     - A memory write takes a select slot in which no thread issues and reaches its bank in MEM like a store. The configuration end returns one credit per row.
     - bench ``links`` (loader of many commands), bench ``isa``
   * - DR-8
     - A link disabled mid-packet drops tokens whose credits were spent, and the sender waits on OUT for good.
     - medium
     - START clears a thread's wait, and channels that crossed a reset link are set up again by SETD on both sides, which replaces the credit by the receiver's free-row count.
     - bench ``resets``
   * - DR-9
     - The first floorplan sketch had a row of 2038 um in a 1550 um core, and the link S buffer had no place.
     - medium
     - The floorplan is redrawn with measured macro sizes. Both macro pairs are placed in the south row with a gap between them, the side link buffers and the 64x64 in the middle band, and the I/D block in the north-west.
     - floorplan check in CI
   * - DR-10
     - The budgets in the plan were misread. The link output path is about 7.7 ns with uncertainty, SRAM hold reaches 1.03 ns on the byte-mask pins, fast-corner output hold needs about 1.2 ns of added delay, and a core pad carries about 35 mA at 1.25 times peak power.
     - medium
     - The budget table in the specification is corrected.
     - sign-off timing (port budgets), IR-drop and current-density scripts
   * - DR-11
     - Channel end 7 starts a packet for link N while channel end 3 still owns N. Its header waits in the one local-in register, and 3's PAUSE, which must pass through the same register, can never leave.
     - high
     - A token enters the switch from local in only when its own output can take it in that cycle, so a header that must wait stays in its open-packet register and other channel ends go on.
     - bench ``links`` (second channel end to a held link), channel-end pipeline model
   * - DR-12
     - Token, word, token, word uses four rows at the sender but arrives as ten plain tokens, which the receiver packs into three rows, so data is misaligned and credits are lost.
     - high
     - A data row of fewer than four tokens is followed by ROWEND, which closes the receiver's row. Rows keep a token count.
     - bench ``channels`` (mixed sends)
   * - DR-13
     - The configuration end has no return address for credits, the node has no routes yet, and one credit per command does not cover the two or more rows that a memory write takes.
     - high
     - Configuration packets carry the reply node and channel end. The configuration end returns one credit per row, through the arrival link until routes are configured.
     - bench ``links`` (loader), bench ``isa`` (programs loaded over links)
   * - DR-14
     - After a link reset, SETD reloaded eight credits while the receiver still held unread rows, so rows were overwritten.
     - high
     - SETD clears the credit and sends CREDREQ. The receiver replies with CREDSET of its free rows, and CREDIT tokens are ignored until CREDSET arrives.
     - bench ``resets``, link protocol model (credit safety after reset)
   * - DR-15
     - A link cut during a credit packet is ended with an END that has no credit, which overwrites a row or shows a message end that was never sent.
     - medium
     - Cut packets end with ABORT, which takes no row and sets the receiving channel end's error flag. A waiting receive sees it as control token 0x04.
     - bench ``resets``, link protocol model
   * - DR-16
     - An asynchronous reset moves the link outputs at any time, so a neighbour can sample old ``ctl`` with new data and misroute a header.
     - medium
     - Link outputs take the reset line state synchronously to ``link_clk``, at a token boundary, from a synchronized port reset. A header that holds a control token is discarded.
     - bench ``resets`` (reset near a link clock edge)
   * - DR-17
     - A thread of the node sends its own configuration end START commands back to back for threads that are running. Each waits up to 8 cycles, the queue holds two, and the local output never waits, so the third command is lost.
     - medium
     - Open. The interface limits a local loader to two STARTs within 16 cycles, and an assertion in the configuration unit reports an overflow. A remote loader cannot reach it, because a START takes 16 core cycles to cross a link.
     - assertion in ``config_unit``, bench ``control`` (a local loader starts three running threads, two instructions apart)
   * - DR-18
     - A START that follows a memory write could make the thread fetch the written word before the write reached its bank in MEM.
     - medium
     - A START is accepted only when no configuration write is between SEL and MEM.
     - bench ``isa`` (program loaded and started at once)
   * - DR-19
     - A sender has rows queued when a link reset takes its credit. SETD waited for an empty transmit side, so the channel could never be set up again.
     - high
     - SETD waits only until no packet of the channel end is open. Queued rows stay and go to the new destination after its CREDSET.
     - bench ``resets`` (no directed run of a sender with queued rows and no credit yet)
   * - DR-20
     - A CREDSET that the old destination sent before a SETD, and that arrives after it, is taken as the new destination's reply.
     - medium
     - Fixed by the request tag of L4 (see Kittiwake-CLN protocol models, Counterexamples and fixes). The old destination's CREDSET carries the tag of the earlier request and is ignored. The one-bit tag wraps, which limits the unanswered SETDs on one channel end as given in DR-28.
     - bench ``review`` (two SETDs to another destination and then the same), link model (an answer with an old tag only, since each channel end there has one fixed partner)
   * - DR-21
     - A channel end with rows and credit is reopened by the engine as soon as each packet closes, so a SETD on it can wait for as long as the sender keeps the transmit buffer filled.
     - low
     - Open. SETD is normally issued by the sending thread itself, which then issues no sends, so the rows drain. The interface states that sends on a channel end must stop before its SETD.
     - bench ``review`` (SETD straight after filling the transmit buffer, the seven queued rows reach the new destination)
   * - DR-22
     - A sender puts an application control token (0x80 to 0xFE) into a configuration packet. A channel end gives it a row, but the configuration end counted a row only for END, so the sender lost a credit for good.
     - medium
     - The configuration end counts a row for END and for every application control token.
     - bench ``control``
   * - DR-23
     - The SRAM rows block Metal1 to Metal4 and Metal5 runs across them, so a net with pins on both sides of a row detours round its end. A trial clock tree and global route at 20 channel ends read setup -5.1 ns, clock insertion up to 6.1 ns and clock pin slew 4.2 ns.
     - high
     - Partly fixed. Every gap up to 300 um wide between the macros of a row carries a soft placement blockage, so that its tracks stay free for the nets that cross the row, and the logic moves into the channels beside the SRAM pins. Clock gates are copied so that each copy drives one cluster of registers.
     - trial back-end runs (run records backend-01 and backend-02), run flow-11
   * - DR-24
     - At 32 channel ends the cells take 0.69 mm2 with scan, and a core of 52% utilization needs a die of 2530 um, so the 2400 um pad ring no longer sets the die.
     - low
     - Accepted. The pad ring is spread with I/O fillers and the die is core-limited.
     - floorplan record flow-08
   * - DR-25
     - The destination table, a 784 by 64 um macro, lay across the east half of the core between the channel-end logic and the link band. At global route 732 nets ran round its west end, clock nets among them, and setup read -4.4 ns with clock insertion up to 5.0 ns.
     - high
     - The table sits high in the north-east, 100 um below the link N buffer, where it separates only the link N channel from the rest of the core.
     - run flow-11
   * - DR-26
     - In shift mode core_clk reaches the link registers through the clock mux. The tree builder hung the mux's test input on a core_clk leaf (2.28 ns). The link registers were therefore clocked 2.2 ns after the mean of the core registers, where sign-off allows 1.2 ns at the 40 ns shift period, and the link input ports missed hold by 0.06 ns.
     - medium
     - The clock tree stage takes the mux's test input off core_clk before the tree is built. Once the tree is built, the input is connected to the end of the trunk, ahead of the root buffer of the tree.
     - sign-off port skew items in shift mode (runs flow-15 and flow-19)
   * - DR-27
     - The workload is measured at link_clk phases other than the first. A pass-through header waits on a link output that a local packet holds for about 80 cycles, and blocks its whole link input buffer, with the credits for local channel ends behind it. Producers then starve, and the worst direction reads up to 4.667 core cycles per token against 4.
     - high
     - A local packet closes with PAUSE at its next row once a link header waits for its output (``local_in_yield``), the last free open-packet register is kept for a channel end whose link is free, and channel ends with credits to return are opened first.
     - bench ``workload`` (four windows at different link_clk phases, worst window of the worst direction)
   * - DR-28
     - A channel end issues a third SETD while the answers to two earlier ones are on their way. The one-bit request tag has wrapped, so the first answer carries the current tag and sets the credit to a count that is out of date (model counterexample P8).
     - low
     - Open. The interface allows at most two unanswered SETDs on one channel end. A wider tag would change the token set.
     - channel-end pipeline model (negative runs that allow three requests)
   * - DR-29
     - A packet passes from link N to link S. N's neighbour resets in mid-packet, and S's neighbour is reset 60 ns before or 20 ns after it. Once S is back up, the chip sends a CREDIT token or the ABORT of the cut packet on S, which the neighbour reads as a header holding a control token or as a lone end token. The same holds for every pair of opposite links and every ``link_clk`` phase tried. It was found by a testbench draft after RTL freeze.
     - medium
     - Fixed in ECO 1, the change for Release 1.2. The cause lies where the switch output meets the transmit FIFO: the switch sees the loss only through the synchronized ``down`` and keeps writing the FIFO for a few core cycles, and a short loss ends before those entries cross, so the link's own flush misses them. The transmitter now holds the FIFO from the loss until a flush that the core requests has dropped every entry written before it (see Kittiwake-CLN specification, section Rules of the switch and link ports). Release 1.1 keeps the fault.
     - bench ``review`` on the ECO's sources (the overlap sweep at the shortest output reset, four link pairs, five phases), directed run ``overlap`` (``make link-reset-overlap``), which passes on the ECO's RTL and fails on Release 1.1 (40 of 400 passes), link pass-through model (L9)
   * - DR-30
     - Local in waits to send to link N while pass-through packets from links E, S and W keep arriving for it. Local in requests the output only when no link header requests it, so the link inputs take it 39 times in turn, and local in gets it only when link traffic drains, about 29 us later. The specification makes local in's claim a fifth input of the output's round robin. It was found by a testbench check written for a surviving mutant after RTL freeze.
     - medium
     - Fixed by ECO 2, the change for Release 1.3, on the database handed over (run eco2-02; run eco2-01's database failed equivalence and was built again). A plain round robin lowered the workload to 4.054 core cycles per token, because the workload's grants then differ from the released ones where a claim rose after the last grant, and an open-packet register waited behind local in's own packet while link W's producer found no free register. ECO 2 keeps link headers first but grants local in's claim once a link packet has gone while it stood, so local in waits for at most one link packet after the one in progress, and the workload's grants stay those of Release 1.2 (see Kittiwake-CLN specification, section Local in's turn at a link output). Releases 1.1 and 1.2 keep the fault. The rule was reviewed on its draft patch, before the patch went into the ECO stages, and the review found DR-32 and DR-33.
     - the turn check of the testbench in every run of the ECO 2 sources (``mixed`` and ``mixed`` in test mode fail on the Release 1.2 RTL with it, three link packets in a row), assertion ``local_turn_bound`` and its SBY proof (``make eco2-turn-proof``), directed run ``mixed`` with ``+local_wait_check`` (``make local-in-wait``), which fails on Releases 1.1 and 1.2
   * - DR-31
     - The first form of the DR-29 fix held the FIFO and flushed it on request, but did not hold the transmitter. Link S's neighbour resets for four cycles of the reset line state, the shortest loss that a receiver takes. A token written just before the loss becomes visible on the link side after the link's own flush, the neighbour's first grant arrives one link cycle after the link is back, and the token is started one cycle before the core's flush request arrives. The sweep at four-cycle output resets failed 80 of 400 passes. It was found by a fault hunt on the patch.
     - medium
     - Fixed in ECO 1. After a loss the link side starts no token until a flush that the core requested has arrived, and a loss that the core sees while a request is out makes it request again once that request is answered.
     - bench ``review`` on the ECO's sources (output resets of four cycles), link pass-through model (L10)
   * - DR-32
     - In the first form of ECO 2 nothing held a link header's bound of eight packets. A fault in which ``local_due`` is cleared only when no claim stands, instead of when local in takes the output, lets a header from link W to link N wait for nine packets (494 core cycles in ``mixed``), and every bench run and the proof of ``local_turn_bound`` still pass, because that assertion forbids only a second link grant and the testbench tracks link headers only in the fairness part of ``mixed``, after the part where local claims compete.
     - medium
     - A second assertion, ``link_turn_bound``, holds that local in takes an output ahead of a waiting link header only after a link packet has been granted since local in last took it, and the SBY proof covers it. The testbench's header tracking was not extended to the pass-through part of ``mixed``: the bench cannot tell from the pins when a header queued behind its sender's previous packet starts to wait, and with those streams tracked it counted nine and ten packets on the ECO 2 RTL, whose assertions held.
     - SBY proof (``make eco2-turn-proof``), which fails with that fault and with one in which a claim always wins, assertion ``link_turn_bound`` in every bench run, ``FAIR_GRANTS`` in the fairness part of ``mixed``
   * - DR-33
     - All four open-packet registers claim link N in ``mixed``. Each grant to local in serves one register, so the register whose header rose while a packet from link W held N waits for four more link packets and 385 core cycles before its first token, against the bound of one link packet that the draft interface gave for each packet of the node.
     - medium
     - Open in ECO 2. The bound is stated for local in as a whole, which holds, and the interface says that one channel end can wait for a link packet for each packet that another channel end of the node sends ahead of it. A bound for each register needs the engine to keep two registers from waiting on one output, also for a channel end whose link is not known after SETD, which is a larger change of the channel-end unit.
     - the turn check of the testbench (local in as a whole), the review's probe run of ``mixed`` (48 variants of seed and link phase showed three or four link packets before one register's packet)
   * - DR-34
     - Revision B's plan said that a change the size of ECO 2 fits on the spares. ECO 2 added 176 buffers (174 for far loads) against 32 spare buffers, and used nor2, nand2 and a21oi up to 61 of 64, one XOR gate and no XNOR gate.
     - high
     - The plan states that the spares cover a change the size of ECO 1. Buffers were doubled to two in each cluster and eight beside each link transmitter (96 in all), so ECO 2's logic fits by type, and its far-load buffers do not.
     - the table of types in the Kittiwake-CLN specification, section Revision B, against the cells that the two netlist changes added (run release-13)
   * - DR-35
     - ECO 1 fitted the spares in total but not by place. Its registers and logic sit in four groups at the link transmitters, and the fourth nearest cluster with a core_clk register was 379 to 502 um from a transmitter, the seventh with an XOR gate 469 to 604 um, and the link_clk spares stood at the centre of each link port's cells, 620 um from link E's transmitter. ``make spares`` could not see it, because it measures only the reach of the nearest cluster.
     - high
     - Beside each link transmitter, at the centre of its cells, a group holds the logic that ECO 1 added to one transmitter, rounded up (62 gates, eight buffers, eight delay cells), with six link_clk and four core_clk registers.
     - ``make spares`` (counts of each link transmitter's group and its extent), run record revb-01
   * - DR-36
     - The plan gave 400 um of wire as about 80 fF and 0.5 ns at the slow corner. It is 88 fF, and a sg13g2_nor2_1, xnor2_1 or a21oi_1 drives it in about 1.0 ns with a 1.1 ns edge (sg13g2_nor4_1 1.9 ns), over the flow's 1.0 ns edge for data.
     - high
     - The figure is restated in the plan. A spare gate drives a connection over about 300 um through one of the two spare buffers of its cluster.
     - the Kittiwake-CLN specification, section Revision B (not run on an ECO)
   * - DR-37
     - A new register-to-register path on link_clk at the fast corner has about 0.16 + 0.06 - 0.6 = -0.38 ns of hold slack with the 0.6 ns uncertainty, and every link synchronizer already holds two sg13g2_dlygate4sd3_1. The spares had no delay cell, and a buffer adds about 0.06 ns.
     - high
     - Every cluster holds one sg13g2_dlygate4sd3_1, and each link transmitter's group eight (64 in all).
     - ``make spares`` (counts by type); hold of a metal-only ECO is not run
   * - DR-38
     - The tree stage read the latest sink again in each balancing round, so its cells raised the ceiling from 2.980 to 3.135 ns and the window ended at 0.422 ns, not 0.35 ns. One delay cell stood above 2,685 sinks, and the shift-mode hold estimate assumed no such cells.
     - medium
     - The tree stage holds the ceiling where its first round found it (``clock_fixed_ceiling``). A cell above a whole branch that is early stays, since it balances that branch.
     - ``cts.log`` of run revb-01, the clock report of revision B's final database, shift-mode hold in the sign-off slack
   * - DR-39
     - The post-route ceiling was fixed at 3.0 ns in the settings while the tree stage's latest sink was 3.142 ns, so sinks above 3.0 ns would get no cell and the skew would pass 0.45 ns above about 3.10 ns.
     - medium
     - The first clock round of each repair stage takes its ceiling from the latest sink, up to 3.15 ns, and later rounds of the stage keep it (``core_clock_fixed``).
     - ``eco_func.log`` and ``eco.log`` of run revb-01, the clock report on the final database
   * - DR-40
     - ``make spares`` failed on the first placement of revision B, because the repair sized three link_clk spare registers that drive long scan hops to sg13g2_sdfrbpq_2, and two clusters spread 45.6 and 55.3 um against a 40 um limit.
     - medium
     - A spare register counts by function, whatever its drive, because its clock and scan connections make it a sink that the repairs may size. The cluster radius is 60 um, which the legalized clusters and the larger groups at the link transmitters need.
     - ``make spares`` and ``make spares-placed``
   * - DR-41
     - In the first placement each cluster's tie cell drove all 53 spare inputs of its cluster, up to 117 um away, against the fanout limit of eight, and the tie steps of the placement left them, because the spare gates are held against repair.
     - low
     - ``flow/spares.tcl`` gives every eight spare inputs of a group a tie cell of their own.
     - ``make spares`` (tie fanout of every spare input), sign-off electrical check
   * - DR-42
     - The plan listed the used spares under ``except`` of a metal-only ECO's ``[frozen]`` table. ``base_layers`` compares cells and their places, not connections, so no exception is needed, and one would hide a spare that a repair resized or moved.
     - low
     - The plan keeps ``base_layers`` and ``placement`` with no exception, and a metal-only ECO runs no sizing, buffering or diode insertion.
     - the ``[frozen]`` check of a later metal-only ECO (none yet)
   * - DR-43
     - Link W's input holds packet P2 for the free link E behind a packet that waits for link N. P2's header is granted E in core cycle T, and W's port reports ``down`` in T+1, before E has taken the first header token. The input goes to ABORT_LINK as for a cut packet, and E carries ABORT alone between packets, because the output's holder is cleared only by an end token.
     - medium
     - ECO 3: an input in EMIT_X that finds its link down returns to the header state and clears its output's holder (``request_release``), so nothing of P2 leaves. A packet with part of its header sent still ends with ABORT. The fix is in revision B. Revision A's levels keep the fault.
     - ``make link-grant-cut`` (sweep ``grant_cut``, 80 passes in 2 ns steps over 16 core cycles; fails on revision A's sources in 5 passes and passes on revision B's), bench ``review`` on revision B's sources (25 passes around the failing cycle), the bench's check that no packet on a link output starts with a control token
   * - DR-45
     - With the ECO 3 sources the spare clusters, spread by k-means over the placed cells' density, left the buffer on the B port output of register file A's SRAM 411 um from the nearest cluster, against the plan's 400 um, because sparse edges beside the SRAMs pull no centre and repair buffers are placed at the SRAM pins after the clusters.
     - medium
     - After k-means the centre nearest to any bin of placed cells or SRAM signal pin beyond 340 um is pulled towards it to 340 um (four moves on that placement). The farthest placed logic cell is then 336.1 um from its nearest cluster.
     - ``make spares-placed`` (in CI) and ``make spares`` on the finished layout
   * - DR-44
     - The interface gave 4 cycles of the reset line state as the shortest neighbour reset. Two link ports of the part face to face, with traffic both ways, end with one or two credits more on one side than the other's buffer has free entries after a reset line of 4 or 5 cycles in every trial and after 6 cycles in 3 of 13 (ECO 2 sources), since the chip grants once more before it finds the link down and a token started on that edge is stored against the neighbour's new grants.
     - medium
     - The interface gives 7 cycles as the minimum neighbour reset. The part's own resets drive at least 7 (a link disable of 8 periods) and 9 (``rst_n`` of 8 periods).
     - ``make link-credit-reset`` at every level (a sweep of 8 to 16 core cycles of link disable at 8 phases, with and without traffic, and the part's own resets), its self-test accepting 5 cycles

Model counterexamples
---------------------

The counterexamples below come from the protocol models (see Kittiwake-CLN protocol models), and each is fixed in the model. The status column gives the state of the RTL for each case.

.. list-table::
   :header-rows: 1
   :widths: 8 42 30 20

   * - Id
     - Counterexample
     - RTL status
     - Covered by
   * - L1
     - A packet tail left in the input buffer is read as a header after the link goes down.
     - Handled. Entries written before the link went down are skipped.
     - bench ``resets``
   * - L2, L7
     - A credit request or reply sent into a link that is down is dropped, and both ends wait for credit for ever.
     - Open. Tokens for a down link are dropped. The interface requires programs to set channels up again only once the link is up on both sides.
     - bench ``resets`` (SETD while link S is down, a reply dropped at the reset, the channel set up again once the link is up)
   * - L3
     - A token left in the switch output register is sent after the link comes back.
     - Fixed. The output register and transmit FIFO are emptied while the link is down, and the rest of a packet that held the output is discarded to its end also after the link is back.
     - bench ``resets`` (a held request dropped whole at a reset of link S, and a lone end token after a link comes up is an error)
   * - L4
     - Two CREDREQs get two CREDSETs, so the sender holds more credit than rows.
     - Fixed. CREDREQ (0x05, 0x06) and CREDSET (0x20 + n, 0x30 + n) carry a request tag that SETD toggles. A CREDSET is taken only while the channel end waits for credit and carries its tag. This also closes DR-20.
     - bench ``review`` (eight variants of two SETDs 0 to 3 instructions apart), channel-end pipeline model
   * - L5
     - SETD is blocked by its own queued rows after a reset.
     - Fixed, as DR-19.
     - bench ``resets``
   * - L6
     - Owed credits are counted twice, by CREDSET and a later CREDIT.
     - Handled. The owed count is taken in the cycle that the CREDSET count is taken.
     - bench ``channels``, ``links``
   * - L8
     - Data packets closed only by END deadlock two nodes that stream to each other (DR-1).
     - Fixed, as DR-1.
     - link model (``link_protocol_no_pause`` must fail)
   * - P1
     - A credit that arrives in the write-back cycle is lost.
     - Handled. It goes to the pending credit.
     - channel-end pipeline model
   * - P2, P3
     - A CREDIT or CREDSET that arrives in the EXE cycle of SETD carries the old destination's credit over or is counted with the next reply.
     - Handled. The update of the credit state by SETD wins in its EXE cycle, so the token is ignored. Other early answers fail the tag check.
     - bench ``review`` (CREDIT and old-tag CREDSET swept over SETD's EXE cycle), channel-end pipeline model (P3; P2 is modelled, but removing it changes no result there)
   * - L9
     - A token that the switch wrote into the transmit FIFO before its core saw the link go down crosses after the link is back and is sent outside a packet (DR-29).
     - Open in Release 1.1. Fixed in ECO 1 by the flush handshake.
     - bench ``review`` on the ECO's sources, ``make link-reset-overlap``, pass-through model (``link_pass_through_no_handshake`` must fail)
   * - L10
     - With a flush only on request, the stale token is started when the neighbour's first grant comes, before the request arrives (DR-31).
     - Fixed in ECO 1. The transmitter starts nothing after a loss until a requested flush has arrived with the link up.
     - bench ``review`` on the ECO's sources (four-cycle output resets), pass-through model (``link_pass_through_draft`` must fail)
   * - L11
     - A link side that ends its wait on any request takes a request raised before the loss, and a header written after the link is back is flushed.
     - Not in the RTL, which answers a loss only once the previous request is answered (``flush_wanted``).
     - pass-through model (``link_pass_through_answer_at_once`` must fail)
   * - L12
     - Without the timing of the synchronizers, a flush done reaches the core before it has seen a loss that began before the request crossed.
     - Excluded by the register stages: the core sees a loss within three core cycles, and such a done arrives after at least five (see Kittiwake-CLN protocol models, section Timing of link S).
     - pass-through model (``link_pass_through_done_overtakes_down`` must fail)
   * - P4
     - The engine reads a transmit row while its MEM write is on the other port.
     - Handled. The row fetch waits one cycle.
     - assertion in ``channel_end_unit``
   * - P5
     - Loading an open-packet register overwrites credits that arrived while its table read was on the way.
     - Handled. A credit in the open cycle goes to the pending credit, which the register takes when the row returns. A credit in that cycle is added to it, and the base credit is added in the next cycle.
     - bench ``review`` (CREDIT swept over the register load), channel-end pipeline model
   * - P6
     - An answer to an earlier request is taken during credit wait, so one credit is lost (L4 in the unit).
     - Fixed by the request tag.
     - bench ``review``, channel-end pipeline model (``channel_end_pipeline_no_tag`` must fail)
   * - P7
     - A reply tag taken when the header is sent, after a second CREDREQ, makes the far sender take the old count.
     - Handled. The reply tag is taken in the LOAD cycle with the count and the owed snapshot.
     - channel-end pipeline model (``channel_end_pipeline_reply_tag_at_header`` must fail)
   * - P8
     - A third SETD before the first answer arrives wraps the one-bit tag, and credit freed since the first answer is lost.
     - Open, as DR-28.
     - channel-end pipeline model (negative runs with three requests)