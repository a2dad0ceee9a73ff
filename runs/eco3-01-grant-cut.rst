Run eco3-01: a lone ABORT after a grant (design review DR-43)
==============================================================

A link input that has been granted a free link output, and whose link goes down in the next core cycle before the output has taken the first header token, sent ABORT alone on that output. The failing sequence: link S holds link N with a long packet, link W sends packet P1 for N and behind it packet P2 for the free link E, and W's neighbour drives the reset line state while S's packet ends. P1 is granted N and passes whole, P2's header is granted E in core cycle T, and W's port reports ``down`` in T+1. E then carries the control token 0x04 between packets, with no header before it.

Cause and fix
-------------

In ``switch_input`` the ``down`` case sent EMIT_X to ABORT_LINK like EMIT_Y, EMIT_END and PASS_LINK, although in EMIT_X nothing of the packet has left. The output's holder in ``token_switch`` is released only when an end token passes, so ABORT_LINK had to send one. ECO 3 (``eco/eco3.patch``) sends EMIT_X back to the header state on ``down`` and raises ``request_release``, which clears the holder of the output that the input holds. An input in EMIT_Y or later still ends its packet with ABORT, as the interface asks. Local delivery (PASS_LOCAL to ABORT_LOCAL) holds no output and is unchanged.

Test
----

The testbench's ``grant_cut`` case moves the loss of link W in 2 ns steps over 16 core cycles around the grant of E, 80 passes, each with a chip reset segment of its own. ``make link-grant-cut`` on the three source sets of this commit:

=============================  ==================================================================
Sources                        Result
=============================  ==================================================================
Release 1.1 (``rtl/``)         ``BENCH FAIL 5 errors, first: link 1: lone end token 04 after the link came up``
ECO 2 (eco1, eco2 patches)     the same 5 errors, in 5 consecutive passes (one core cycle)
Revision B (eco1 to eco3)      ``BENCH PASS``
=============================  ==================================================================

The other four errors read ``link 1: control token 04 in a packet header``. On the fixed RTL the sweep shows every outcome around the grant: P1's waiting header cut with ABORT, P2 dropped with nothing on E, one to three header tokens of P2 on E followed by ABORT, and P2 whole. The testbench now accepts ABORT after a part of a header on every link output, which it used to fail, and keeps failing any packet that starts with a control token. ECO 3 also folds 25 passes of the sweep into revision B's ``review`` run (review run 114,426 to 123,272 core cycles, the twelve sign-off runs 13 to 20 s together). The SBY proof of local in's turn passes on revision B's sources.

Function checks at commit f48028c, ``signoff run --only lock,design,bench,coverage,mutants -j 4``: levels ``kittiwake``, ``kittiwake_eco1``, ``kittiwake_eco2`` and ``kittiwake_b`` pass lock, design, bench and coverage, and catch 27 of 30 and 18 of 20 mutants each. On level ``kittiwake_b`` the draws ``--seed 2`` and ``--seed 3`` caught 26 of 30 and 19 of 20, and 28 of 30 and 18 of 20. None of the three draws put a mutant on ``request_release`` or on the holder's release term, so the mutant check says nothing of the new logic, which only ``link-grant-cut`` and the ``review`` sweep exercise.

Not done
--------

No ECO 3 was made on revision A's database, which would need revision A's three levels rebuilt first, so revision A keeps the fault and ``link-grant-cut`` stands in ``signoff/pending`` for its three levels. The fix reaches a layout only in revision B (run revb-02). The sweep runs at seed 1 and a link phase of 3.1 ns only, with about seven core cycles of margin on each side of the failing cycle.
