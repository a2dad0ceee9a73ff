Kittiwake-CLN protocol models
=============================

The link and channel protocol is checked in three Murphi models before its RTL is relied on. The link model follows messages between two nodes at the level of tokens and packets. The pass-through model follows one packet path across a node, with the clock crossing of the output link's transmit queue. The pipeline model follows the channel-end unit and its local-in interface to the switch cycle by cycle. Both are run by ``make model`` with the Debian ``rumur`` package and four verifier threads. The generated C is compiled with ``-O2 -mcx16``, and each run is limited to 300 s. Verifiers, logs and run times are written to ``build/model``.

Each model is run in a few configurations that must pass. Each negative configuration puts back one rule that was removed to fix a counterexample (see Counterexamples and fixes). A negative run passes only when the verifier stops with an error that carries the expected message, so every check is seen to fail at least once. A run that times out or crashes counts as a failure in both cases. The configurations are set by constants at the top of each model, which the Makefile changes with ``sed`` and checks with ``grep``.

Link model
----------

``model/link_protocol.m`` holds two nodes, A and B, joined by one link each way. Each node has two channel ends, a link port and a switch reduced to its link output and local out. Channel end e of A is paired with channel end e of B. Stream 0 sends from A.0 to B.0 and stream 1 from B.1 to A.1, so both directions carry data for one stream and credit packets for the other.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Chip
   * - ``ROWS`` (receive rows per channel end)
     - 2
     - 8
   * - ``TX_ROWS`` (transmit rows per channel end)
     - 1
     - 8
   * - ``BUFFER`` (link input buffer entries)
     - 2
     - 256
   * - ``PACKET_ROWS`` (rows before PAUSE)
     - 2
     - 4
   * - ``MESSAGE`` (data rows sent before END)
     - 2
     - any
   * - ``RESETS`` (port resets in one run)
     - 0, or 1 in the reset run
     - any
   * - ``STREAMS``
     - 2, or 1 in the reset run
     - 32 channel ends

A message of two data rows and END needs three rows at a receiver that has two, so every stream must pause and wait for credit. Each program starts with SETD, the sender queues its rows and END with OUT and OUTCT, and the receiver takes rows with IN in any cycle. A data row carries a sequence number, and the header carries the channel end.

The transmit engine sends a header, a CREDIT token when credits are owed, rows while its credit allows, and PAUSE or END. It sends a data row with two or more credits and END with one. A credit request packet (header, CREDREQ, PAUSE) goes first, a reply packet (header, CREDSET, PAUSE) second and data or credit packets last. The switch output register and the transmit FIFO are one slot. A port in reset, a receiver that finds the link down and a receiver that samples idle again are separate rules, so a reset can start between any two other steps. A port leaves reset only after the neighbour has found the link down, which stands for the minimum reset length.

Every channel end holds a one-bit request tag, 0 after reset. SETD toggles it, and the CREDREQ it sends carries the new value. A CREDREQ that arrives sets the reply flag and records its tag. The reply flag is cleared and its tag taken when the reply packet's header is sent, and the CREDSET carries that tag. A CREDSET is taken only while the channel end waits for credit and the tag matches that of the channel end. Any other CREDSET is ignored.

A token that a state does not expect stops the run with an error: a token outside a packet, a header inside one, a row at a full channel end, a token without link credit, and credit above the receiver's rows.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - An open packet holds its own output, and an output is held only by an open packet
     - invariants
   * - A route is never held waiting for credit
     - invariant that an open packet always has a next token
   * - Credit safety: sender credit plus rows in flight plus rows held at the receiver never exceed ``ROWS``
     - invariant, also after a reset and a new SETD on both sides
   * - Link credit: the transmitter's credit never exceeds the receiver's grants, and entries held plus grants never exceed ``BUFFER``
     - invariant
   * - Data: every row taken is the next one sent, with no loss or repeat, up to the first reset
     - assertion in IN
   * - Every message arrives whole when no reset happened
     - invariant at rest
   * - No deadlock: some rule is enabled unless everything is idle
     - ``--deadlock-detection stuck`` with a rule enabled only at rest
   * - Traffic can always complete: from every state a state at rest is reachable
     - ``liveness``

A state at rest has both links up, every buffer, register and route empty, no owed credit, request or reply, every program set up and every sender finished.

Two streams with a reset did not finish within 600 s (over 66 million states), so the model is cut. Resets are checked with one stream, which still sends data one way and credit packets the other way. Two streams meeting on one link are checked without a reset.

Pass-through model
------------------

``model/link_pass_through.m`` holds three nodes in a line. Source node W sends packets on link N of the middle node, which routes every packet to its link S, and sink node E takes them from link S. W and E reset their ports independently, so the loss of link N, the loss of link S and the return of each link interleave with every other step. Only link S of the middle node is modelled at the level of DR-29 (see Design review): the switch output on ``core_clk`` with its view of the link through the synchronizer of ``link_up``, the transmit queue, whose write pointer crosses to ``link_clk`` one entry at a time, the transmitter, its flush and link credit, and the flush handshake between the two sides.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Chip
   * - ``PACKETS`` (packets sent by W)
     - 2
     - any
   * - ``QUEUE`` (transmit queue entries)
     - 2
     - 8
   * - ``BUFFER`` (link input buffer entries)
     - 2
     - 256
   * - ``SOURCE_RESETS``, ``SINK_RESETS`` (port resets of W and E)
     - 1, or 2 each in the repeat run
     - any

A packet is a header, a CREDIT and END, and the header carries the packet number. A packet cut by a reset of W is not sent again, and W goes on with the next one. The switch output register holds one token, so the queue holds one more than the register. The middle node's switch input closes a packet cut by the loss of link N with ABORT towards link S. The switch output drops every token while the core sees link S down, and drops the rest of a packet that held the output then (``cut``) up to its END or ABORT.

Link S follows the rule of the RTL fix for DR-29 in ``link_transmitter``, and the model uses its signal names.

* The core holds the transmit queue (``held``) while it sees the link down (``down``), while a flush is wanted (``flush_wanted``) and while its flush request differs from the done flag it has seen (``flush_done_core``).
* In a core cycle with ``down`` or ``flush_wanted`` in which the request equals the done flag, the core toggles the request and clears ``flush_wanted``. Any other cycle with ``down`` sets ``flush_wanted``. The request is therefore toggled in the first core cycle after the chip reset.
* The link side flushes every visible entry while the link is lost (``lost``) and while a request arrives (``request_link`` differs from ``flush_done``). An arriving request is copied into ``flush_done``, which crosses back to the core.
* ``stale`` is set while the link is lost and cleared by a link cycle in which the link is up and a request arrives. No token is started while ``stale`` is set or the link side flushes.
* Link credit is cleared only while the link is lost, and never by the flush of a request.

The model takes ``request_link`` and ``flush_done`` in one step. The rule that the model passed before the RTL fix, in which the link side toggles a loss flag and waits for the request that copies it, is kept as the setting ``LOSS_FLAG`` for the L11 run. It still passes (65,995 states).

Timing of link S
~~~~~~~~~~~~~~~~

The untimed model of the RTL's rule fails (L12), and the trace depends on orders that the register stages of the RTL exclude. The stages are listed below with ``link_clk`` at 50 MHz (20 ns) and ``core_clk`` at 100 MHz (10 ns). A delay counts the edges of the receiving clock after the edge that changes the source, and the worst phase puts that edge just after an edge of the receiving clock.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Delay
   * - ``link_up`` to ``down``
     - ``u_up_sync``, two ``core_clk`` flops
     - 2nd ``core_clk`` edge, 3rd with a metastable first flop (at most 30 ns)
   * - ``flush_request`` to ``request_link``
     - ``u_request_sync``, two ``link_clk`` flops
     - 2nd ``link_clk`` edge, 3rd with a metastable first flop (at most 60 ns)
   * - ``request_link`` to ``flush_done``
     - one ``link_clk`` flop
     - next ``link_clk`` edge (20 ns)
   * - ``flush_done`` to ``flush_done_core``
     - ``u_done_sync``, two ``core_clk`` flops
     - 2nd ``core_clk`` edge, more than 10 ns
   * - reset line state to ``link_up`` low
     - pin registers, ``reset_count``
     - 4 ``link_clk`` cycles of reset line state after ``link_up`` rose
   * - ``link_up`` low to high
     - ``link_up``
     - at least 1 ``link_clk`` cycle

A flush done taken after a loss began cannot release the queue before the core sees that loss. Let ``link_up`` fall at link edge L. ``down`` is high from the 2nd core edge after L (3rd with metastability), so the queue takes no write from the 3rd core edge (4th) on. A request that arrives on or after L toggles ``flush_done`` at L + 20 ns at the earliest. The first core edge after that is at least the 3rd after L, ``flush_done_core`` changes at the 4th, and ``held`` can fall for a write at the 5th. The core therefore sees the loss one core cycle before the done, also at the worst phase with a metastable ``u_up_sync``. The model holds the rule "flush done reaches the core" until the core has seen a loss that began before the request crossed (``DOWN_BEATS_DONE``).

A request toggled on ``down`` is taken before a later loss ends. With ``link_up`` rising at link edge R, ``down`` is still seen at most 2 core cycles after R, so the request toggles no later than R + 20 ns. It reaches ``request_link`` by R + 60 ns (R + 80 ns with metastability) and ``flush_done`` one link cycle later. A new loss needs ``link_up`` high for 4 link cycles, so it begins at R + 80 ns and ends at R + 100 ns at the earliest. In the worst case the request arrives on the edge that begins the loss and is taken in a cycle with ``lost`` high, so it never clears ``stale`` after the loss. This fact is not in the model. The fixed configuration passes without it because ``DOWN_BEATS_DONE`` already removes the trace of L12, and a guard that no run needs would only narrow the model. Note that it does not hold for a request toggled on ``flush_wanted`` a round trip later, after ``down`` has fallen, and a whole loss can pass while such a request crosses.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - E sees a header first and the tokens of a packet in order, so a token of a packet cut before its reset is reported
     - errors (token outside a packet, header inside a packet, token out of order)
   * - Packets reach E in order and never twice
     - error
   * - A token written after the core saw the link come back, with no loss since, is never flushed
     - error at every flush
   * - Link credit: while both receivers of a link are up, the transmitter's credit equals the receiver's unused grants, so no grant is lost
     - invariant for links N and S
   * - Output S is held exactly while a packet from link N is open, only a held output is cut, and an output that drops tokens holds none
     - invariants
   * - Every packet arrives whole when no reset happened
     - invariant at rest
   * - No deadlock and traffic can always complete
     - ``--deadlock-detection stuck`` and ``liveness``, as in the link model

At rest every link is up, every buffer, register and queue is empty, the handshake is settled and W has sent all packets.

Pipeline model
--------------

``model/channel_end_pipeline.m`` steps the channel-end unit one ``core_clk`` cycle per rule firing. The parameters of the rule are the inputs of the cycle: the channel instruction in EXE, the token on local out, a step of the far receiver and the switch's local-in flags. Every next-state value is computed from the values at the start of the cycle, as the RTL computes it from its registers.

The unit has two channel ends with two receive and two transmit rows each, one open-packet register (``SLOTS`` is 4 in the chip) and a packet row limit of 2 (4 in the chip). Thread 0 receives on channel end 0 from a far sender, and thread 1 sends on channel end 1 to a far receiver. Both destinations lie behind one link output. The far ends are counters that follow the protocol. The far sender holds credit, sends a row only with credit, and may send SETD (a CREDREQ to channel end 0). The far receiver holds rows, frees them, returns owed credits with CREDIT and forgets them when a CREDREQ arrives. It answers with a CREDSET that carries its free rows and the tag of the latest request. One answer can be on its way at a time, and no CREDIT passes it.

Pipeline side
~~~~~~~~~~~~~

A channel instruction in EXE completes or waits on registered ready bits. A completing request updates the pointers and counts at the end of EXE and reads or writes its buffer row in MEM, and the thread is eligible again after WB. A waiting thread's wake flag is the registered value of waiting AND ready. SETD completes only while its channel end has no open-packet register and is not in the registered pick. It sets credit wait and the credit request, clears the pending credit and toggles the tag in EXE, and clears the base credit in ``u_destination_table`` in MEM. A CREDIT or CREDSET that arrives in the EXE cycle of SETD is ignored.

Transmit engine
~~~~~~~~~~~~~~~

The engine opens a channel end through a registered pick and a table read, and the register then passes through the phases of ``channel_end_slot``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - pick
     - The next channel end is chosen round-robin among the candidates and registered. A candidate has no open register and has a credit request, a reply, owed credits outside credit wait, or a first row that its credit allows. The credit is judged from the registered credit level beside the table and the pending credit. A channel end whose last link is claimed or held by local in is skipped, and a pick that becomes so is dropped.
   * - issue
     - The table row is read when the register is free, the table port is idle (no SETD in MEM, no write-back) and no SETD is in EXE.
   * - LOAD
     - The packet contents are decided: CREDREQ with the channel end's tag, CREDSET with the free rows, the owed count as a snapshot and the reply tag, or CREDIT with the owed count. The register's credit is the pending credit plus any credit that arrives in this cycle, and pending is cleared. The table's base credit is latched unless a CREDSET voided it.
   * - ROUTE
     - The base is added to the credit. A packet that can carry no control token and no first row goes to write-back without a token.
   * - HEADER_X, HEADER_Y, HEADER_END, CONTROL, ROWS
     - One token is loaded into the local-in offer register per accepted cycle. Rows are fetched on port B into a two-entry row buffer a cycle ahead of use. The packet closes with PAUSE when rows or credit run out or after ``PACKET_ROWS`` rows, and with END after an END row.
   * - WRITEBACK
     - The credit is written back to the table when the port is free of a SETD write. Credits go to the register up to that cycle and to the pending credit from it on.

The engine loads the offer register only with a token that its output will take. The output register must be empty (``local_in_room``), the offer register must not already hold a token for that output, and a first token also needs ``local_in_free``. The switch takes the offer register in the next cycle, and the effect of the taken token on its channel end is applied in that cycle. A sent row retires its transmit row and count, and a sent CREDIT or CREDSET subtracts its snapshot from the owed count, except when a CREDREQ arrived in the cycle the token was loaded. The switch's flags are free inputs of each cycle, constrained only so that ``local_in_free`` is clear while local in holds the output. They therefore cover every stall the switch can give. The far ends see a token in the cycle the switch takes it.

.. list-table::
   :header-rows: 1

   * - State held
     - Model
   * - per channel end
     - transmit and receive pointers and counts, END flag per transmit row, owed count, pending credit and its override flag, credit wait, credit request, reply and reply tag, request tag, last-link-known flag
   * - ``u_destination_table``
     - base credit, and the registered credit level beside it, which SETD clears in EXE before the table write in MEM
   * - ``u_transmit_buffer``
     - sequence number of each row, written in MEM
   * - open-packet register
     - phase, channel end, credit, latched base, control token, count, tag and snapshot, rows enabled, rows left, fetch pointer, rows sent, first-token flag, current and next row, fetch in flight
   * - local in
     - offer register (token, first mark, channel end, retire and credit-sent effects, snapshot), registered pick and its round-robin pointer, whether local in holds the output
   * - per thread
     - eligible, in flight or waiting, wait kind, wake flag

Configurations
~~~~~~~~~~~~~~

With SETD and END rows together the checker had passed 7 million states after 300 s without finishing, so the model is run in three cuts.

.. list-table::
   :header-rows: 1

   * - Run
     - Credit requests
     - Rows on channel end 1
   * - ``channel_end_pipeline``
     - SETD on channel end 1, answered by the far receiver
     - data
   * - ``channel_end_pipeline_reply``
     - SETD at the far sender, answered by channel end 0
     - data
   * - ``channel_end_pipeline_end_rows``
     - none
     - data and OUTCT END

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - A waiting thread whose channel end is ready is woken within two cycles
     - assertion
   * - Send credit held in the register, the pending credit and the table (with its override) equals the credit the far receiver has granted minus rows sent
     - invariant, skipped only while a SETD is in MEM
   * - Credit safety: send credit plus rows in local in plus rows held at the far receiver never exceed ``ROWS``
     - invariant, and an error when a row reaches a full far receiver
   * - No credit is lost: outside credit wait, send credit plus rows in local in plus rows held and owed at the far receiver equal ``ROWS``
     - invariant
   * - Receive credit safety: the far sender's credit plus rows held never exceed ``ROWS``, and a row never arrives at a full channel end
     - invariant and error
   * - No receive credit is lost: outside the far sender's credit wait, its credit plus rows held plus owed equal ``ROWS``
     - invariant
   * - Data: every row reaches the far receiver in order, by a sequence number that alternates
     - assertion
   * - Ownership: a first token from local in finds its output free, and every other token finds it held by its own packet
     - assertions
   * - Both ports of a two-port buffer are never on one row in one cycle
     - assertion for each buffer
   * - No stuck state
     - ``--deadlock-detection stuck``

Runs
----

All runs come from one ``make model``. Times are the verifier's wall time. The states of a negative run depend on the thread timing and vary between runs.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``link_protocol``
     - 1,845,634
     - 8,456,445
     - 50 s
     - no error
   * - ``link_protocol_reset``
     - 2,548,421
     - 12,291,904
     - 74 s
     - no error
   * - ``link_pass_through``
     - 258,812
     - 996,766
     - 2.0 s
     - no error
   * - ``link_pass_through_repeat``
     - 1,458,096
     - 6,235,446
     - 12 s
     - no error
   * - ``channel_end_pipeline``
     - 1,835,476
     - 20,290,819
     - 75 s
     - no error
   * - ``channel_end_pipeline_reply``
     - 1,275,200
     - 11,624,548
     - 48 s
     - no error
   * - ``channel_end_pipeline_end_rows``
     - 1,591,014
     - 16,807,427
     - 63 s
     - no error

.. list-table::
   :header-rows: 1

   * - Negative run
     - Restores
     - Message
     - States
     - Rules fired
     - Time
   * - ``link_protocol_no_pause``
     - L8
     - a route is never held waiting for credit
     - 258,554
     - 1,212,558
     - 2.2 s
   * - ``link_protocol_stale_buffer`` (reset run)
     - L1
     - token outside a packet
     - 3,349
     - 8,750
     - below 1 s
   * - ``link_protocol_header_to_down_link``
     - L2
     - deadlock
     - 117,028
     - 497,322
     - below 1 s
   * - ``link_protocol_stale_output`` (reset run)
     - L3
     - token outside a packet
     - 11,344
     - 33,277
     - below 1 s
   * - ``link_protocol_no_tag`` (reset run)
     - L4
     - deadlock
     - 1,475,015
     - 6,601,718
     - 11 s
   * - ``link_protocol_setd_waits_for_rows`` (reset run)
     - L5
     - deadlock
     - 32,999
     - 114,258
     - below 1 s
   * - ``link_protocol_owed_cleared_by_credreq`` (reset run)
     - L6
     - send credit above the receiver's rows
     - 188,464
     - 711,704
     - 1.2 s
   * - ``link_protocol_reply_taken_at_credset`` (reset run)
     - L7
     - deadlock
     - 1,659,377
     - 7,625,656
     - 12 s
   * - ``link_pass_through_no_handshake``
     - L9
     - token outside a packet, or header inside a packet
     - 4,368
     - 12,834
     - below 1 s
   * - ``link_pass_through_draft``
     - L10
     - token outside a packet, or header inside a packet
     - 9,865
     - 31,230
     - below 1 s
   * - ``link_pass_through_answer_at_once`` (two resets of E)
     - L11
     - a token written after the link came back was flushed
     - 12,098
     - 36,785
     - below 1 s
   * - ``link_pass_through_writes_before_done``
     - the wait for the done flag
     - a token written after the link came back was flushed
     - 2,669
     - 7,246
     - below 1 s
   * - ``link_pass_through_flush_clears_credit``
     - credit kept by the handshake's flush
     - link S credit equals the sink's grants
     - 274
     - 532
     - below 1 s
   * - ``link_pass_through_request_overtakes``
     - the crossing order (see Decisions)
     - token outside a packet, or header inside a packet
     - 48,807
     - 164,516
     - below 1 s
   * - ``link_pass_through_done_overtakes_down``
     - L12, the order of ``down`` and the done (see Timing of link S)
     - header inside a packet
     - 59,422
     - 205,789
     - below 1 s
   * - ``channel_end_pipeline_writeback_credit``
     - P1
     - send credit matches the flops and the table
     - 2,851
     - 14,160
     - below 1 s
   * - ``channel_end_pipeline_setd_credset``
     - P3
     - send credit conserved
     - 559,992
     - 4,867,455
     - 17 s
   * - ``channel_end_pipeline_unwritten_row``
     - P4
     - both ports of the transmit buffer on one row
     - 567
     - 2,562
     - below 1 s
   * - ``channel_end_pipeline_overwrite_at_load`` (END rows)
     - P5
     - send credit matches the flops and the table
     - 15,378
     - 96,491
     - below 1 s
   * - ``channel_end_pipeline_no_tag``
     - P6
     - send credit conserved
     - 582,620
     - 5,046,136
     - 18 s
   * - ``channel_end_pipeline_reply_tag_at_header``
     - P7
     - receive credit conserved
     - 23,179
     - 137,095
     - below 1 s
   * - ``channel_end_pipeline_third_request``
     - P8
     - send credit conserved
     - 856,890
     - 8,313,036
     - 30 s
   * - ``channel_end_pipeline_reply_third_request``
     - P8 at the reply side
     - receive credit conserved
     - 32,743
     - 202,219
     - below 1 s

A whole ``make model`` with four threads took 14 minutes, of which the verifiers ran for about 7 and the rest was spent generating and compiling 30 verifiers. Every run passed. ``link_protocol_stale_output`` depends on the thread timing and stops on "header or ABORT inside a packet" instead of "token outside a packet" in about half of the runs, which then fail. The message of the first three negative pass-through runs depends on whether the first stale token is the cut packet's header (see L9), so the Makefile accepts either.

The RTL's rule was also run outside ``make model`` in the following configurations, each without error.

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Time
   * - three packets
     - 673,682
     - 5.8 s
   * - three queue entries
     - 333,304
     - 2.6 s
   * - three input buffer entries
     - 369,530
     - 3.7 s
   * - three packets, two resets of each neighbour
     - 4,164,138
     - 44 s
   * - three resets of E
     - 1,265,486
     - 10 s

Counterexamples and fixes
-------------------------

The sequences are traces from the checker. Each becomes a directed test, and each fix is in the model.

Link model
~~~~~~~~~~

L1, packet tail read as a header. A.0 sends SETD, and HDR and CREDREQ reach B's input buffer. B's switch takes HDR. A's port is reset and B's receiver finds the link down, so B.0 gets ABORT. B's switch then takes CREDREQ from its buffer as a token outside a packet. Fix: a receiver that finds the link down empties its input buffer, as a disabled port does.

L2, credit requests lost into a down link. The programs run before the links are up. The channel ends send SETD while the links are down, and their CREDREQ packets are dropped at the down outputs. The links come up and every channel end waits for CREDSET without end. Fix: local in does not accept a header for an output whose link is down, and the packet waits until the link is up. A packet already open when the link goes down is still dropped up to its end. The negative run uses the configuration without a reset, because in the reset run the programs set their channels up again after the reset and recover.

L3, stale token in the output register. B.0 sends SETD. HDR reaches A, and CREDREQ waits in B's output register without link credit. A's port is reset, and B finds the link down but keeps CREDREQ. After the link comes up, B transmits CREDREQ and A's switch sees a token outside a packet. Fix: a port whose receiver finds the link down also empties its output register and transmit FIFO.

L4, an old answer taken for a new request. Without any check, B.1 sends SETD twice around a reset, A.1 answers both CREDREQ with CREDSET 2, and B.1 takes the second after it has sent a row, so credit plus rows held reaches 3. With CREDSET taken only during credit wait but no tag (``link_protocol_no_tag``), A.0 sends SETD again after a reset while the answer to its first request is still on its way. It takes that answer, stops waiting and sends a row. B.0 takes the row, and the freed row's credit goes into B.0's answer to the second request, which clears the owed count and which A.0 ignores because it no longer waits. A.0 is left with one credit and a data row, and the checker reports a deadlock. Fix: the request tag described under Link model.

L5, SETD blocked by its own rows. A.0 sends SETD, and its CREDREQ packet is open when A's port is reset. A.0 queues a row with OUT. After the link is up, A.0 waits for a CREDSET that will not come, and SETD waits for the transmit side to become idle, which needs credit. Fix: SETD waits only until the channel end has no open packet. Queued rows stay and are sent to the new destination after its CREDSET.

L6, owed credit counted twice. After a reset, A.0 sends SETD and its CREDREQ reaches B.0, which holds one unread row and forgets its owed credits. The program on B.0 then takes the row (owed 1). B.0 replies CREDSET 2, which includes the freed row, and then sends CREDIT 1, so A.0 holds 3 credits for 2 rows. Fix: owed credits are cleared in the cycle the CREDSET is sent, when its count is taken, and not when CREDREQ arrives.

L7, reply put into a packet that is being dropped. B.0 opens a reply packet for A.0's first CREDREQ. A's port is reset, and B keeps dropping that packet up to its end. After the link is up, A.0 sends SETD again, and the new CREDREQ reaches B.0 while the old reply packet is still open. B.0 puts the new CREDSET into the dropped packet and clears its reply flag, so A.0 waits for credit without end. Fix: the reply flag is cleared when the reply packet's header is sent, and the CREDSET carries the tag taken then. A CREDREQ that arrives after that header sets up a new reply.

L8, the deadlock of DR-1 (see Design review). With data packets closed only by END (``link_protocol_no_pause``), A.0 holds A's output with one credit and a row queued, and B.1 holds B's output in the same state. B.0 and A.1 each owe one credit, but their credit packets need the outputs that A.0 and B.1 hold. The route invariant fails first. In a separate run with that invariant removed, which ``make model`` does not repeat, the checker reported the deadlock at 759,286 states. PAUSE after the credit runs out removes it.

L9, the DR-29 fault (``link_pass_through_no_handshake``). W sends a header and a CREDIT, and the middle node passes the header into its transmit queue, from where it crosses and is sent to E. E is reset, and the middle node's receiver finds link S down and flushes the queue. The switch then passes the CREDIT and writes it into the queue, because its core has not yet seen the loss. E leaves reset, the link comes back, and the CREDIT's write pointer crosses only then, so no flush covers it. E grants credit and receives the CREDIT as a token outside a packet. With a reset of W before that of E, the token in the queue is the ABORT of the cut packet. When the stale token is the header, E reports a header inside a packet at the next packet. This is the rule of the frozen RTL, in which only entries that cross while the link is down are flushed.

L10, the first draft fix (``link_pass_through_draft``). With the flush request raised by the core on ``down`` and neither ``stale`` nor ``flush_wanted``, the checker finds the trace of L9 unchanged. The CREDIT is written before the core sees the loss, crosses after the link is back and is sent as soon as E grants credit, which can happen before the core has raised the request and before the request reaches the link side. The register stages of the RTL with the draft allow the same order. For a loss in which ``link_up`` is low for one link cycle (a reset line state of four cycles, the shortest that the receiver sees), a token written in the first core cycle after ``link_up`` falls is visible on the link side 40 ns after the fall, and E's first grant is counted at 40 ns too. The request, toggled 20 to 30 ns after the fall, is visible at 60 ns at the earliest, so the token is started 20 ns before the flush. For a loss of two link cycles the first grant and the request arrive on the same edge at the least path delays, and the token is sent when the request's path uses part of the 10 ns allowed. This timing was read from the RTL and has not been simulated. Fix: the link side starts no token from the loss until a request arrives with the link up (``stale``), and a loss seen while a request is out asks again once it is answered (``flush_wanted``).

L11, two losses in one handshake (``link_pass_through_answer_at_once``). In a separate run, which ``make model`` does not repeat, a link side that waits from the loss for the next request of the draft failed too. The request raised after the chip reset was still on its way when link S was lost, arrived after the loss and ended the wait, and the core then wrote a CREDIT before it saw the loss. The request therefore carries the loss flag. In the negative run the core copies the flag as soon as it sees a loss. Link S is lost, the core sets its request to 1, and the link is lost again before the request crosses, which sets the flag back to 0. The core sees the second loss and sets the request back to 0, which equals the done flag, so it writes the next packet's header. The header becomes visible while the link side still waits for a request of 0 and is flushed. Fix: the core answers a loss only when its previous request has been answered.

L12, the done ahead of ``down`` (``link_pass_through_done_overtakes_down``). Without the timing of the synchronizers the RTL's rule fails with a header inside a packet. After the chip reset the core toggles the request a second time on ``flush_wanted``, once the first is answered and the core has seen link S up. A header from W waits in the switch output register. E is reset, and link S is lost and comes back before the second request crosses. The request then clears ``stale``, and its done reaches the core before the core has seen the loss, so the header is written to the queue. The core then sees the loss and raises a new request, but the header crosses and E grants credit before that request arrives. E receives the header, and the next packet's header follows it. By Timing of link S the core sees the loss a core cycle before such a done, and the header is not written. The RTL needs no change, and the model holds the done until the core has seen the loss.

The other three negative pass-through runs show that their checks can fail. In ``link_pass_through_writes_before_done`` the core writes a header once it sees the link up, before the done flag returns, and the header crosses while the link side waits and is flushed. In ``link_pass_through_flush_clears_credit`` E grants two entries after the link is back, and the request that arrives next clears them. In ``link_pass_through_request_overtakes`` the ABORT of a packet cut at link N is written before the core sees the loss of link S, the request crosses ahead of its write pointer, and the ABORT is sent after the link is back.

Pipeline model
~~~~~~~~~~~~~~

P1, credit lost at the write-back. Channel end 1 sends a row, and its packet closes with one credit. In the write-back cycle a CREDIT arrives, is added to the register that is being released, and the table receives the old value. Fix: a credit goes to the open-packet register until the cycle its write-back is granted, and to the pending credit from that cycle on. While the write-back waits for the table port behind a SETD, the register keeps taking credits and writes them back.

P2, credit of the old destination kept across SETD. Channel end 1 closes a packet with base credit 1. SETD is in EXE in the cycle a CREDIT arrives. SETD clears the pending credit, but credit wait is not yet set, so the credit is added to pending. The next request packet opens with credit 1, and CREDSET 2 then yields 3. Fix: a CREDIT for a channel end in the EXE cycle of its SETD is ignored. In the present model the far receiver is also the new destination, and a CREDSET voids the base and pending credit through the override flag. The model therefore no longer shows the difference, and the fix has no negative run.

P3, answer to an earlier request in the SETD cycle (``channel_end_pipeline_setd_credset``). Channel end 1 sends a row, sends SETD and then a second SETD. The far receiver, which still holds the row, answers the first request with CREDSET 1, and the answer arrives in the EXE cycle of the second SETD. The tag in the flops is still that of the first request, so the answer matches, clears credit wait and sets the credit to 1. The far receiver then frees the row and forgets its owed credit when the second CREDREQ arrives, and its CREDSET 2 is ignored because the channel end no longer waits. One credit is lost. Fix: a CREDSET for a channel end in the EXE cycle of its SETD is ignored, because the tag is compared before SETD toggles it.

P4, transmit row read while it is written (``channel_end_pipeline_unwritten_row``). OUT on channel end 1 completes in EXE and raises the count of rows left in the open register. In the next cycle its write is in MEM on port A, and the engine, which sees the count, fetches the same row on port B. Fix: a fetch waits one cycle when MEM writes the row it would read, as in the RTL.

P5, credit lost at the register load (``channel_end_pipeline_overwrite_at_load``). Channel end 1 holds one credit and an END row and is opened. A CREDIT arrives in the LOAD cycle and goes to the register, which is then loaded with the pending credit alone. Fix: the load adds the pending credit, and ROUTE the base, to what the register has taken since it was opened. With two rows and data rows only, no credit can arrive while a packet of channel end 1 is open, which is why this run needs END rows.

P6, old answer taken during credit wait (``channel_end_pipeline_no_tag``). This is L4 in the unit. Channel end 1 sends a row and then SETD twice. The far receiver answers the first request with CREDSET 1 while it holds the row, then frees the row and forgets its owed credit when the second CREDREQ arrives. The first answer arrives while channel end 1 waits for the second, is taken, and the second answer is ignored. One credit is lost. Fix: the tag comparison.

P7, reply tag taken at the header (``channel_end_pipeline_reply_tag_at_header``). The far sender sends SETD while channel end 0 holds a row. Channel end 0 is opened and reads CREDSET 1 in LOAD, and the row is taken in the same cycle. A second CREDREQ arrives before the header is sent, clears the owed count and sets the reply flag again. If the header then takes the new tag, the far sender takes CREDSET 1 for its second request and ignores the correct second reply, so one credit is lost. Fix: the reply tag is taken in the LOAD cycle with the count and the owed snapshot, where the RTL clears the reply flag. The link model decides the packet contents at the header, so there the header is the same step.

P8, the one-bit tag wraps (``channel_end_pipeline_third_request`` and ``channel_end_pipeline_reply_third_request``). A channel end sends SETD three times before the first answer arrives. The third request has the first request's tag, so the first answer is taken and every later one ignored. Because no row is sent during credit wait, the count of the first answer is never above the free rows and the credit safety checks hold. Credit freed since then is lost, however. The models therefore limit the unanswered requests per channel end (``REQUESTS``, see Decisions), and the negative runs allow three.

Decisions
---------

The models settle the following points, which the specification leaves open:

* A row is one token, and the header is one token in the link model and three in the pipeline model. ROWEND, partly filled rows, control rows other than END and application control tokens are not modelled.
* The engine opens a data packet only when it can send its first row or owes credits. Credit requests and replies go first, each in a packet of its own (see Link model).
* A port in reset also empties its transmit FIFO. Credit pulses sent before the reset line state are counted before the neighbour finds the link down. The specification already requires this, since all lines change on one edge. The model grants all free entries in one step.
* Programs set their channels up again once the link is up on both sides after a reset, because a CREDREQ sent just before the neighbour finds the link down is lost. How a program learns that the link is back is left to the system.
* A program has at most two unanswered credit requests on one channel end (``REQUESTS``). With a one-bit tag a third request can be answered by the first answer (P8).
* The reply tag is taken in the step that clears the reply flag, which is the header in the link model and the LOAD cycle in the unit, when the table row returns.
* In the pipeline model a woken thread is eligible in the next cycle and may issue in any later cycle, which covers the four stages from SEL to EXE.
* In the pass-through model a flush request never reaches the link side ahead of the write pointer of a token written before it (``REQUEST_FOLLOWS_WRITES``). ``held`` is high in every cycle that toggles the request, so the request changes at least one core cycle after the last write, and both cross through two ``link_clk`` flops. Note that the functional constraints allow 10 ns from ``core_clk`` to ``link_clk``, which equals that separation, so the order has no margin in the constraints. A token written after the request may cross ahead of it.
* Link S is lost only after the middle node's core has seen it up, because the receiver must sample the reset line state four times first, which is longer than the synchronizer.
* E's grants after its reset reach the middle node only after the middle node's receiver has found the link up. By the register stages the first grant is counted one link cycle after that.
* The loss of link N, the skipping of its input buffer and the ABORT of the packet passing from it are one step, and the core sees the loss flag and ``link_up`` of link S in one step.
* W starts once the middle node's core has seen link S up, because packets routed to a link that is down are dropped.
* The core sees a loss before a flush done taken after the loss began (``DOWN_BEATS_DONE``, see Timing of link S).

Not checked
-----------

* Two streams and a link reset in one run, and more than one reset in a run.
* Data order after a reset. Only credit safety, ownership, protocol errors, deadlock and liveness are checked then.
* The configuration end, channel end 255, routing through a third node, the round-robin order among several open-packet registers and switch inputs, and ABORT ordering against rows already received.
* In the pipeline model: more than one open-packet register and the claims they raise against each other, more than one link output, packets to this node and ``local_in_turn``, configuration credits, GETR, FREER, receive from two threads on one channel end, ABORT and the error flag, and ROWEND. Requests on both sides together and END rows together with SETD were cut to limit the state count.
* In the pipeline model, liveness. A run with a liveness property had not finished its proof after 300 s. Stuck states are checked, but with the switch's flags as free inputs the unit is never stuck, so a starved channel end or a lost credit that a later SETD repairs is not reported.
* SETD to a different partner (DR-20). Each channel end in both models has one fixed partner, so an answer from an old partner is checked only as an answer with an old tag.
* P2 and the cancel of the owed subtraction by a CREDREQ. Removing either changes no result of the present configurations (see Where the RTL differs).
* Timing of the link clock against the core clock, the Gray pointer crossing and line framing. The pass-through model has two orders from the register stages (the request behind the last write, ``down`` ahead of a done taken after a loss) but no times.
* In the pass-through model: link N at the level of DR-29, traffic from the middle node's own channel ends, packets in the other direction, a reset of the middle node's own port, the core's view of the queue's read pointer (the queue is full only when all entries are written) and more than two losses of a link in ``make model``. A separate run with three resets of E passed (1,265,486 states, 10 s). With ``LOSS_FLAG`` three losses of link S before a request is answered wrap the one-bit loss flag, and that run failed with a token outside a packet.
* The model does not hold a new loss back while a request toggled on ``down`` crosses, which the RTL does (see Timing of link S).
* A stale packet that happens to be well formed at E (its header followed by its ABORT) is not reported by E's checks.

Where the RTL differs
---------------------

The RTL of the channel-end unit carries the request tag as the models do. A CREDSET is taken only while the channel end waits for credit and the tag matches, either into the open register (``slot_credit_set``) or into the pending credit. The reply tag is taken in the LOAD cycle with the count and the owed snapshot, where ``reply_pending`` is cleared (P7). In a run that ``make model`` does not repeat, the request configuration without the tag and the wait condition failed credit safety at 463,686 states. The answer to a second SETD was counted while a row sent on the first answer was still in local in, so credit plus rows held reached 3.

The RTL still differs from the pipeline model in the following points.

* ``credit_cancel``, which cancels the owed subtraction when a CREDREQ arrives in the cycle a credit token is loaded, is not needed by any check here. The owed count is cleared by the CREDREQ and taken again at the reply's table read, so a subtraction in between only lowers a count that the reply replaces.
* The priority of SETD over a CREDIT in its EXE cycle (P2) is kept in the model, but with the override flag it is not needed by any check when SETD keeps its destination.
