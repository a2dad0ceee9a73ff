Global route and the SRAM rows
==============================

Global routing on the scratch placement with the planned layer adjustments
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) ran 160 iterations in 27 minutes
without clearing its overflow, and was stopped. A run capped at 20 iterations
showed where it stood::

    Metal2          241520         80934           33.51%             1 /  3 / 391
    Metal3          425861        128871           30.26%             3 /  1 / 3709
    Total          2618310        464240           17.73%            10 / 10 / 5281

Only 17.7% of the capacity was used, so the overflow is local. The nets in
the overflowing cells have their pins in the channel between the link buffers
of the south and east ports and the destination table, where three SRAM pin
edges face one block of logic. The router also kept dropping the
double-spacing rule of the tree from one clock net after another, and each
drop restarted its iterations. The rule is now removed from every net before
global routing, and the adjustments on Metal2 and Metal3 were lowered in two
steps.

=========================  ==========  =================  ===========
Scratch, 40 iterations      0.65, 0.5   0.3, 0.3           0.2, 0.2
=========================  ==========  =================  ===========
Overflowing cells           5281 (20)   22                 0
Pin cells of no capacity    4657 (20)   6                  0
Runtime                     10 min      5 min              2.5 min
=========================  ==========  =================  ===========

With 0.2 on both layers the scratch and the real chip both route without
overflow, but timing on the global routes is far from met:

=====================  ==================  ==================
Global route            scratch             chip, 4812 flops
=====================  ==================  ==================
Setup WNS slow (ns)     -13.576             -5.111
Hold WNS fast (ns)      -1.963              -2.282
core_clk insertion      3.53 to 6.60        3.47 to 6.08
core_clk pin slew       3.80                4.24
=====================  ==================  ==================

The cause is the SRAM rows. They block Metal1 to Metal4, and Metal5 runs
horizontally, so no signal can cross an SRAM vertically. A net with pins above
and below a macro goes around its end. The worst clock leaf net of the
scratch run has six registers within 250 um, one of them on the far side of
the 784 um wide destination table, and its wire reads 0.37 pF::

    Net clknet_4_14__leaf_u_core.u_thread_pipeline.g_thread[3].u_state_gate.gated_clk
     Wire capacitance: 0.37
     clkbuf_4_14__f_.../X output (sg13g2_buf_16) (1433, 1011)
     u_core.u_thread_pipeline.thread_state[447]$_DFF_PN0_/CLK (1495, 1234)

Both runs were stopped at the repair after global route (1609 setup endpoints
on the chip), and detailed routing was not started on either database. The
clock tree measures its slew and balance on placement parasitics, which do not
see the detour, so those leaf nets pass there. The tree step must either cut
its clusters at the SRAM rows or judge them on global-route parasitics. The
placement must keep the logic of a net on one side of a row, or leave
vertical channels through the rows.
