Kittiwake-CLN specification
===========================

Kittiwake-CLN is one node of a many-core array. It holds an eight-thread RV32I processor, 32 channel ends and a six-port token switch with four links, one on each side of the die. It is built flat in IHP SG13G2 as one level with its pad ring, in one core clock of 100 MHz (``core_clk``) and one link clock of 50 MHz (``link_clk``) that is asynchronous to it. What is seen at the pins and by programs is defined in the interface document, and the units below implement it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Macros
   * - Thread pipeline
     - ``thread_pipeline`` with ``thread_select``, ``fetch_stage``, ``decode_stage``, ``execute_stage``, ``memory_stage``, ``writeback_stage``
     - 4 x RM_IHPSG13_1P_1024x32 (instruction and data memory, ``u_bank_0`` to ``u_bank_3``), 2 x RM_IHPSG13_2P_256x32 (register file, ``u_register_file_a`` and ``u_register_file_b``)
   * - Channel-end unit
     - ``channel_end_unit``
     - 2 x RM_IHPSG13_2P_256x32 (``u_receive_buffer``, ``u_transmit_buffer``), 1 x RM_IHPSG13_1P_64x64 (``u_destination_table``)
   * - Token switch
     - ``token_switch``
     - none
   * - Link port (four, ``u_link_n`` to ``u_link_w``)
     - ``link_port`` with ``link_receiver`` and ``link_transmitter``
     - 1 x RM_IHPSG13_2P_256x16 each (``u_input_buffer``)
   * - Configuration
     - ``config_unit``
     - none
   * - Wrappers
     - ``sram_sp_1024x32``, ``sram_sp_64x64``, ``sram_dp_256x32``, ``sram_dp_256x16``, ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``
     -

Every SRAM ties A_DLY and B_DLY to 1 and its BIST inputs to 0. In layout a tie cell serves up to eight such pins and register resets within 20 um. Clock gates are ``clock_gate`` wrappers round sg13g2_slgcp_1, whose test enable is ``scan_en``. Every register group with an enable (thread contexts, pipeline stage groups, channel-end state, link port registers) is clocked through one. Shared constants are in ``kittiwake_pkg``.

Thread pipeline
---------------

The pipeline has eight stages and holds at most one instruction per thread. A thread is eligible again in the cycle after its instruction leaves write-back.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Ends at
   * - SEL
     - wake flags and eligibility, round-robin pick, PC mux, bank address mux
     - I/D SRAM address pins
   * - FET
     - I/D SRAM read
     - instruction register beside the banks
   * - DEC
     - decode, immediate, register addresses (thread number and rs1 or rs2)
     - register file B-port address pins
   * - REG
     - register file read
     - operand registers beside the macros
   * - EXE
     - ALU, branch, next PC, load and store address, channel request and ready test
     - result and address registers, thread PC
   * - MEM
     - data access to an I/D bank, channel buffer access
     - SRAM pins
   * - RDA
     - SRAM read data
     - load data registers beside the banks
   * - WB
     - align, sign-extend, select
     - register file A-port write (both copies)

The 16 KiB memory is one address space in four 4 KiB banks selected by address bits 13:12, with the word in bits 11:2. SEL masks out any thread whose PC falls in the bank that MEM uses in that cycle, from registered bank bits. A configuration memory write takes the SEL slot. No thread is picked in that cycle, and the write travels down the pipeline to MEM like a store. Configuration writes have priority over threads in SEL.

The two register file macros hold the same 256 words (thread number in address bits 7:5, register in 4:0). Copy A serves rs1 and copy B serves rs2 on port B. Both are written on port A in WB. x0 reads as zero and is never written. Because a thread has only one instruction in flight, no bypass is needed.

Thread state is a PC and one of: stopped, eligible, in flight, waiting. A thread becomes eligible from START, from write-back of its previous instruction, or from its wake flag. A channel instruction that cannot complete leaves the PC on itself and the thread waiting. ECALL, EBREAK and illegal instructions leave it stopped.

Channel-end unit
----------------

The number of channel ends is the main sizing parameter (``CHANNEL_ENDS`` in ``kittiwake_pkg``), which may lie between 16 and 32. It is set to come nearest the planned 31,000 cells. With the flow's synthesis, 32 channel ends give about 29,400 cells and 20 give about 23,500, so the design has 32. Channel end c owns rows 8c to 8c+7 of both buffers. With fewer than 32, a channel instruction on a number above the last channel end completes at once without effect and writes 0 to rd.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Contents
   * - ``u_destination_table`` row c
     - bits 23:0 destination of channel end c (x, y, end), bits 27:24 base send credit
   * - ``u_transmit_buffer`` row 8c+r
     - transmit row r of channel end c
   * - ``u_receive_buffer`` row 8c+r
     - receive row r of channel end c
   * - flops, per row (both buffers)
     - control flag and token count
   * - flops, per channel end
     - allocated, last link, transmit write and read pointers and count, receive write and read pointers, complete-row count, open-row byte offset, receive token offset, credited count (owed credits), pending credit, credit wait, credit request pending, request tag, reply pending, reply tag, destination valid, error flag, ready bits
   * - flops, per thread
     - waiting, channel end and kind of wait, wake flag
   * - open-packet registers (``SLOTS`` = 4)
     - channel end, destination, credit, output port, phase (header, credit token, rows, close), rows sent, current row and its token index

Pipeline side. A channel request is presented in EXE with its thread, channel end, operation and rs2. ``channel_done`` is computed in the same cycle from registered ready bits and tells EXE whether the instruction completes. A completing request updates the channel end's pointers and counts at the end of EXE, so the next request sees its effect. Its buffer access happens in MEM. A send writes a transmit row on port A of ``u_transmit_buffer``, and a receive reads a receive row on port B of ``u_receive_buffer``. The result (``channel_read_data``) is valid while the instruction is in WB. A request that does not complete sets the thread's wait state. The wake flag of a thread is the registered value of (waiting AND the ready bit of the kind it waits for) and lasts one cycle, in which SEL may pick the thread. A ready bit that rises in the same cycle as the wait bit is never lost.

Switch side. Tokens from local out for channel ends 0 to 31 are written to the open receive row on port A of ``u_receive_buffer`` with the byte mask, and the row flags, counts and ready bits are updated in the same cycle. CREDIT, CREDSET, CREDREQ, ROWEND and ABORT update flops only.

Transmit engine. The engine serves channel ends with rows to send, owed credits, a pending credit request or a pending reply. It opens an open-packet register for a channel end by reading its ``u_destination_table`` row. The send credit is the base credit of the row plus the pending credit of the channel end, which is then cleared. An arriving credit goes to the open-packet register if the channel end has one and to the pending credit otherwise, so it never needs the table's port. The register takes the pending credit in the cycle that the row returns and the base credit in the next, and adds every credit that arrives from the open onwards, so none is lost while the read is on its way. On close the engine writes the credit back with the bit mask. Each cycle the engine offers at most one token to local in, from one open-packet register, in round-robin order among those whose output can take it. Transmit rows are read on port B of ``u_transmit_buffer`` into the open-packet register ahead of use.

The ``u_destination_table`` port serves, in priority order: SETD (which the pipeline never delays), the credit write-back at close, and the read at open. SETD waits only for the channel end's open packet and a registered pick (see Rules of the transmit engine), and while a SETD for a channel end is on its way from EXE to MEM, the engine does not open that channel end.

Rules of the transmit engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface leaves these cases to the implementation.

- A data packet carries CREDIT with the smaller of the owed credits and 8, and only when the destination is valid, the channel end is not in credit wait and no reply is pending.
- For one channel end, a credit request goes out before a reply, and a reply before data.
- The CREDSET count, its tag and the owed count are taken in the cycle that the table row returns (LOAD). When CREDSET leaves, that owed count is subtracted, so rows freed since then stay owed. The tag is taken with the count, because a count taken before a CREDREQ arrived can include rows that the sender sent ahead of that CREDREQ and that are still on their way. A CREDREQ that arrives after the table read sets up a new reply.
- A CREDSET is taken only while the channel end waits for credit and its tag (value bit 4) equals the channel end's request tag. SETD toggles the tag, and GETR keeps it. A CREDIT or CREDSET that arrives in the execute cycle of the channel end's SETD is ignored, because the SETD's update of the credit state takes precedence.
- A CREDSET that arrives with no packet open sets the pending credit to n and voids the table's base credit until the next open. A credit that arrives in the write-back cycle goes to the pending credit.
- CREDIT or CREDSET with an out-of-range count, and other reserved control values, are ignored at a channel end.
- A packet opens only if it can carry a credit token or a first row that its credit allows. A packet found empty when its table row is read closes without sending a token.
- Each transmit row has a second flag bit, set for a one-token data row (OUTT) or for END in a control row, so the engine applies the END credit rule without reading the buffer.
- Packets to this node also close after four rows or when credit runs out, but send no PAUSE and no header.
- Configuration credit packets take an open-packet register, have no write-back, and win over channel-end opens for a free register.
- Opens go through a registered pick and a table read in the next cycle. No open is issued in a cycle when SETD or GETR is in EXE.
- A transmit row fetch waits one cycle if it would read the row being written in MEM. Otherwise the two ports never meet, which an assertion checks.
- An ABORT that arrives in the cycle that a receive clears the error flag leaves the flag set. A START in the same cycle as a wake suppresses the wake pulse.
- SETD waits only until its channel end has no open packet and is not in the registered pick. Rows already queued go to the new destination after its CREDSET.
- Each channel end keeps the link that its last packet took, cleared by SETD. The engine does not open a channel end while that link is held by local in or already has a waiting header from another open-packet register, so the registers are not all spent on headers that wait behind pass-through packets. A registered pick whose link has become busy since the pick is dropped, and another channel end is picked. The last free open-packet register is kept for a channel end whose link is free (``local_in_free``) or not known. The remembered link is only a scheduling hint.
- Channel ends with a credit request, a reply or owed credits are picked for opening ahead of channel ends that have only rows, because a sender elsewhere may be waiting for their credit.
- While ``local_in_yield`` is set for its output, a packet to a link closes with PAUSE at the next row boundary once it has sent a row. This is because a link input whose header waits holds up every token behind it in the link buffer, local credits among them, whereas a channel end that waits holds up nothing.
- With fewer than 32 channel ends, the indices of numbers above the last are clamped to a real channel end inside the unit, so no table is read out of range.
- The engine loads one token per cycle into the local-in offer register, and the switch takes it in the next cycle (see Token switch). The effect of the token on its channel end (row retired, credit sent) is applied one cycle after the load, and a CREDREQ that arrives in that cycle cancels the credit subtraction.
- Packets for other nodes wait while routes are not configured. Four such packets fill every open-packet register, and configuration credits then wait too, so routes must be configured before threads send to other nodes.

Token switch
------------

The switch has inputs from four links and local in, and outputs to four links and local out. Route decision, arbitration and crossbar take one cycle from an input register to an output register, and every output moves one token per cycle.

Each link input collects the three header tokens of a packet in its input register, decides the route, and waits for the output. Routes to a link output are held until END, PAUSE or ABORT. For a packet that ends at this node, the header is removed and the rest is delivered to local out tagged with the channel end and the input number. PAUSE is dropped there.

Local in is a register in the channel-end unit that offers one token per cycle with its output port, its owner (open-packet register number), a mark for the first token of a packet and, for a local destination, the channel end. The switch takes every offered token in the cycle it is offered. The engine loads the register only with a token that its output will take, judged from flags that the switch drives from registers, so a token that cannot go yet stays in its open-packet register. Local in therefore never blocks a channel end behind another one's header, and no path runs from the engine's choice into the switch's arbitration in one cycle.

The engine may load a token for link output t when ``local_in_room[t]`` is set and the offer register does not already hold a token for t. A first token also needs ``local_in_free[t]``. Because only the route holder loads an output register, an empty output register in one cycle is still empty in the next, and local in sends at most one token every three cycles to one link output, which is more than the link's one token every four cycles. A token for local out needs ``local_in_turn``.

An open-packet register whose header waits for a link output raises that output's bit of ``local_in_claim``. The output grants it by the rule of section Local in's turn at a link output. A claim that wins reserves the output for local in, and ``local_in_free`` stays set until a first token from local in takes the route. An output that is not held and for which no link header will wait in the next cycle is also free, so an uncontended packet sends its first token without waiting for arbitration. A first token from local in takes its output in the cycle it arrives, and no claim on that output is granted in that cycle. From the header phase of its open-packet register to the output register, the first token of an uncontended packet takes two cycles.

Local out takes one token per cycle. A token from local in goes first, and the link inputs that have one are served round-robin. It never waits, because the channel-end unit and the configuration unit each take a token in every cycle. ``local_in_turn`` is set in every cycle in which no link input has a token for local out, and in every other cycle while one has, so the link inputs keep at least half of local out.

Local in's turn at a link output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ECO 2, for Release 1.3, each link output arbitrates as follows when it is free and has requests.

- Waiting link headers are granted in round-robin order among the four link inputs.
- Local in's claim is granted by the same round robin when no link header waits, as in Release 1.2.
- While ``local_due`` is set, local in's claim is granted ahead of waiting link headers. That grant bypasses the round robin, which keeps its place among the link inputs.
- ``local_due`` is set when a link header is granted while local in's claim stands, and cleared when local in takes the output, by a granted claim or by a first token on a free output.

While local in claims an output, it therefore waits for the packet that holds the output and for at most one more link packet, and a link packet goes ahead of local in only after local in has taken the output or when no claim waits. A link header waits for the packet in progress, for at most three packets from the other link inputs, and for at most one local packet before each of them and before its own grant, which is eight packets in all.

The bound holds for local in as a whole, not for each of its packets. Up to four open-packet registers can claim one output, and each grant to local in serves the register whose first token the offer round robin takes first, so one packet can wait for one link packet per local packet sent ahead of it (design review DR-33). The remembered link of section Rules of the transmit engine keeps this rare, but a channel end whose link is not known after SETD is opened without it.

Two assertions in ``token_switch`` check the rule in every bench run, and an SBY proof shows them on the RTL for any behaviour of the link inputs and of local in that keeps the rule for first tokens (``make eco2-turn-proof``). One is that no second link packet is granted while a claim stands (``local_turn_bound``), the other that local in takes an output ahead of a waiting link header only after a link packet has been granted since local in last took it (``link_turn_bound``). At the pins the testbench allows ``LOCAL_WAIT_PACKETS`` of 2 link packets in a row while a local stream has a row and credit to send, and a link header ``FAIR_GRANTS`` of 8 other packets.

Link headers go first because a waiting header holds up every token behind it in its input buffer, local credits among them, whereas a waiting claim holds up only its own open-packet register (design review DR-27). Local in is never passed over twice, because the link packet that sets ``local_due`` is followed by local in's grant. In time, the wait is the length of two link packets. In run ``mixed`` local in claimed an output for at most 314 core cycles before a grant at link N and 154 at the other outputs, against 2,826 core cycles (38 link packets) with the rule of Release 1.2, both measured with a probe on a build of the bench that is not committed.

In the sustained workload every link output carries one pass-through stream, from the opposite link, beside local traffic, and the next header of that stream arrives only after local in has had its turn. In the probe build no claim was granted over a waiting link header in the workload (between 127 and 263 claims granted at each output), so ``local_due`` never decides a grant there. The workload's log on the RTL of ECO 2 is the same, line for line apart from the simulator's own timing lines, as on the RTL of Release 1.2, and the workload figure stays at 4.000 core cycles per token in every window. A round robin in which local in's claim is a fifth input grants a claim that rose after the last grant ahead of a waiting header. On the workload it gave 4.054 core cycles per token at link W in the first window, because two open-packet registers took packets for link S in consecutive cycles, the second waited behind local in's own packet on that output, and with all four registers busy the link W producer could not open a packet for 33 core cycles, so link W sent nothing for one token time.

Releases 1.1 and 1.2 grant the claim only when no link header waits, so local in can wait for as long as link headers keep arriving (design review DR-30).

Link port
---------

The receiver samples the pins on ``link_clk``, frames tokens, and writes each into the 256x16 input buffer on port A (bits 8:0 hold the token). The core side reads port B with ``core_clk``. Write and read pointers cross as Gray codes through two-flop synchronizers, so an entry is never read in the cycle it is written. The transmitter takes tokens from an eight-entry flop FIFO that crosses from ``core_clk`` to ``link_clk`` in the same way.

A port is in reset while ``rst_n`` is asserted or its link enable is 0. The output pins are driven from flops that have no reset of their own. They take the reset line state synchronously, at a token boundary, from a two-flop synchronized copy of the port reset, so all lines change on one ``link_clk`` edge. The port reports ``down`` to the switch (core domain) while it is in reset or its receiver finds the link down.

Rules of the switch and link ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Link input pins are registered for one link cycle before framing. A framed 0xFF token is dropped and uses no grant.
- When the link goes down or the port is reset, buffer entries written before that are skipped one per core cycle, and nothing written after them is read until this ends (up to 256 cycles).
- The transmit FIFO is emptied while the link is down or the port is in reset. Its pointers are reset only by the chip reset.
- The switch learns of a lost link only through the synchronized ``down``, so it can write the transmit FIFO for a few core cycles after the loss, and a short loss can end before those entries cross to ``link_clk``. With ECO 1, for Release 1.2, the transmitter therefore runs a flush handshake. The core side stops accepting tokens while ``down`` is set and toggles ``flush_request`` once the previous request has been answered, and once more if the link was lost again while a request was out (``flush_wanted``). The link side drops every entry that it can see in each cycle in which the synchronized request differs from ``flush_done``, then copies it into ``flush_done``, which returns to the core through a synchronizer. After a loss the link side starts no token (``stale``) until such a flush has arrived, and the core accepts tokens again only when the link is up and the returned ``flush_done`` equals its request. Link credit is cleared only while the link is down, since the neighbour may grant again during the flush. The rule rests on three orderings that the register stages give: the request toggles at least one core cycle after the last FIFO write and both cross through two ``link_clk`` flops, two losses of one link are more than a request crossing apart, and the core sees a loss sooner than a request round trip takes. Release 1.1 lacks the handshake (design review DR-29).
- The enable is registered in the core domain and reaches the link domain through a synchronizer, so a chip reset can reach the pins 2 to 3 link cycles after ``rst_n`` falls. The minimum reset length covers this.
- A link input decides its route on the channel-end token of the header and registers it, then sends the header again from registers over three cycles.
- The input register of a link input accepts a token whenever it is empty or its token leaves in that cycle, so it runs at one token per cycle.
- Local in never offers PAUSE for a local destination, because packets to this node send none. An output reserved by a claim always receives a first token from local in, because the header that claimed it waits until it is sent.
- An output that is down keeps its route holder and discards tokens. New claims on it are granted and their packets discarded. A packet that holds the output while its link is down is discarded up to its end, also when the link comes back first.
- ABORT is sent even when the header was only partly sent. A packet that has been granted a link output but has not yet sent its first header token when its link goes down sends nothing: its input returns to the header state and gives the output back (``request_release``), since the output's holder is otherwise cleared only by an end token. Revision A, up to Release 1.3, sends a lone ABORT there instead (design review DR-43). ECO 3 (``eco/eco3.patch``) carries the fix, and revision B is built with it.
- The configuration parser ignores ROWEND, CREDIT, CREDSET and CREDREQ. Any other control token but END or ABORT discards the rest of the packet. ABORT ends a configuration packet like END but takes no row, and a packet that ends before its reply address is complete returns no credit.
- Owed configuration credits are sent early only when both credit-request entries are empty, and otherwise at the end of the packet. Requests to one destination merge, and each request keeps the port and routing it was queued with.
- Memory writes and starts keep their order in one queue of two entries. SET_NODE, SET_ROUTE and SET_LINKS take effect at once.

The following latencies hold with the link clock at half the core clock and in phase.

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - second nibble sampled at the pins to the token at the port's core side
     - 3 link cycles (6 core cycles), including the pin register
   * - token visible at the port's core side to the local out register
     - 3 core cycles
   * - token accepted into the transmit FIFO to the first nibble at the pins
     - 3 link cycles (6 core cycles)

Configuration unit
------------------

The configuration unit takes every local out token tagged with channel end 255, parses configuration packets, holds the node id, route table and link enables, and issues memory writes, thread starts and credit returns. Credit returns are sent by the channel-end unit's transmit engine on the configuration unit's behalf.

Unit interfaces
---------------

All signals below are in the ``core_clk`` domain. Names are those of ``kittiwake_core``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``channel_valid``, ``channel_op``, ``channel_thread``, ``channel_end``, ``channel_data``
     - pipeline to channel-end unit
     - A channel instruction is in EXE (op codes in ``kittiwake_pkg``, data is rs2).
   * - ``channel_done``
     - channel-end unit to pipeline
     - Asserted in the same cycle if the instruction completes. Otherwise the thread waits.
   * - ``channel_read_data``
     - channel-end unit to pipeline
     - Result of the completed channel instruction that is in WB (GETR, IN, INT, TESTCT).
   * - ``thread_wake[7:0]``
     - channel-end unit to pipeline
     - One-cycle wake flag of each waiting thread.
   * - ``config_write_valid``, ``_address``, ``_data``, ``config_write_ready``
     - configuration unit to pipeline
     - Memory write of one word. Ready in the cycle that SEL takes it.
   * - ``config_start_valid``, ``_thread``, ``_pc``, ``config_start_ready``
     - configuration unit to pipeline
     - Start a thread. Ready when the thread has no instruction in flight.
   * - ``config_credit_valid``, ``_destination``, ``_count``, ``_port``, ``_routed``, ``config_credit_ready``
     - configuration unit to channel-end unit
     - Send CREDIT count to the destination, by the route table if routed, else out of the given link. Ready when the engine takes it.
   * - ``local_in_valid``, ``_token``, ``_port``, ``_open``, ``_owner``, ``_channel``
     - channel-end unit to switch
     - Offer register for local in, taken in the same cycle (``_open`` marks the first token of a packet).
   * - ``local_in_claim[3:0]``
     - channel-end unit to switch
     - An open-packet register waits to send a header to that link output. Decoded from the phase and port registers.
   * - ``local_in_free[3:0]``
     - switch to channel-end unit
     - Registered. The output can take a first token from local in in the next cycle (reserved for local in, or not held and no link header waiting).
   * - ``local_in_room[3:0]``
     - switch to channel-end unit
     - The output register is empty.
   * - ``local_in_held[3:0]``
     - switch to channel-end unit
     - The output is held or reserved by local in.
   * - ``local_in_turn``
     - switch to channel-end unit
     - Registered. Local out will take a token from local in in the next cycle.
   * - ``local_in_yield[3:0]``
     - switch to channel-end unit
     - Registered. A link header will wait for that output in the next cycle.
   * - ``local_out_valid``, ``_token``, ``_channel``, ``_source``
     - switch to channel-end and configuration units
     - One token for a local channel end, never held.
   * - ``link_in_*``, ``link_out_*``, ``link_down``
     - link ports and switch
     - Token streams with valid and ready, and the link state.
   * - ``node_id``, ``node_valid``, ``route_table``, ``route_valid``, ``link_enable``
     - configuration unit to the others
     - Configuration registers.

Floorplan
---------

The die is square and carries the pad ring, the core power ring and the core. Each side of the ring holds one link of 12 pads between that side's supply pads, and the clock and reset pads sit at the west end of the south side. The pad order is given in the integration notes and set in ``flow/config.tcl``.

The core was sized for 52% standard-cell utilization, measured as the standard-cell area with every flop counted as its scan version, before the clock tree and repair, over the core area less the macros and their 20 um halos. With 0.691 mm2 of cells and 1.226 mm2 of macros (1.496 mm2 with halos) this gave a core of 1681.44 x 1682.10 um (run flow-08). A margin of 100 um on each side holds the core ring and the pad straps, and the pad ring with seal ring and bond pads adds about 325 um more, so the die is 2530 um. The 81 pads alone would need 2400 um, so the die is set by the core, and the ring is filled out with I/O fillers.

The outline was frozen with the RTL. ``flow/floorplan.tcl`` takes the die and the core size from ``flow/config.tcl``, centres the core, and reports the starting utilization on that core against 52%. The RTL changes after the freeze (request tags and the switch's yield to waiting link headers) raised the cell area to 0.700 mm2, which is 52.56% of the frozen core.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Orientation
     - Place
   * - I/D banks 0 to 3 (1P_1024x32)
     - 416.6 x 336.5
     - MX (0, 1), R0 (2, 3)
     - 2 by 2 block in the north-west round a 100 um memory channel
   * - register file A and B (2P_256x32)
     - 702.8 x 137.0
     - MX, R0
     - south-west, round a 100 um operand channel
   * - transmit and receive buffers (2P_256x32)
     - 702.8 x 137.0
     - MX, R0
     - south-east, round a 100 um buffer channel
   * - link W, S and E buffers (2P_256x16)
     - 420.0 x 137.0
     - MX
     - middle band, each between its pads and the switch
   * - destination table (1P_64x64)
     - 784.5 x 64.4
     - R0
     - north-east, 100 um below the link N buffer, flush with bank 3's halo
   * - link N buffer (2P_256x16)
     - 420.0 x 137.0
     - R0
     - north-east corner

Every macro has its pins on its bottom edge facing a logic channel, and is placed by ``flow/floorplan.tcl``, which finds each one by instance pattern. The thread select logic sits at the east mouth of the memory channel, so the select-to-address wire is at most about 1.7 mm to the far bank. The switch and channel-end logic fill the north-east quarter, within about 800 um of every link buffer.

Each SRAM's pin edge carries a soft placement blockage two rows (7.56 um) deep beyond its halo. The global placer leaves that band empty, and it is left to the cells that must sit beside the pins: hold and repair buffers, antenna diodes, and one sg13g2_buf_8 for every SRAM output that has a load. Those output buffers are fixed on the nearest free site to their pin before global placement, so that every read data pin drives a few um of wire and one buffer input, well under its Liberty limit of 64 fF. The core-side outputs of the core_clk, link_clk and scan_en pads drive a fixed sg13g2_buf_16 on the first row of the core next to their pad.

The SRAMs block Metal1 to Metal4, and Metal5 runs horizontally over them, so signals cannot cross an SRAM row vertically. Nets between the rows pass through the gaps between the macros of a row, and every such gap up to 300 um wide carries a soft placement blockage, so that the global placer leaves its tracks to those nets (design review DR-23). The destination table, 784 um wide, sits high in the north-east, where it separates only the link N channel from the channel-end logic (DR-25).

Power grid
----------

Metal1 rails (0.44 um) follow the rows. TopMetal1 straps of 6 um run vertically and TopMetal2 straps of 5 um horizontally across the core, each net at a pitch of 100 um, and join a core ring of 25 um on TopMetal1 and TopMetal2. Each of the five VDD and five VSS pads is strapped to the ring by a strap as wide as the pad pin (65 um). The finish stage slits that strap into three strips of 18.33 um, 5 um apart, because the PDK allows TopMetal1 and TopMetal2 only 30 um without a slit. Metal5 straps of 2 um at a 20 um pitch cross every SRAM's Metal4 supply pins, and the channels beside the SRAMs carry no straps. A TopMetal2 line wider than 5 um keeps 5 um from a neighbour that runs beside it for over 50 um, so the straps are 5 um wide and the ring keeps 5 um between its nets.

The grid is sized for 150 mW on VDD, the upper end of the peak workload's estimate. At 1.08 V that is 139 mA, or 174 mA at 1.25 times, about 35 mA a pad. A mesh of pitch p and width w acts as a sheet of R p / w, which is 0.35 ohm/sq for the TopMetal1 straps and 0.29 ohm/sq for the TopMetal2 straps. A square sheet fed along its edges drops 0.074 I R at its centre, about 4 mV (0.4% of 1.08 V) at 1.25 times the power, which leaves most of the 2% limit for the spreading from five pads, the via stacks and the rails. A 6 um TopMetal1 strap carries 63 mA at 70% of its current limit and the ring 260 mA, so no single element limits the current. These figures are estimates. ``make power-grid`` repeats the analysis on the finished layout at 1.25 times the sustained workload's power and judges every piece of the grid at the width of the drawn shape that holds it, and every via by its cut count. The figures of the run of record are in the integration notes.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner (10 ns, 0.3 ns uncertainty, 5% derate)
   * - I/D SRAM clock to output
     - 7.6 to 7.8 ns derated, leaving about 1.7 ns for the bank mux and the wire into the capture flops
   * - register file clock to output
     - 5.5 ns derated, operand flops only after it
   * - SEL
     - about 6.5 ns with 1.7 mm of wire and the SRAM enable setup (up to 0.97 ns)
   * - EXE
     - 32-bit add or compare and result mux, about 4 ns
   * - switch
     - route, arbitration and crossbar, about 3 ns
   * - SRAM hold
     - up to 1.03 ns on the byte-mask pins, met by hold buffers in the pins' channel
   * - link output
     - pad in 0.2, mux 0.25, tree 1.4, clock to output 0.5, wire 0.2 and the output pad into 10 pF 4.5 ns, about 7.7 ns with uncertainty against 12 ns
   * - link output hold (fast corner)
     - the pad gives about 1.45 ns, so the tree and delay cells add about 1.2 ns for 2 ns plus 0.6 ns uncertainty

Clocks, resets and test
-----------------------

``core_clk`` drives every core register, the 13 clock pins of the nine SRAMs outside the link ports and the B ports of the four link input buffers. Its tree is rooted near the core centre, reached from the south-west pad by a buffered trunk, and is held to 3.5 ns of insertion from the pad and 0.6 ns of skew over every register and SRAM clock pin. ``link_clk`` passes the test clock mux ``u_link_clock_mux`` near the pads, then a trunk with four branches, one to each link port. In ``shift`` mode ``test_mode`` selects ``core_clk`` at the mux, so only ``core_clk`` is defined, at 40 ns.

The tree builder builds only the two root trees. Every clock gate is copied in layout so that each copy drives one cluster of at most eight registers through one sg13g2_buf_4 at their centre, and each copy sits beside that buffer. The test input of the clock mux is taken off ``core_clk`` before the tree is built. Once the tree exists, that input joins the end of the trunk, ahead of the root buffer, so that in ``shift`` mode the link registers are clocked near the core registers (design review DR-26). The SRAM clock pins hang on the register tree through a buffer each, and early branches get delay cells until the sinks fall within a 0.45 ns window. The board drives each clock pad with an edge of at most 0.4 ns, which both SDCs model with ``set_input_transition`` (0.3 ns in the standard cells' 20 to 80% thresholds). Clock edges are limited to 0.5 ns in both modes by the SDCs, and the tree is built for 0.22 ns at the slow corner, which keeps register clock pins near 150 ps at the typical corner.

The tree and the repairs before routing work on wire estimates whose resistance and capacitance per um were fitted to the PDK extraction of a routed database (wire RC correlation, run record flow-18). On the routed database the repair stage only trims the tree. Drivers of clock pins over 0.18 ns at the slow corner are sized up, and early branches get delay cells until the sinks fall within 0.45 ns below the latest. Insertion is measured from the pad pin at the slow corner with the extracted capacitance scaled by 1.12.

Full scan shifts with ``scan_en``, which reaches every scan flop and clock gate. Its tree is built from the pad's buffer by halving the pins along the longer side until each group fits the fanout limit of eight, with a buffer at the centre of each group, and it is built again once the clock gates are copied.

``rst_n`` is asserted asynchronously and released through a two-flop ``reset_sync`` in each domain. In ``test_mode`` the synchronizers are bypassed and ``rst_n`` drives the resets directly. Each link port also has its own reset from its enable. The clock-domain crossings are the Gray pointers, the link enables and the resets.

Full scan uses four chains of equal length, every flop replaced by sg13g2_sdfrbp. A chain that passes from the ``core_clk`` tree into the link tree gets a sg13g2_dllrq lockup latch, and no chain ends on a synchronizer's first stage.

Revision B
----------

Revision B is a new layout of the same chip with new base layers. Its sources are the RTL with the patches of ECO 1, ECO 2 and ECO 3 (those of level ``kittiwake_eco2`` with the switch fix of design review DR-43), and its die, pads, pinout, macros, floorplan and grid are those of revision A. It differs from revision A's layout in two ways. It carries spare cells, so that a later fix can be made in the metal layers alone, and its ``core_clk`` tree is balanced for margin under the insertion and skew limits. Its settings are in ``flow/revb.tcl``, ``flow/revb_backend.tcl`` and ``flow/revb_eco.tcl``, which the flow's scripts read after their own, its layout ends with the trim stages of ``flow/revb_trim.tcl``, and it is built in ``build/revb``. It is signed off at level ``kittiwake_b`` with the chip's limits.

Spare cells
~~~~~~~~~~~

The mix of spare cells follows what the netlist changes of ECO 1 and ECO 2 added to the released netlists (``edit.v`` against the start database of each ECO, run release-13). Every type that either change used more than twice has a spare, and the rare ones (``sg13g2_or4_1``, ``sg13g2_and3_1``, ``sg13g2_and4_1``, ``sg13g2_a21o_1``, ``sg13g2_nand3b_1``) are built from the others. Buffers serve long connections and the fanout trees that an ECO extends (ECO 1 added 32 on the scan enable and reset trees), and delay cells serve the hold of new paths, above all on ``link_clk`` with its 0.6 ns uncertainty.

The spares stand in two kinds of group. 32 clusters are spread over the core by the placement's cell density, and one group stands beside each link transmitter, where ECO 1 made its changes. A transmitter's group holds what ECO 1 added to one transmitter, rounded up.

.. list-table::
   :header-rows: 1

   * - Type
     - Per cluster
     - Per transmitter group
     - Spares
     - Added by ECO 1
     - Added by ECO 2
   * - sg13g2_inv_1
     - 2
     - 6
     - 88
     - 23
     - 32
   * - sg13g2_nand2_1
     - 2
     - 3
     - 76
     - 12
     - 57
   * - sg13g2_nor2_1
     - 2
     - 8
     - 96
     - 30
     - 61
   * - sg13g2_a21oi_1
     - 2
     - 6
     - 88
     - 23
     - 57
   * - sg13g2_nand2b_1, sg13g2_nor2b_1
     - 1, 1
     - 7, 4
     - 60, 48
     - 25, 15
     - 28, 17
   * - sg13g2_nand3_1, sg13g2_nor3_1
     - 1, 1
     - 0, 2
     - 32, 40
     - 0, 7
     - 28, 22
   * - sg13g2_nand4_1, sg13g2_nor4_1
     - 1, 1
     - 1, 3
     - 36, 44
     - 4, 9
     - 10, 11
   * - sg13g2_and2_1, sg13g2_or2_1
     - 1, 1
     - 2, 1
     - 40, 36
     - 8, 4
     - 14, 14
   * - sg13g2_o21ai_1, sg13g2_a22oi_1
     - 1, 1
     - 2, 2
     - 40, 40
     - 5, 8
     - 15, 2
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 1, 1
     - 6, 6
     - 56, 56
     - 22, 23
     - 1, 0
   * - sg13g2_mux2_1
     - 1
     - 3
     - 44
     - 9
     - 1
   * - sg13g2_buf_2
     - 2
     - 8
     - 96
     - 32
     - 176
   * - sg13g2_dlygate4sd3_1
     - 1
     - 8
     - 64
     - 0
     - 0
   * - sg13g2_sdfrbpq_1 on ``core_clk``
     - 1
     - 4
     - 48
     - 16 (four at each transmitter)
     - 4
   * - sg13g2_sdfrbpq_1 on ``link_clk``
     - 0
     - 6
     - 24
     - 16 (four at each transmitter)
     - 0

A change the size of ECO 1 (228 logic cells, 16 registers in each clock domain and 32 buffers) therefore fits on spares of its own types, and each transmitter's share of it fits in the group beside that transmitter, with the nearest cluster for what the rounding leaves out. A change the size of ECO 2 fits by the types of its logic (397 cells), but not its 174 buffers for far loads, which a change on spares would replace by wiring from the nearest spare, so the spares are sized for a change the size of ECO 1. The spares take 15,430 um2 without their tie cells, 2.2% of the synthesized cell area, and are counted apart from the design's cells in every report.

The clusters are spread by the placement's cell density. After global placement the placed cells are binned on a 20 um grid, and 32 centres start at equal steps of cell count along a serpentine through bands of the core and are moved by k-means until none changes (``flow/spares.tcl``). Then, as long as a bin of placed cells or a signal pin of an SRAM lies more than 340 um from its nearest centre, that centre is pulled towards it to 340 um, since k-means leaves the sparse edges beside the SRAMs far from every centre and repair buffers later stand at the SRAM pins. The 60 um of the cluster radius is left as margin under the check's limit. A transmitter's group stands at the centre of that transmitter's cells. Every cell of a group is placed at its centre, and detailed placement spreads them over the free sites nearby, within 60 um. The tree and routing stages legalize every cell again, and a group that they spread beyond 60 um is moved whole by the final trim (section Final trim). ``make spares`` measures the largest distance from a placed logic cell to the nearest group on the finished layout and holds it to 400 um. At the slow corner 400 um of wire is about 88 fF, which a spare gate of the smallest drive charges in about 1.0 ns with a 1.1 ns edge (sg13g2_nor4_1 1.9 ns), over the flow's 1.0 ns edge for data, so a connection of more than about 300 um goes through one of the cluster's spare buffers. These are estimates from the Liberty tables.

A spare logic cell has every input tied low and its output open. Each group has its own tie cells, one for every eight inputs, the kit's fanout limit, and the cell is marked do-not-touch, so that no repair resizes or removes it. A spare register has its clock pin on the root net of its domain (``core_clk_core`` or ``u_core.link_clock``), so the tree builder clocks it as an ungated sink. D is tied low, RESET_B tied high and SCE is on the scan enable tree. It is stitched into a scan chain like every other register, because the spares are created before the chains are built, and the chain lengths stay balanced. A repair may size a spare register that drives a long scan hop, so spare registers are counted by function. No spare register sits behind a clock gate, so a register that must hold its value is built from a spare register and a spare ``sg13g2_mux2_1`` that feeds Q back while the enable is low. Because every spare input is constant and no spare output reaches a pin outside the scan path, the spares are outside the function. In functional mode a spare register loads 0 on its first clock edge and holds it, and in shift mode it is one more stage of its chain.

The spares join the netlist in the placement stage, after global placement and before the scan chains, so they are not in the synthesized netlist. The equivalence check compares the final netlist with that netlist in functional mode, where a spare register feeds only the scan input of the next register and the spare gates feed nothing. In a trial run on the first placed database of revision B, both the equivalence and the structure check of ``signoff`` passed with no entry for the spares, so neither check is told anything about them, and a failure in either would show a spare wired into the function.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO on revision B changes only Metal1 to Metal5 and Via1 to Via4. Activ, GatPoly, Cont and the cells, fill and tie cells stay as placed. To use a spare gate, the Metal1 or Metal2 connection from its tie cell to each used input is cut and the input is wired to its new net, and its output is wired to its loads. The tie cell stays where it is, with fewer loads or none. A spare register is used in the same way through D, and through RESET_B where the new register needs a reset, which is then wired from the domain's reset net nearby. Its clock and scan connections stay. A new path on ``link_clk`` takes one or two of the group's delay cells for hold at the fast corner. A gate that no longer serves the function after the change is left in place with its inputs tied, so that the ECO has new spares of its own. Such an ECO runs no sizing, buffering or diode insertion, because each would place a cell.

The ``[frozen]`` table of such an ECO starts from revision B's final database and keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers`` and ``clock_tree`` with no exception. ``base_layers`` compares the cells and their places, which a change in the metal layers keeps, so an exception for the used spares is not needed and would hide a spare that a repair resized or moved.

Clock tree for margin
~~~~~~~~~~~~~~~~~~~~~

Revision B aims at a ``core_clk`` insertion of at most 3.2 ns and a skew of at most 0.45 ns on the final database at the slow corner, against the limits of 3.5 ns and 0.6 ns, with hold at the fast corner no worse than revision A's. On the ECO 2 database of run release-13 the tree reached 2.896 to 3.480 ns (skew 0.584 ns). The earliest sink was ``u_core.u_config_unit.owed[2]`` and the latest ``u_core.u_thread_pipeline.u_fetch_stage.dec_instruction[2]``. The gap from the builder's 0.45 ns window to the measured 0.584 ns has three causes, found on the sink arrivals of that database and of Release 1.1's databases at each stage:

- The tree stage balances into a window below a target of 3.35 ns, which lay above the latest sink before balancing (2.941 ns on the placement estimate). Balancing therefore lifted the whole tree with two delay cells on the trunk and four at the root of the ungated register tree, 0.46 ns and 0.86 ns.
- The post-route clock rounds set their ceiling at the latest sink of each round and budget a sg13g2_buf_1 at 0.12 ns, while those cells measured 0.10 to 0.21 ns (mean 0.15 ns). A cell on a branch that spans the window put its late sinks above the ceiling, and the next round followed them, so the latest sink rose by 0.15 ns in the rounds. The last round was clamped at 3.4 ns, below the latest sink of 3.435 ns, and ECO 1 and ECO 2 added 0.035 ns more.
- A delay cell is fitted only where the branch falls short of the floor by at least half the cell's delay, so 1,019 sinks stayed up to 60 ps below the last round's floor, which itself lay 80 ps below the final latest sink less 0.45 ns.

Routing also made the trunk 0.31 ns faster than the tree stage's estimate, while the 29 buffers that feed registers on the far side of an SRAM row added a median 0.24 ns and carried 192 of the 207 sinks above 3.35 ns.

Revision B keeps the tree builder and the gate structure of revision A and changes the balancing. The tree stage balances into a 0.35 ns window below the latest sink itself, with no latency target, and holds that ceiling from its first round (``clock_fixed_ceiling``), so the trunk carries no delay cell and no round raises the window. Delay cells are budgeted at their measured delays (sg13g2_buf_1 0.15 ns, sg13g2_dlygate4sd1_1 0.27 ns). The first clock round of each post-route repair stage takes its ceiling from the latest sink, up to 3.15 ns, and the later rounds of the stage keep it (``core_clock_fixed``), with a window of 0.30 ns. A delay cell goes in only where a branch falls at least half the cell's delay short of the floor, so sinks settle up to about 0.08 ns below the floor (2.555 ns against a floor of 2.639 ns at the tree stage of the first build of revision B), and the repair window is kept that much below the 0.45 ns aim. The narrower windows leave about 0.1 ns for the cells' granularity and for what the later repairs add. A shift of the whole tree leaves hold in functional mode as it is. In shift mode the link registers, whose clock leaves the trunk ahead of revision A's trunk cells, lose up to about 0.2 ns of hold margin against the core registers at the fast corner (+0.301 ns in revision A), which the shift-mode hold repair covers.

If this plan misses the aims, the next one feeds each group of registers beyond an SRAM row from a tree net on its own side, with the arrival nearest the mean, as the SRAM clock pins already are.

Final trim
~~~~~~~~~~

The first layout of revision B with ECO 3 (run revb-02) missed the tree's limits, because the repair stages' legalization put eleven clock delay cells 90 to 240 um from the pins that they were fitted for, in the corner that the link E transmitter fills at 90 to 110% of its rows, and each cell's wires added up to 0.5 ns to its branch. The same legalizations had spread three spare groups beyond the 60 um radius. Revision B therefore ends with three trim stages on the routed database (``flow/revb_trim.tcl``), in functional mode, in shift mode and in functional mode again. Each reads its source stage's extraction, makes the edits below, legalizes only the cells that it added or moved, routes only the nets that they touch, repairs antennas with every other cell locked, and extracts the result.

- A spare group with a member more than 60 um from its centroid moves whole. Its cells are placed at the nearest point, on a 30 um grid within 250 um of the centroid, where the free row area within 55 um (rows less hard blockages and placed cells) is at least the group's own area, and are legalized with every other cell locked. A point where the group still spreads more than 55 um is given up for the next, at most 25 in all, and the stage fails when none serves.
- A clock delay cell more than 50 um from the centre of its loads moves there, into the room that the moved spare groups left.
- A register clock pin on a trunk net of the tree (one driven by a ``clkbuf_`` buffer that is not a leaf) whose slew is over 0.18 ns at the slow corner moves to the nearest leaf net of the same root within 60 um that has room under the fanout limit.
- A clock net with more than eight loads loses the tree's dummy loads (``clkload``), and then its driver gets a copy beside it that takes the half of its loads farther from it.
- The test mode pad's net gets an sg13g2_buf_8 at the nearest point of the core, since it runs 2 mm to the link clock mux and the reset muxes.
- A clock buffer whose slowest load pin is over 0.45 ns at the slow corner takes the next larger sg13g2_buf size, so that the tree keeps a margin under the SDC's clock path limit of 0.5 ns. The tree's delay cells keep their size, because their delay sets the balance. The ``link_clk`` trunk net from ``clkbuf_1_1_0_u_core.link_clock`` runs to three leaves up to 1.2 mm away, and reached 0.500 ns in run revb-04 with an sg13g2_buf_8.
- In functional mode, a clock delay cell whose whole branch lies below the window of the tree's aims (0.45 ns under the latest sink or 3.2 ns, whichever is lower) takes the next larger delay cell where its latest sink stays under that ceiling.
- Hold endpoints under 0.05 ns at the fast corner get an sg13g2_dlygate4sd1_1 ahead of their data pin, where setup at the slow corner keeps at least 0.5 ns. For an output port the cell goes ahead of the input of the cell that drives the pad, so that the pad's long net keeps its driver. A cell placed at the pad itself is legalized in the nearest free core row, which lies beyond the SRAM rows on the south side, and drives the whole net (1.45 ns of slew at ``u_pad_link_s_out_ctl`` in run revb-03). The repair stages leave such endpoints (RSZ-0064), and the flow's scaled extraction reads hold up to 0.02 ns better than the sign-off extraction.
- Nets that the extraction shows in more than one piece are routed again (``scripts/spef_opens.py``), and a stage fails when its own result has one.

The edits find nothing to do where the layout needs none, so the later stages repeat only what the earlier ones left. A spare group that moves keeps its members, ties, scan chain order and clocks. The link E group stands about 225 um from its transmitter after the move, which the reach of 400 um from every placed logic cell to its nearest group still covers.
