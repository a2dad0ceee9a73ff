Wake flag raised for every waiting thread
=========================================

The mutant below passed every run of the sign-off testbench on all four levels' sources, although the
specification defines the wake flag as the registered value of waiting AND the ready bit of the kind of
wait (Kittiwake-CLN specification, section Channel-end unit). It is in none of the command's draws.

.. code-block:: text

   rtl/channel_end_unit.sv, thread waits
   old: assign wake_next[t] = waiting[t] & ready & !restart;
   new: assign wake_next[t] = waiting[t] | ready & !restart;

With it, a thread gets a wake flag in the cycle after it starts to wait, issues its channel instruction
again, fails and waits again, so a waiting thread takes an issue slot in every turn. Results stay the same.
A thread issues again only after its previous instruction has left write-back, so one thread takes at most
one slot in eight, and seven busy threads beside one such thread still issue at their full rate. The earlier
cases therefore could not see it.

The ``wake`` case now ends with a pace step. Thread 7 sends a mark to a neighbour on link S, runs 8 passes
of an 8-instruction loop whose six loads and stores go to bank 3, and sends a second mark. It does so once
with threads 1 to 6 stopped and once with them waiting in IN (two threads), INT, TESTCT, OUT on a channel
end whose eight rows wait behind an unanswered credit request, and FREER on that channel end, with their
code in bank 3. A waiting thread takes no slot, and a thread alone issues once every 8 core cycles, so the
marks must lie 8 x (1 + 8 x 8) = 520 core cycles apart in both runs. The tolerance is 4 core cycles, one
link cycle for each mark's crossing into ``link_clk``. A thread that issued while it waited would be masked
by select whenever the loop's access is in MEM, because its PC lies in the same bank, and the masked threads
then take thread 7's slot.

.. list-table::
   :header-rows: 1

   * - Sources
     - Marks apart, threads 1 to 6 stopped
     - Marks apart, threads 1 to 6 waiting
     - ``wake``
   * - RTL of every level, seeds 1 to 5, link phases 0 to 19 ns
     - 520.0
     - 520.0
     - passes
   * - the mutant on the RTL and on each level's copy
     - 520.0
     - 568.0
     - fails

The failing run, on a bench built from a mutated copy of this commit's RTL and testbench::

   bench: endpoint 17 (1,0,48) rows 1 to 2 are 520.0 core cycles apart, expected 520
   bench: endpoint 17 (1,0,48) rows 3 to 4 are 568.0 core cycles apart, expected 520 within 4
   BENCH FAIL 1 errors, first: endpoint 17 (1,0,48): rows 3 to 4 are 568.0 core cycles apart, expected 520 within 4

The ``wake`` run grows from 11,992 to 13,840 core cycles. Its program for bank 3 is loaded while the bank 2
programs of the case still run, in a configuration packet of its own.

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on all four levels passed every item (bench
16 of 16). On level ``kittiwake`` the lines reach 99.394% and the branches 98.427%. The own draw catches 28
of 30 and 19 of 20 on every level, with the survivors 4, 7 and 104 (103 on the patched copies) traced in run
record bench-mutants-6. ``signoff run --only gatesim -j 4`` passed all 24 runs, on the synthesized and final netlists, on each
level's database as rebuilt in run antenna-01.

The step sees threads that issue while they wait only when most of its six waiters do. A ready bit held high
for every receive wait fails it, but one held high only for waits on room, or only for waits on an idle
transmit side, passes it (tried on the RTL with the same bench), and no thread waits in SETD for a close.
