Cell count and the number of channel ends
=========================================

The number of channel ends is the sizing parameter, and it is set to come
nearest the planned 31,000 cells. Cells are counted in the synthesized
netlist of the flow (``stat`` in ``synth_stat.txt``), without buffers and
ties. The counts below include the 81 pads and 13 SRAMs, which change none
of the comparisons.

The first synthesis, with ABC's plain ``map`` and 32 channel ends, gave 40,975
cells, of which the channel-end unit held about 20,200. Each channel end cost
about 600 to 800 cells, so the count was set to 20, which gave 33,518.

The flow then changed its ABC script to balance the logic for depth before
mapping (flow-05), which maps the same RTL to fewer, larger cells. With that
script the count at 20 channel ends fell to 23,460, and a synthesis at 32
channel ends gave 29,402. The synthesis at 32 first needed one fix in the
channel-end unit. The test for an existing channel end number compared five
bits against ``5'(ENDS)``, which is 0 when ENDS is 32. Every channel end was
therefore treated as absent, and most of the unit was removed (3,052 flops in
place of 5,847).

=================  ===========  ===========  ======
ABC script          channel      cells        flops
                    ends
=================  ===========  ===========  ======
``map``             32           40,975       5,751
``map``             20           33,518
``&if -g; &nf``     20           23,460       4,812
``&if -g; &nf``     32           29,402       5,847
=================  ===========  ===========  ======

With the mapping of the flow, 32 channel ends come nearest 31,000 cells, so
the design returns to the planned 32, and the planned size of about 31,000
cells stands. The standard-cell area at 32 channel ends is 0.574 mm2 before
scan, against the planned 0.5 mm2 with scan, so the core and die grow (see
the floorplan record).

The counts at 20 channel ends under ``map`` and at 32 under ``&if`` come from
runs outside the build folder of the flow, made with copies of
``flow/synth.tcl``.
