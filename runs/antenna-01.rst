Run antenna-01: the strict antenna check on every level
=======================================================

Run antenna-01 rebuilt the four databases from an empty build folder at commit 80daaf4's sources and
scripts, which the later commits leave unchanged for every layout stage, and ran the new own check
``make antenna-strict`` on each GDS. Revision A's stages ran as ``make gds``, ``make eco-gds`` and
``make eco2-gds``, revision B's as ``make revb-gds``, side by side at 8 threads, both with
``ROUTE_ANYWAY=1`` as ``make signoff`` sets it. The builds started at 17:09 UTC. Release 1.1's GDS was
written at 20:34, ECO 1's at 21:17, revision B's at 21:48 and ECO 2's at 22:04.

The sign-off antenna item passes on every level, and so does ``check_antennas`` in the flow, because both
take the inside of an SRAM from its LEF. The SRAM LEF gives each address pin of the 256x32 dual-port macro
16.4 um2 of its own Metal2 on a gate area of 0.201 um2, a ratio of 82 against the limit of 200, and the
repair counts only the area outside. The kit's antenna deck reads the GDS with the SRAMs' own layout, but it
lets a net with any diffusion on it (a diode, or the driver's output) reach 20,000, whatever metal joins
that diffusion. The new check runs the kit's deck with that rule made strict (doc/signoff.rst, section Own
checks). A diffusion then protects the net only from the layer that joins it.

Results
-------

Build hashes (sha256, first 16 digits), for comparison with later rebuilds:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.odb``
     - ``final.def``
     - ``final.v``
     - ``final.gds``
   * - ``kittiwake`` (Release 1.1)
     - 1c840daf463209c1
     - c32a1ef34406ad69
     - 3d748eca211ea675
     - 0fa108c290c9ee13
   * - ``kittiwake_eco1``
     - f767225d7e70203b
     - 6b3f02d720c85565
     - 2eb16304a2b2a71f
     - c02970668ecabde6
   * - ``kittiwake_eco2``
     - 17b41d63d0154ea0
     - 89ca834a5d28749d
     - 28a64649b18c42a6
     - 38b7b318dfacf515
   * - ``kittiwake_b`` (Release 2.0)
     - 933480c5a710aa69
     - 675bc93eaec63175
     - 27a298a8d4a39141
     - 05e264b4ee9d49e5

Revision B's cell counts (``scripts/cell_counts.py``) equal those of run revb-05: 22,792 logic cells,
5,992 registers, 11,138 buffers and 1,045 inverters (836,041 um2), and 1,152 spare cells. No hash of an
earlier build was kept, so the rebuilt databases were not compared byte for byte with those of the
releases.

``make antenna-strict`` at commit 1c39886 on each level (``ANTENNA FAIL`` on all four):

.. list-table::
   :header-rows: 1

   * - Level
     - Net over 200
     - Pin
     - Metal2 ratio
     - All metal
     - Time
   * - ``kittiwake``
     - ``net21135``
     - ``A_ADDR[0]`` of ``u_register_file_a`` and ``u_register_file_b``
     - 212.3
     - 219.0
     - 1,601 s
   * - ``kittiwake_eco1``
     - ``net21135``
     - the same
     - 212.3
     - 219.0
     - 1,648 s
   * - ``kittiwake_eco2``
     - ``net21135``
     - the same
     - 212.3
     - 219.0
     - 1,315 s
   * - ``kittiwake_b``
     - ``net23978``
     - ``A_ADDR[0]`` of ``u_link_s.u_input_buffer`` (256x16)
     - 243.0
     - 243.0
     - 1,403 s
   * - ``kittiwake_b``
     - ``net24934``
     - ``A_ADDR[0]`` of ``u_receive_buffer`` (256x32)
     - 214.9
     - 214.9
     - (same run)

From the report of Release 1.1::

   ANTENNA FAIL: 1 net (4 gate shapes) over the strict ratio
     Ant.b_Metal2: 212.3 against 200 on Metal2, 219.0 over all metal; u_core.u_thread_pipeline.u_register_file_a.u_macro/A_ADDR[0] (RM_IHPSG13_2P_256x32_c2_bm_bist), net net21135; gate 0.073 um2 at (801.23, 510.28); ...

The first run on Release 1.1 named the gates in ``u_register_file_b`` after an sg13g2_xor2_1, because the
LEF reader of the check took the size of the IO LEF's SITE for the last macro of the standard cell LEF. The
reader now takes a size only inside its MACRO, the fault case names a flipped standard cell's input as well,
and the figures above come from the runs after that fix (the first run's ratios were the same).

On revision A the one net over the limit is ``net21135``, the port A (write) address bit 0, which drives
``A_ADDR[0]`` of both register file SRAMs from ``load_slew21136`` (sg13g2_buf_4). Its gates inside the two
SRAMs have 0.402 um2, and the SRAMs' own Metal2 gives about 82 of its ratio of 211.4 on Metal2. The ratios by
layer are 211.4 on Metal2, 6.4 on Metal3, 0.9 on Metal1 and 0.4 on Metal4, with every via under 0.5. The route
outside the SRAMs lies on Metal1 to Metal3 (DEF).

A strict measurement of another build of commit 80daaf4 named ``net13660`` instead (``A_ADDR[7]`` of both
register file SRAMs, 220 on Metal4). In this rebuild that net is within the limit. The two builds were not
compared, so revision A's layout as rebuilt here may differ from that build's. Either way, every port A
address and data input of the register file pair carries the two SRAMs' own ratio of about 82, and a route
that reaches its driver only through a higher layer can pass the limit.

Fix
---

The fix is a diode beside each SRAM input and beside the gates that it drives, with routes that join their
drivers low, in a new layout. The releases' scripts stay as released, so that make rebuilds each handed-over
database, and none of the four levels is an ECO on which such a change could be signed off. The misses
stand in ``signoff/pending`` with their figures.

The check took 22 to 27 minutes per level at 4 threads (the deck's rules run on one), with up to 2.8 GB of memory. Its fault
case (``make antenna-strict-selftest``, in CI) takes half a minute.
