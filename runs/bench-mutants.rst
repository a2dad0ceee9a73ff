Surviving mutants and the bench
===============================

The first complete function check (``signoff run --only
lock,design,bench,coverage,mutants``) passed lock, design, bench and coverage
and failed the control group of the mutants::

    FAIL  mutants      1 of 2 items passed, 200 s
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The survivors pointed at behaviour that no run exercised:

- a thread waiting for transmit room
- the row kinds of short data rows and control rows on most channel ends
- control tokens other than END at the configuration end
- the second queue entry of the configuration unit
- ``test_mode`` (the clock mux select)

New tests were written for each from the interface document. They form a
``mixed`` case that runs twice, once in functional mode and once with
``test_mode`` 1 and the neighbours clocked from ``core_clk``. A ``control``
case sends application control tokens to the configuration end. It failed,
because the configuration end counted a row only for END, so the sender lost
a credit for each such token (design review DR-22). The configuration unit
was fixed and the run stays in the list.

=========================  ===============  ===============  ===============
Function check              first run        after tests      commit 9d9d73e
=========================  ===============  ===============  ===============
Bench runs                  10               12               12
Mutants, all modules        passed           26 of 30         26 of 30
Mutants, control            13 of 20         17 of 20         14 of 20
Coverage, lines             passed           passed           98.7%
Coverage, branches          passed           passed           97.0%
=========================  ===============  ===============  ===============

The last column followed the change of the local-in interface and the return
to 32 channel ends, which changed the draw of mutants. Both groups now sit at
their thresholds, so another draw can tip them. The remaining survivors are:

- a write to x0, believed to change no pin, since every read of x0 is forced
  to zero
- an unreset flag that is cleared before use
- the credit-zero close of a packet, only visible when a credit arrives in
  the one or two cycles of a row fetch
- the core reset synchronizer bypass, for which the documents give no bound
  that a test could hold it to
- two arbiter terms that need a fairness check
