Run bench-wake-01: the wake latency measured in the RTL
========================================================

The sign-off figure ``bench_wake_latency_cycles`` is computed at the pins: the worst round trip of the ``wake`` case, less a receive path of 5 and a transmit path of 22 core cycles that the testbench assumes. It read 7 and did not measure the goal's interval, from the core cycle in which a link input buffer's synchronized write pointer shows the token that completes a row for a waiting thread to that thread's first issue.

``make wake-latency`` binds a probe (``tb/wake_probe.sv``) into the ``wake`` case on the RTL. It follows each token that closes a row from ``write_gray_core`` of the link receiver through the switch to the channel end, takes the wake of the thread that waits for it, and counts to that thread's first ``issue``. The sign-off bench may not reach inside the design, so the probe runs as an own check.

==============================  ========  ================  =====================================
Sources (commit f48028c)        Measured  Pin-level figure  Self-test (one more wake register)
==============================  ========  ================  =====================================
Release 1.1                     6         7.00              measures 7, fails at a limit of 6
ECO 2                           6         7.00              measures 7, fails at a limit of 6
Revision B                      6         7.00              measures 7, fails at a limit of 6
==============================  ========  ================  =====================================

All eight wakes of each run measured 6. The probe also measured the two paths that the pin figure assumes: pin to synchronized pointer 3.5 core cycles (assumed 5) and the woken thread's first issue to its answer's first nibble at the pins 24.5 (assumed 22). Their sum with the interval, 3.5 + 6 + 24.5 = 34, equals the round trip that the testbench prints. In runs by hand at link phases of 3.1, 8.7 and 15 ns the probe measured 6 each time and the pin figure read 7, 7 and 9.

The interface gives 6 core cycles, counted the same way. Not covered: only thread 0 waits in the ``wake`` case, one seed and one link phase run in the target, and a wake is paired with its channel end's next packet, which holds only without contention.
