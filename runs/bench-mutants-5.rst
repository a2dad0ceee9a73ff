Mutant draws 2 and 3 at the release commit
==========================================

Draws 2 and 3 (``--seed 2`` and ``--seed 3``) were run on the benches of the
three levels at commit 18ecf79, the commit of the record run, one
``signoff run --only lock,design,mutants -j 4`` at a time in a clean clone with
its own build folder, beside the first hour of the record run. The ECO levels
draw from their patched copies, made by ``make eco-source eco2-source``. The
command's own draw runs inside each level's whole sign-off run of the record
run (run record release-13).

.. list-table::
   :header-rows: 1

   * - Draw
     - ``kittiwake``
     - ``kittiwake_eco1``
     - ``kittiwake_eco2``
   * - 2, all modules
     - 26 of 30 (1 proved equivalent)
     - 26 of 30 (1 proved equivalent)
     - 26 of 30 (1 proved equivalent)
   * - 2, control
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - 3, all modules
     - 27 of 30
     - 27 of 30
     - 28 of 30
   * - 3, control
     - 18 of 20
     - 18 of 20
     - 18 of 20

Every run passed its bars (85% and 70%) and took 296 s to 344 s. The counts
and the survivors equal those of the last draws on sources of the same
content (run records bench-mutants-3 and bench-mutants-4), where each survivor
is traced.

- Draw 2, every level: 1 (``thread_wake`` never reset), 3 (lower bound of
  ``fetch_phase`` in open-packet register 1 stuck at 1), 18 (read enable of
  bank 0 stuck at 1), 21 (``thread_restart`` stuck at 0) and, in control logic,
  103 (``~config_write_in_flight`` stuck at 1 in ``start_hit``).
- Draw 3, every level: 2 (base credit loaded outside LOAD in open-packet
  register 0), 20 (first stage of the link reset synchronizer never reset)
  and, in control logic, 105 (remembered link of channel end 30) and 107 (flag
  of the second row entry of open-packet register 1 never reset).
- Draw 3, levels ``kittiwake`` and ``kittiwake_eco1`` only: 26 (local in's
  claim on link S). ``mixed`` in the ECO 2 bench, which carries the check of
  local in's turn, catches it. On the two earlier levels local in reaches S
  only when no link header waits for it, which is the wait of DR-30 that their
  arbitration keeps, and their sign-off benches run ``mixed`` without the turn
  check (run record bench-mutants-3).

The arbiter survivors named by the last draws are caught or traced: the link E
window bit of link W (draw 2, mutant 12) is caught by ``links`` on every level,
local in's claim on link S (draw 3, mutant 26) by ``mixed`` on ECO 2, and the
yield of open-packet register 2 (draw 3, mutant 25) by ``mixed`` on every
level (in test mode on ``kittiwake_eco1``), as each level's ``mutants.csv``
names the run.

Not run here: coverage, the bench on netlists and the command's own draw,
which the record run's sign-off runs hold.
