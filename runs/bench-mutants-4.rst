Mutant survivors of draw 2 traced
=================================

Draw 2 (``--seed 2``) on level ``kittiwake`` caught 24 of 30 mutants over all
modules at commit a48259a, two short of the bar, and 16 of 20 in control
logic. Every survivor was run again on a bench built by the command's own
build line from its mutated netlist, with the testbench of this branch, and
traced against the RTL. Five of them now fail a bench run, and the other five
change nothing that the pins can be checked against.

.. list-table::
   :header-rows: 1

   * - Survivor of draw 2
     - Cause, and the test or the traced reason
   * - 28, pending-credit term of channel end 13's open candidate (``pending[c] != 4'd0`` inverted in ``credit_two``)
     - A channel end with one base credit in the table and one pending credit was not opened for a data row, which needs both, so the row stayed queued for good. No run queued a data row in that state. ``review`` now walks the 13 channel ends that its other cases leave free. Each sends data and END to a receiver of three rows, which leaves one credit written back at close. The receiver returns one CREDIT while no packet is open, and only a marker after all of them lets the thread queue the next data row. ``review`` stops on the watchdog, with ``endpoint 27 (2,1,93) ... rx 2/4``.
   * - 12, window bit of link W in the arbiter of link output E (stuck at 1)
     - After a grant to link W, link W stayed in the window, so it went ahead of a waiting header from link N. The bench now checks the round robin of link inputs at every output for the headers that it follows (those of ``FLAG_FAIR`` endpoints): a header that comes after the last link input granted there and ahead of the one granted now must not still be waiting. A local packet in between can restart the order at link N, so the order is then checked only after a grant to link W. A new step of ``links`` sends a packet from W to E, lets a local stream spend E's grants while the neighbour holds them back, and sends headers from N and W while one of its packets holds E. ``links`` fails: ``link 1: link input 3 took the output after link input 3 while the header for endpoint 25 (2,1,41) from link input 0 waited``.
   * - 92, 93 and 108, remembered link of channel ends 8 (bit 1 stuck at 0), 21 (bit 0 inverted) and 26 (always learnt)
     - Each mutant holds a channel end back while link N is held, because its remembered link reads N. 92 and 93 act only on a link learnt through some of the four open-packet registers. The hint walk of ``links`` now includes channel ends 8, 21 and 26 on links S, E and W, and learns the links one channel end at a time, once the other threads are done, so that every learning packet takes register 0. Link N is released only after these channel ends have sent their rows, and ``links`` stops on the watchdog for all three.
   * - 101, row buffer of open-packet register 2 (``next_valid`` inverted where a pushed row is placed)
     - Not a survivor at a48259a. It was caught by ``links`` through a row of the link W echo that the engine's timing happened to expose, and the first version of the round-robin step moved that timing and lost it. A row pushed in the cycle that the current row retires went to the wrong entry. With E and N each holding a register, a stream of one-token rows to a channel end of this node now runs through register 2 with local in to itself, where every row retires as the next is pushed. ``links`` fails on the checksum that the receiving thread reports: ``endpoint 30 (1,0,48) row 0: got 4 tokens 7c54a3dc, expected data 4 tokens 8cde9f58``.
   * - 18, read enable of instruction and data bank 0 stuck at 1 (``~write`` with ``write`` stuck at 0)
     - Bank 0 reads through on a write, so its read data after a write cycle holds the written word instead of the last read. That data is used only by the fetch stage and by a load in write-back, each in the cycle after a read of the same bank. Select never picks a thread whose fetch would use the bank that the memory stage uses, which an assertion in ``memory_stage`` checks, and a configuration write passes the memory stage like a store. No pin can show it.
   * - 1, ``thread_wake`` never reset
     - As in the earlier record. The flag is loaded in every core cycle from the waiting bit, which is reset, so it is 0 from the first edge of a reset that lasts at least 16 core cycles. Before that edge the thread state it feeds is held in reset. No pin can show it.
   * - 21, ``thread_restart`` stuck at 0
     - A START no longer clears the thread's wait state in the channel-end unit, nor suppresses a wake in its own cycle. The stale wait gives one wake pulse when its old channel end becomes ready. A thread that parks always sets a new wait state first, so the pulse reaches only a thread in flight, which then issues its failed channel instruction once more instead of parking. The interface lets a woken thread find its channel end not ready and wait again. Only the issue slots of other threads move, which the interface does not fix.
   * - 103, ``~config_write_in_flight`` stuck at 1 in ``start_hit``
     - The START is still accepted only when ``config_start_ready`` is set, which keeps the term, so the thread starts on the same cycle and never fetches the old word. While the write is in flight, the mutant marks the thread ready with its new PC and cancels each issue of it. A thread that was still running therefore stops up to one instruction earlier, and a pick of it wastes a select slot. The interface leaves open how many instructions of the old program run before a START takes effect, so only timing changes.
   * - 3, lower bound of ``fetch_phase`` in open-packet register 1 (stuck at 1)
     - Register 1 also asks for transmit row fetches while idle, from the row count and flags left by a packet that closed with rows queued. In IDLE the register keeps no result, and in its open cycle LOAD empties the row buffer and reloads the fetch pointer and row count. Only the round robin of the transmit buffer's read port changes, so another register's fetch can wait a cycle. Every row still leaves in order. The interface gives no latency that one cycle of fetch would break.

At a48259a draw 2 had the four survivors of control logic listed above and
six over all modules: 1, 3, 12, 18, 21 and 28. With the tests in, draw 2 passes
with 26 of 30 and 19 of 20. The own draw and draw 3 keep their counts, and
their survivors are those of a48259a.

.. list-table::
   :header-rows: 1

   * - Caught mutants, level ``kittiwake``
     - a48259a
     - this branch
   * - own draw, all modules
     - 27 of 30
     - 27 of 30
   * - own draw, control
     - 18 of 20
     - 18 of 20
   * - draw 2, all modules
     - 24 of 30
     - 26 of 30
   * - draw 2, control
     - 16 of 20
     - 19 of 20
   * - draw 3, all modules
     - 27 of 30
     - 27 of 30
   * - draw 3, control
     - 18 of 20
     - 18 of 20

The bench passed 16 of 16 items on every run above. Coverage reached 98.9% of
lines and 98.3% of branches (98.8% and 97.9% before). The twelve runs simulate
5,234 us together against 5,170 us, because ``review`` takes 45,874 core
cycles against 41,272 and ``links`` 26,684 against 25,252. The workload run is
unchanged at 11,029 core cycles, and ``FIGURE link_token_cycles`` stays at
4.000. Both ECO patches apply with no offset or fuzz after their hunks of the
case generator (ECO 1) and of the bench's link checks (ECO 2) were moved to
their new lines.

On the ECO levels, ``make eco-function`` and ``make eco2-function`` passed
with the lock check, each at 27 of 30 and 18 of 20 on the command's own draw,
with the survivors of level ``kittiwake``. Draw 2 run on the same patched
copies catches 26 of 30 and 19 of 20 on both ``kittiwake_eco1`` and
``kittiwake_eco2``, with the five survivors traced above. It had caught 24 and
25 of 30 there at commit 9c21a82's tests, and it was not run again on the ECO
levels at a48259a.

The runs of this branch were made at commit b40a5e7, whose cases are those of
the commit after it, which adds one comment to the case generator.

Not run: the lock check on level ``kittiwake`` (it passed in both ECO function
runs), draw 3 on the ECO levels, gate-level runs, ``make signoff`` and CI. No per-cycle
pin traces were compared for the survivors that have a traced reason, so those
reasons rest on the RTL and on all twelve runs passing with the mutant.
