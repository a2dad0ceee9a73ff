Mutant survivors of revision B's own draw traced
================================================

The mutant check of level ``kittiwake_b`` (revision B, the RTL with the three ECO patches) caught 27 of
30 mutants of the command's own draw over all modules and 18 of 20 in control logic at commit cd15892.
Every survivor was run again on a bench built by the command's own build line from the mutated netlist of
that draw, with the testbench of this branch, and traced against the RTL. Two of them now fail a bench run,
and the other three change nothing that the pins can be checked against.

.. list-table::
   :header-rows: 1

   * - Survivor of the own draw
     - Cause, and the test or the traced reason
   * - 108, head entry of the configuration queue (``tail_valid`` stuck at 0 as the condition that loads ``head_start``)
     - When the first entry of the queue leaves, the second moves up. With the mutant the head takes the bytes of the command being parsed instead, so a START that waited in the second entry went to a thread and PC formed from its own argument bytes. No run ever filled the second entry. A START from a link arrives 16 core cycles after the one before, and a START waits at most 8 cycles for its thread. The ``control`` run now ends with a local loader, the case that the interface document allows in section Where requests meet. A thread queues eight rows to the configuration end and releases them with its SETD, so that they leave back to back. They carry a START to thread 2, a second START to thread 2 after a few SET_LINKS commands, and a START to thread 3. The first START fixes thread 2's phase, so the second waits for the instruction in flight, and the eight layouts of the rows put it at each phase of that thread's eight-cycle issue. In two of the eight steps the START to thread 3 waited in the second entry, as counted by a probe on a build that is not committed. Each started thread reports to a neighbour. ``control`` stops on the watchdog in the sixth step, with 6 of the 9 rows expected at thread 3's report endpoint: ``BENCH FAIL watchdog: no completion after 700 us``.
   * - 12, arbiter of link output S (bit 3 of ``~request`` stuck at 0 in ``plain_grant``)
     - The round robin gives no grant when local in's claim is the only request and the window is empty, which it is after every grant to local in. The output is then not reserved for the claim. While the output register is empty this does not show, because local in sends its first token on the free output anyway. It shows when the neighbour holds its grants back and the packet ahead on the output is local. That packet's PAUSE waits in the output register, the stream's next packet claims the free output, and a link header that arrives later takes the output ahead of it, against the rule of the specification, section Local in's turn at a link output. A new step of ``links`` leaves the chip sixteen grants on link S, which a CREDREQ packet and the first eleven tokens of a stream's first packet use, and sends a header from N to S 800 core cycles later. For a sender armed in the case, the bench now checks that the packet ahead of its own on the output is the stream's next packet whenever the previous packet's end lay within the nine tokens of the transmit FIFO and output register when the header left. ``links`` fails: ``link 2: the packet from endpoint 33 (1,2,113) went ahead of the next one for endpoint 32 (1,0,112), whose claim stood after token 2108 ended the one before``.
   * - 7, credit term of the close of open-packet register 2 (``credit == 4'd0`` stuck at 0 in ``close_now``)
     - With no credit and no row in its buffer, the register waits for the row being fetched instead of closing. Once that row is in, ``credit_ok`` is false and the register closes as before, within the few cycles of a transmit buffer read. Only a credit that arrives in those cycles changes the result, and the row then leaves in the open packet instead of in the next one. The interface document adds a credit for an open packet at once (section Where requests meet), so both orders are allowed. The state needs a packet in its row phase with no credit and no row fetched yet, and a probe on the RTL found it in none of the twelve runs. No pin can show it as an error.
   * - 103, ``next_valid`` of open-packet register 3 never reset
     - The register's state clock runs only while it is busy or opening. In IDLE the flag is read only by the fetch request, which needs a fetch phase, and IDLE clears it (``clear_rows``) on the edge that opens the register, for channel-end and configuration packets alike. A value left from before reset is never used, as for survivor 107 of draw 3 in the record Mutant survivors of draw 3 traced. No pin can show it.
   * - 4, ``rd != 5'd0`` stuck at 1 in ``reg_write_rd``
     - Every legal instruction with a destination of x0 writes its result to word 0 of its thread in both register file copies. That word has no reader that counts, because EXE forces an operand of register 0 to zero (``reg_rs1_zero``, ``reg_rs2_zero``), and the write never meets a read of the same row, since the write-back thread is never the decode thread. The assertion in ``thread_pipeline`` that x0 is never written would fail, but the mutant check reads the RTL without assertions. No pin can show it.

With the tests in, the own draw catches 28 of 30 and 19 of 20. The draw is the same, mutant for mutant,
and its survivors are 4, 7 and 103.

.. list-table::
   :header-rows: 1

   * - Caught mutants, level ``kittiwake_b``
     - cd15892
     - this branch
   * - own draw, all modules
     - 27 of 30
     - 28 of 30
   * - own draw, control
     - 18 of 20
     - 19 of 20

The run ``signoff run signoff/kittiwake_b.toml --only lock,design,bench,coverage,mutants -j 8`` ended
with ``SIGNOFF PARTIAL kittiwake_b (not signed off): 5 passed``. The bench passed 16 of 16 items, and
coverage reached 99.41% of lines and 98.50% of branches (98.89% and 98.33% before). The twelve runs
simulate for 16.8 s against 14.3 s, because ``control`` now ends at 563 us against 402 us, with its
watchdog raised from 500 to 700 us, and ``links`` at 308 us against 267 us. The workload figures are
unchanged (11,029 core cycles, ``FIGURE link_token_cycles`` 4.000).

On levels ``kittiwake``, ``kittiwake_eco1`` and ``kittiwake_eco2``, ``signoff run --only lock,design,bench
-j 4`` passed lock, design and bench (16 of 16 items) and ended with ``SIGNOFF PARTIAL``, the ECO levels
on copies written by ``make eco-source eco2-source``. The hunks of ECO 1 and ECO 3 in the case generator
were moved to their new lines and apply without offset. The hunks of ECO 2 in the bench apply with the
offsets of 2 to 9 lines that they had at cd15892. ``diff -r`` finds the patched RTL of all three ECO
copies identical to the copies patched at cd15892, and ``rtl/`` unchanged.

The function checks of CI were then run on revision A's levels with the new tests (``make function
eco-function eco2-function``, 4 threads each, ``signoff run --only lock,design,bench,coverage,mutants``).
Each ended with ``SIGNOFF PARTIAL`` and 5 passed. The own draw catches 28 of 30 and 19 of 20 on all three
levels, and its survivors stand at the same places as revision B's: 4, 7 and the ``next_valid`` flag of
open-packet register 3 (number 104 on level ``kittiwake``, 103 on the ECO levels). Coverage reached
99.39%, 99.40% and 99.41% of lines and 98.43%, 98.45% and 98.50% of branches on levels ``kittiwake``,
``kittiwake_eco1`` and ``kittiwake_eco2``.

Not run: other
draws (``--seed 2`` and ``--seed 3``), gate-level runs, ``make signoff`` and ``.ci/run``. No per-cycle pin traces
were compared for the three survivors with a traced reason, so those reasons rest on the RTL, on all
twelve runs passing with each mutant, and for survivor 7 on the probe.
