Kittiwake-CLN interface
=======================

Kittiwake-CLN is a node chip whose RV32I threads exchange data through channel ends and four links (north, east, south and west). Its pins and the behaviour that programs see are defined below, completely enough that a testbench can be written without the RTL. Unit-level structure, floorplan and clocking are in the specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 100 MHz in functional mode, 25 MHz in scan shift.
   * - ``link_clk``
     - in
     - Link clock, 50 MHz, asynchronous to ``core_clk``.
   * - ``rst_n``
     - in
     - Chip reset, active low, asserted asynchronously.
   * - ``link_X_in_data[3:0]``
     - in
     - Link X receive data nibble (X is ``n``, ``e``, ``s`` or ``w``), sampled on the rising edge of ``link_clk``.
   * - ``link_X_in_ctl``
     - in
     - Link X receive control line.
   * - ``link_X_in_credit``
     - in
     - Link X credit line from the neighbour's receiver.
   * - ``link_X_out_data[3:0]``
     - out
     - Link X transmit data nibble, launched by the rising edge of ``link_clk``.
   * - ``link_X_out_ctl``
     - out
     - Link X transmit control line.
   * - ``link_X_out_credit``
     - out
     - Link X credit line to the neighbour's transmitter.
   * - ``test_mode``
     - in
     - 0 in functional mode. 1 selects scan, in which the link domain is clocked from ``core_clk`` and the resets follow ``rst_n`` directly.
   * - ``scan_en``
     - in
     - 0 in functional mode. 1 shifts the scan chains.
   * - ``scan_in[3:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[3:0]``
     - out
     - Scan chain outputs.

Every link pin is timed against ``link_clk`` at its pad. Inputs must be valid from 12 ns after a rising edge of ``link_clk`` until 2 ns after the next one. Outputs are valid within 12 ns of the edge that launches them into a 10 pF load and do not change earlier than 2 ns after it. A neighbour of the same part therefore reads them with the same clock.

Links
-----

Tokens
~~~~~~

A token is 8 bits of value and a control flag. Data tokens have the flag clear, control tokens have it set. The chip uses the control values below. An application may send END and any control value from 0x80 to 0xFE. The other values are reserved.

.. list-table::
   :header-rows: 1

   * - Value
     - Name
     - Meaning
   * - 0x01
     - END
     - Ends a packet. Delivered to the receiving channel end, where it takes a row.
   * - 0x02
     - PAUSE
     - Ends a packet. Dropped at the last switch, takes no row and no credit.
   * - 0x03
     - ROWEND
     - Closes the receiving channel end's partly filled data row. Takes no row of its own.
   * - 0x04
     - ABORT
     - Ends a packet that a link reset cut. Made by a switch, never by a program. Takes no row and sets the receiving channel end's error flag.
   * - 0x05, 0x06
     - CREDREQ
     - Asks the receiving channel end for its free-row count, with request tag 0 (0x05) or 1 (0x06). Takes no row.
   * - 0x11 to 0x18
     - CREDIT n
     - Adds n (1 to 8) to the receiving channel end's send credit. Takes no row.
   * - 0x20 to 0x28, 0x30 to 0x38
     - CREDSET n
     - Sets the receiving channel end's send credit to n (0 to 8), with request tag 0 (0x20 + n) or 1 (0x30 + n). Takes no row.
   * - 0xFF
     - reset line state
     - Never sent as a token. A link port in reset drives it in every cycle.

Line encoding
~~~~~~~~~~~~~

A token takes two cycles of ``link_clk``. In the first, ``ctl`` is 1 and ``data`` carries bits 7:4 of the value. In the second, ``ctl`` carries the control flag and ``data`` carries bits 3:0. An idle cycle has ``ctl`` 0 and ``data`` 0. Tokens may follow each other with no idle cycle between them.

A receiver frames tokens only after it has sampled ``ctl`` 0 once since its own reset or since the link went down. After that, a cycle in which it is between tokens and samples ``ctl`` 1 starts a token.

A port in reset, or a port whose link is disabled, drives ``ctl`` 1 and ``data`` 0xF in every cycle (the reset line state). It enters that state only at a token boundary, after completing any token already started. It leaves it by driving idle cycles. A receiver that samples the reset line state in four consecutive cycles treats the link as down until it samples ``ctl`` 0 again. A received control token 0xFF is never passed on.

Link credits
~~~~~~~~~~~~

Every port has a 256-entry input buffer. The receiver grants entries to the neighbour's transmitter on its ``out_credit`` line, one entry for each ``link_clk`` cycle with ``out_credit`` 1. A receiver grants an entry whenever the entries it holds plus the grants not yet used are fewer than 256, and only while its port is out of reset and the link is up. A transmitter adds one to its credit for each cycle in which it samples ``in_credit`` 1 and spends one for each token that it starts. It starts a token only with credit above zero. A transmitter leaves reset with no credit, and its credit is cleared whenever its own receiver finds the link down. It counts no grant until its receiver has sampled the first idle cycle after the loss or its reset, so a port grants first in the cycle after its own first idle cycle. A receiver that finds the link down forgets its unused grants.

At bring-up, both ports drive the reset line state while in reset and then drive idle cycles. Once a receiver samples ``ctl`` 0, it considers the link up and starts granting credit, one entry per cycle, up to 256.

Packets and routing
~~~~~~~~~~~~~~~~~~~

A packet starts with a header of three data tokens: destination node x, destination node y and destination channel end. It ends with END, PAUSE or ABORT. A switch routes each header it receives by dimension order. The packet goes to the +x link if the destination x is greater than the node x of the switch, to the -x link if it is smaller, and otherwise to +y or -y by comparing y (unsigned). The route table says which link is +x, -x, +y and -y. A packet for this node has its header removed and its tokens go to the local channel end that the header names. A route holds its output link from the first header token until the token that ends the packet, and waiting headers are granted an output in round-robin order.

At a link output, headers from the other links are granted in round-robin order. While the node's own channel ends have a packet waiting for the output, they wait for the packet that holds it and for at most one more link packet, so on a busy output the node's own packets and link packets alternate. Which of several waiting channel ends goes first is not fixed, so one channel end can wait for a link packet for each packet that another channel end of the node sends ahead of it. A header from a link waits for at most eight packets: the one in progress, one from each other link input and up to four of the node's own. This holds with ECO 2, for Release 1.3. In Releases 1.1 and 1.2 the node's own packets get a busy output only when no link header waits for it, which can take as long as link traffic lasts (design review DR-30).

Before the node id is configured, every packet addressed to channel end 255 is delivered locally whatever its node fields, and other packets are dropped up to and including their end token. Packets for channel ends 32 to 254 of this node are dropped in the same way at the local output. A header that holds a control token is discarded, together with the rest of its packet up to END, PAUSE or ABORT. When that control token is END, PAUSE or ABORT, it ends the discarded packet itself.

Tokens routed to a link that is down or disabled are dropped up to and including the token that ends their packet, also when the link comes back before that token. When a link goes down while a packet from it is being passed on, the switch ends that packet with ABORT towards its destination, also when only part of its header has been sent. A packet of which no token has left when its link goes down is dropped with the rest of that link's input, and nothing of it is sent. Revision A (Releases 1.1 to 1.3) can instead send ABORT alone on a link output that such a packet was granted in the core cycle before the loss (design review DR-43), and revision B keeps the rule. After a link comes back, the first token that the chip sends on it starts a new packet, whatever the order of the loss, the link's return and the cut of a packet passing through. Tokens that the chip had queued for the link before it saw the loss are dropped, also when the loss lasts a single link cycle. Credit that the neighbour grants after the link is back is never lost to that flush, and every token routed to the link after the chip has seen it up again is sent. Release 1.1 can break this rule when a link is lost for a few cycles while a packet it carries is cut (design review DR-29), and the ECO 1 change for Release 1.2 keeps it.

Configuration
-------------

Channel end 255 of every node is the configuration end. A configuration packet carries, after its header, the reply node x, reply node y and reply channel end, then one or more commands, then END. Every field is one data token.

.. list-table::
   :header-rows: 1

   * - Command
     - Arguments
     - Effect
   * - 0x01 SET_NODE
     - x, y
     - Sets the node id. The node counts as configured from then on.
   * - 0x02 SET_ROUTE
     - link for +x, -x, +y, -y
     - Sets the route table (0 north, 1 east, 2 south, 3 west, each in bits 1:0). Routes are configured from then on.
   * - 0x03 SET_LINKS
     - mask
     - Sets the link enables (bit 0 north, 1 east, 2 south, 3 west). A disabled link's port is held in reset.
   * - 0x04 WRITE_MEMORY
     - address high, address low, data bytes 0 to 3
     - Writes a 32-bit word. The address is a word index (bits 11:8 in the high token, bits 7:0 in the low one) and data byte 0 is bits 7:0.
   * - 0x05 START
     - thread, PC high, PC low
     - Sets the thread's PC (byte address bits 13:8 and 7:0, bits 1:0 ignored), clears its wait state and makes it eligible.

Bits of an argument token outside the field given are ignored (bits 7:2 of a SET_ROUTE link, 7:4 of the SET_LINKS mask and of the WRITE_MEMORY address high, 7:3 of the START thread and 7:6 of its PC high). After reset every link is enabled, the node is unconfigured and no thread runs. An unknown command discards the rest of the packet.

The configuration end counts rows in the same way as a channel end (see Channel ends), so a sender spends one credit per row. After each row it closes, the configuration end owes the reply address one credit, and it returns owed credits as CREDIT packets (header, CREDIT n, PAUSE) as soon as it can. Until routes are configured these go out of the link on which the configuration packet arrived. A sender's SETD to channel end 255 gives it eight credits at once, with no credit request.

The configuration end serves one sender at a time. Tokens from two senders that overlap in time interleave at the configuration end and their commands are corrupted, so loaders must not overlap.

Threads and memory
------------------

Eight threads share one RV32I pipeline and 16 KiB of instruction and data memory at byte addresses 0x0000 to 0x3FFF. Each thread has its own 32 registers and PC. A thread issues again only after its previous instruction has left write-back, so a thread runs at most one instruction every eight cycles and eight ready threads issue one instruction every cycle.

Address bits 31:14 are ignored, so the memory repeats every 16 KiB. Loads and stores ignore the address bits below their size (bits 1:0 of a word access, bit 0 of a halfword access). Jump and branch targets ignore bits 1:0, so there is no misaligned-fetch trap, and the PC wraps at 16 KiB. The PC holds byte address bits 13:2, so JAL and JALR at 0x3FFC write 0x0000 to rd, and AUIPC adds its immediate to this 14-bit address.

FENCE (funct3 000) does nothing. ECALL, EBREAK, every other SYSTEM encoding (CSR instructions included), FENCE.I and every illegal encoding stop the thread, with its PC left on the instruction. A stopped thread runs again only after a new START. Registers hold their values across a stop. Channel instructions with a funct7 other than 0 are illegal.

Channel instructions
--------------------

Channel instructions use the custom-0 (0x0B) and custom-1 (0x2B) major opcodes with the R-type layout. ``rs1`` names the channel end in bits 4:0 (higher bits are ignored). Instructions that do not use a register field ignore it.

.. list-table::
   :header-rows: 1

   * - Opcode
     - funct3
     - Mnemonic
     - Operands
     - Effect
   * - custom-0
     - 0
     - GETR
     - rd
     - Allocates the lowest channel end that is free and has an idle transmit side, resets its receive state, credit, error flag and transmit pointers, and writes its number to rd. Writes 0xFFFFFFFF if all 32 are taken.
   * - custom-0
     - 1
     - FREER
     - rs1
     - Frees the channel end. Waits until its transmit side is idle.
   * - custom-0
     - 2
     - SETD
     - rs1, rs2
     - Sets the destination to rs2 bits 23:0 (node x in 23:16, node y in 15:8, channel end in 7:0). A node id taken from GETID must have its x and y swapped. Waits until no packet of the channel end is open. Toggles the request tag, also on a SETD to channel end 255. Except on a SETD to channel end 255, which is credited as given in Configuration, it clears the send credit and sends CREDREQ with the new tag to the new destination. Rows already queued are kept and go to the new destination.
   * - custom-0
     - 3
     - OUT
     - rs1, rs2
     - Queues the word rs2 as one row of four data tokens, byte 0 first.
   * - custom-0
     - 4
     - OUTT
     - rs1, rs2
     - Queues rs2 bits 7:0 as one data token in a row of its own.
   * - custom-0
     - 5
     - OUTCT
     - rs1, rs2
     - Queues the control token rs2 bits 7:0 in a row of its own. A reserved value waits for room like any send, then completes and sends nothing.
   * - custom-1
     - 0
     - IN
     - rd, rs1
     - Takes the next row. A data row gives its untaken tokens packed from bit 0 upwards, with zeros above. A control row gives 0x100 plus the value.
   * - custom-1
     - 1
     - INT
     - rd, rs1
     - Takes the next token. A data token gives its value, a control token 0x100 plus the value. A row is freed when its last token is taken.
   * - custom-1
     - 2
     - TESTCT
     - rd, rs1
     - Writes 1 if the next token is a control token and 0 if it is data. Takes nothing.
   * - custom-1
     - 3
     - GETID
     - rd
     - Writes the node id to bits 23:8 (x in 15:8, y in 23:16) and the thread number to bits 2:0.

A send waits while the channel end's transmit buffer holds eight rows. A receive waits while the channel end has no complete row and no error. A waiting thread keeps its PC on the instruction, is woken when the channel end becomes ready and then issues the instruction again. A channel end that another thread empties or fills in between makes it wait again. Instructions on a channel end that is not allocated act as on an allocated one.

When the error flag of a channel end is set and no complete row remains, receive instructions see a control token ABORT (IN and INT give 0x104, TESTCT gives 1), and IN or INT clears the flag.

Channel ends
------------

The node has 32 channel ends, numbered 0 to 31. Each has a destination, a send credit, eight transmit rows and eight receive rows. A row holds one data word, part of one (one to three data tokens), or one control token. A word always starts a new row.

Transmit. Each send instruction fills one transmit row. The transmit engine sends a channel end's rows in order. It opens a packet with a header to the destination (none when the destination is on this node), sends rows while the credit allows, and closes the packet with PAUSE when the transmit rows run out, when the credit runs out, or after four rows, and with END when it sends an END row. A packet to a link that has sent at least one row also closes with PAUSE when a packet from another link waits for that link, so that link inputs are not held up behind it. A data row that holds fewer than four tokens is followed by ROWEND. Every row costs one credit. The engine keeps the last credit for END. It sends a data row or an application control token only with two or more credits, and END with one or more. A channel end never holds a route without credit, so every route is released within one bounded packet.

Receive. Data tokens that arrive for a channel end fill its open row in byte order. The row closes at its fourth token or at ROWEND. END and application control tokens close any open row and take a row of their own. CREDIT, CREDSET and CREDREQ leave an open row open. A complete row stays until a receive instruction takes it. Each row freed by a receive instruction is owed back to the destination as one credit. Owed credits travel as a CREDIT token right after the header of the channel end's next packet, or in a packet of their own (header, CREDIT n, PAUSE) when no rows wait to be sent.

Credit requests. Every channel end has a one-bit request tag, which is 0 after chip reset and is kept by GETR and FREER. The CREDREQ that SETD sends goes in a packet of its own, and the channel end then waits for credit and ignores CREDIT tokens. It takes a CREDSET only while it waits for credit and only if the CREDSET carries its current tag. Any other CREDSET is ignored, so an answer to an earlier request or a second answer to the same one gives no credit. Because the tag has one bit, a program must not issue a third SETD on a channel end while the answers to two earlier ones can still be on their way. The first answer would then carry the current tag again and set the credit to a count that is out of date.

A channel end that receives CREDREQ forgets its owed credits and replies to its own destination with CREDSET n, carrying the tag of that CREDREQ, where n is its free rows when the reply packet is opened. A CREDREQ that arrives after that gets a reply of its own. A reply waits until the channel end has a destination. A pair of channel ends that send to each other is therefore set up by a SETD on each side, in either order, and can be set up again in the same way after a link reset, without ever giving a sender more credit than the rows free at its receiver.

The configuration end never receives a CREDREQ from a channel end, because SETD to channel end 255 sends none, and it ignores CREDREQ and CREDSET of either tag inside a configuration packet.

A CREDREQ or CREDSET sent into a link that is down is dropped with the rest of its packet, and both channel ends then wait for credit for good. Programs must therefore set a channel up again only once the link is up on both sides. How a program learns that a link is back is left to the system.

ABORT. A channel end that receives ABORT keeps the rows already received, closes an open row and sets its error flag.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two threads receive from one channel end in one cycle
     - Instructions are ordered by their execute cycle. The first takes the row, the second sees the channel end as the first left it.
   * - A token arrives for a channel end in the cycle that a thread receives from it
     - Both happen. The receive sees the rows completed before that cycle. A row that completes in that cycle is seen from the next one.
   * - A send fills a transmit row in the cycle that the engine takes another row of the same channel end
     - Both happen. The engine never reads a row that is still being written.
   * - Both ports of a two-port buffer address one row in one cycle
     - Cannot happen. Receive reads and transmit reads take only complete rows, and writes go only to free or open rows, so the row numbers always differ.
   * - SETD on a channel end whose packet is open
     - SETD waits until the packet has closed (see Channel instructions). Queued rows are sent to the new destination after its CREDSET.
   * - SETD on a channel end that another thread keeps sending on
     - The engine opens a new packet as soon as the last one closes while rows and credit remain, so SETD can wait for as long as the transmit buffer is kept filled. Sends on a channel end must stop before its SETD, which is the case when the sending thread issues the SETD itself.
   * - CREDIT or CREDSET for a channel end in the cycle that its SETD executes
     - The token is ignored.
   * - A credit arrives for a channel end whose packet is open
     - It is added to the open packet's credit at once.
   * - Two inputs of the switch send a header for one output in one cycle
     - Round-robin among the waiting inputs. The loser waits in its input register.
   * - Two inputs send tokens for the local output in one cycle
     - Round-robin token by token. Tokens of different channel ends interleave there.
   * - A memory write from the configuration end and a fetch or load on one bank
     - The write takes a select slot in which no thread issues and reaches its bank in the memory stage like a store, so they never meet.
   * - A load or store and a fetch on one bank in one cycle
     - Select does not pick a thread whose fetch would meet the bank that the memory stage uses in that cycle.
   * - START for a thread that has an instruction in flight
     - START waits until that instruction has left write-back.
   * - Packets from two senders to the configuration end overlap
     - Not supported (see Configuration).
   * - START commands from a thread of the same node, sent back to back to threads that are running
     - Each START may wait up to 8 cycles for its thread, and the configuration unit queues two commands. A third waiting command is lost, so a local loader must not send more than two STARTs within 16 cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 8 periods of ``link_clk`` (160 ns) with both clocks running
     - Resets the whole chip. Link outputs go to the reset line state at the next token boundary. Configuration is lost.
   * - Link disable (its SET_LINKS bit 0)
     - The link must stay disabled for at least 8 periods of ``link_clk``
     - Holds both halves of that port in reset. Its input buffer is emptied and its credits are cleared. A packet that was passing in from it ends with ABORT, and tokens routed to it are dropped up to their packet end.
   * - Neighbour reset (reset line state on the input)
     - 7 cycles of ``link_clk`` (4 are enough for the loss to be seen)
     - The link is down. Own transmitter credit is cleared, the packet passing in from the link ends with ABORT, and tokens routed to the link are dropped up to their packet end.

A neighbour reset must last 7 cycles of the reset line state to keep link credit exact. The chip can still grant an entry in the cycle before it finds the link down, on the fourth sample, and then forgets that grant, and a port of this part leaving reset counts grants from one cycle before it drives its first idle cycle. A token that the chip starts on the edge on which it finds the link down can also reach a neighbour that has just left reset, which stores it against its new grants. After 4 to 6 cycles a neighbour of this part can therefore hold one or two credits more than the chip's buffer has free entries (``make link-credit-reset``). The part's own resets drive the reset line state for longer: ``rst_n`` of 8 periods for at least 9 cycles and a link disable of 8 periods for at least 7.

After ``rst_n`` rises, each link output leaves the reset line state with its first idle cycle on a rising edge of ``link_clk`` that comes more than 2 ``core_clk`` periods plus 2 ``link_clk`` periods after the release, and at most 3 of each after it (60 to 90 ns at 100 and 50 MHz), because the release passes the two-flop synchronizer of each domain. In ``test_mode``, where ``rst_n`` drives the resets directly and the links run on ``core_clk``, that edge comes within 4 ``core_clk`` periods.

A port in reset grants no credit and ignores its inputs, so no port accepts a transfer while the logic behind it is in reset. Channels whose packets crossed a link that was reset must be set up again with SETD on both sides.

Throughput and latency
----------------------

Each link carries one token every two ``link_clk`` cycles (four ``core_clk`` cycles) in each direction, all four links at once. The local input and the local output of the switch move one token per core cycle each.

A data token that completes a row for a waiting thread reaches that thread's first issue 6 core cycles after it becomes visible in the link input buffer (the synchronized write pointer shows it), and within 10 core cycles in every case without contention.
