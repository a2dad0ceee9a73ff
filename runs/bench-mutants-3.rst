Mutant survivors of draw 3 traced
=================================

The mutant check ran on both levels for three draws (the command's own,
``--seed 2`` and ``--seed 3``), one ``signoff run --only mutants -j 4`` at a
time, each with its own folder under ``build/signoff/``. The first six runs
were made at commit e1af57d, the level ``kittiwake_eco1`` on the patched copy
that ``make eco-source`` wrote from it. The draws were those of the earlier
record, and so were the figures.

Every survivor of draw 3 was run again on a bench built by the command's
own build line from its mutated netlist, with the testbench of this branch,
and traced against the RTL. Draw 3 has the same ten survivors on both
levels, none of them in the transmitter logic that ECO 1 changes.

.. list-table::
   :header-rows: 1

   * - Survivor of draw 3
     - Cause, and the test or the traced reason
   * - 24, link clock inverted at the test clock mux (its ``core_clk`` input)
     - In ``test_mode`` the link domain ran on the falling edge of ``core_clk``. The neighbours drive and sample on the other edge, so every token still arrived. The bench now requires every change of a link output pin to fall on a rising edge of the link domain's clock (``link_clk``, or ``core_clk`` in test mode), which a simulation without delays shows exactly. ``mixed +test_mode`` fails: ``link 0: output pins changed 5.0 ns after a rising edge of the core clock``.
   * - 27, receive row closing check of channel end 19 (``receive_fill != 0`` stuck at 1)
     - A control row that arrived with no open row closed two rows, one of them stale. Channel end 19 never received a control row after a closed row. The ``channels`` walk now sends every channel end one-, two- and three-token rows, an application control row after a row closed by ROWEND, a three-token row and two words. The thread reads them with TESTCT, INT and IN and reports a sum per channel end after the walk. ``channels`` fails on the report of channel end 19.
   * - 91 and 92, receive row count update of channel ends 10 (condition inverted) and 1 (stuck at 0)
     - The token count of a receive row was written to the other rows (channel end 10) or never (channel end 1). The walk used to send these channel ends full words only. The new walk reads short rows token by token, so a wrong count frees a row early or late. ``channels`` fails on both.
   * - 2, base credit loaded outside LOAD in open-packet register 0
     - The base credit register took the table's read data in every phase but ROUTE. A channel-end packet always passes LOAD, where the base is set as before, and ROUTE clears it. Only a configuration credit packet goes from IDLE to ROUTE directly, and its send credit is never used: it always has its CREDIT token, sends no rows and has no write-back, and IDLE clears the credit. No pin can show it.
   * - 20, first stage of the link reset synchronizer never reset
     - The link domain leaves reset one ``link_clk`` cycle earlier. Every link-domain register that ``link_rst_n`` resets is held at its reset value while the port's synchronized run bit is 0. That bit is 0 from at most two link cycles after ``rst_n`` falls until two link cycles after the core-domain enable returns, which is more than two core and two link cycles after ``rst_n`` rises, so later than either release. The pins follow the run bit alone, and the check of the first idle cycle passes.
   * - 107, flag of the second row entry of open-packet register 1 never reset
     - The flag is read only in the fetch phases, and the IDLE phase clears it on the edge that opens the register, for channel-end and configuration packets alike. A value left from before a reset is never used. Survivor 104 of the own draw (register 3) is the same.
   * - 105, remembered link of channel end 30
     - The mutated compare belongs to one channel end (30) and one open-packet register. When channel end 30's packet is routed through that register, its link is remembered as N. The remembered link is a scheduling hint. A new step of ``links`` blocks link N with one packet holding it, and link N gets its grants back only once channel ends 28 to 30 have sent rows on links E, S and W, so channel ends 24 to 27, whose last link is N, must not fill the open-packet registers meanwhile. The step passes on the RTL and on this mutant. Which register channel end 30's packets took was not checked.
   * - 25, yield of open-packet register 2 to waiting link headers
     - Switch output arbitration, which a separate change replaces. Register 2 no longer closes its packet at a row boundary for a waiting link header, so that header waits up to four rows longer. The fairness check allows five packets ahead of a waiting header and does not see it.
   * - 26, local in's claim on link S
     - Switch output arbitration. Local in reaches link S only when no link header waits for it, which is the wait of DR-30. The check of local in's turn runs only in ``make local-in-wait``.

The runs of draw 2 and the command's own draw keep the survivors of the
earlier records. Two of draw 2's (mutants 92, 93 and 108 are the remembered
link again, each for one channel end and one register) are not caught by the
new ``links`` step either. Mutant 101 of level ``kittiwake_eco1`` (a row flag
taken from the wrong entry when a row is pushed as another retires) was not
traced.

With the tests in, ``signoff run --only design,bench,coverage,mutants -j 4``
passed on both levels, and draw 3 was run again. Draw 3 now passes on both
levels (26 of 30 and 18 of 20). Draw 2 on level ``kittiwake`` catches 24 of
30, one more than before (the clock gate test enable of channel end 25's row
flags, which the new walk shows), and still misses the bar of 26.

======================  ===========  ===========  ===========  ===========
Caught mutants          kittiwake    kittiwake    ECO 1        ECO 1
                        e1af57d      19e9952      e1af57d      19e9952
======================  ===========  ===========  ===========  ===========
own draw, all modules   27 of 30     27 of 30     27 of 30     27 of 30
own draw, control       18 of 20     18 of 20     18 of 20     18 of 20
draw 2, all modules     23 of 30     24 of 30     23 of 30     not run
draw 2, control         16 of 20     16 of 20     15 of 20     not run
draw 3, all modules     24 of 30     26 of 30     24 of 30     26 of 30
draw 3, control         16 of 20     18 of 20     16 of 20     18 of 20
======================  ===========  ===========  ===========  ===========

On level ``kittiwake`` the bench passed 16 of 16 items, the twelve runs took
10.9 s of simulation together, coverage reached 98.8% of lines and 97.9% of
branches, and ``FIGURE link_token_cycles`` stayed at 4.000. ``eco/eco1.patch``
got new line numbers for its hunks of the case generator, with the same
content. It applies without offset, and ``diff -r`` finds the patched RTL
unchanged.

Not run: draw 2 with the new tests on level ``kittiwake_eco1`` (stopped at the time limit), gate-level runs, the lock check, ``make signoff`` and CI. No
per-cycle pin traces were compared for the survivors that have a traced
reason, so those reasons rest on the RTL and on all twelve runs passing with
the mutant.
