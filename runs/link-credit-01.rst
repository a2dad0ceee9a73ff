Run link-credit-01: the shortest neighbour reset (design review DR-44)
======================================================================

The interface gave 4 cycles of ``link_clk`` of the reset line state as a neighbour reset's minimum length, the time the receiver needs to see the loss. Link credit needs more. With 4 cycles the chip still grants an entry in the cycle before it finds the link down (on the fourth registered sample) and then forgets it, while a port of this part that leaves reset counts grants from one cycle before it drives its first idle cycle.

``make link-credit-reset`` places two link ports of the part face to face (``tb/link_pair_tb.sv``), disables port B for 8 to 16 core cycles at eight phases of ``link_clk`` with and without traffic both ways, counts B's reset line at the pins, and compares each side's credit with the other side's grants after the link is back. Trials by reset line length, exact out of run (seed 1):

=================  ==================  ======================  ========================
Reset line cycles  Idle, both sources  Traffic, ECO 2 sources  Traffic, release sources
=================  ==================  ======================  ========================
4                  0 of 14             0 of 13                 0 of 18
5                  0 of 14             0 of 16                 0 of 15
6                  20 of 20            10 of 13                12 of 12
7                  13 of 13            15 of 15                18 of 18
8                  11 of 11            5 of 5                  4 of 4
=================  ==================  ======================  ========================

A failing trial of 6 cycles was traced: port A starts a token on its old credit on the edge on which its receiver finds the link down, B's link side had been in reset for 7 cycles of which its first finished a token, and B comes up one cycle before the token's first half arrives and stores it against its new grants. A ends with 257 credits for B's 256 grants. Runs at seeds 2 to 5 on the ECO 2 sources failed 3 to 18 such trials each, with none at 7 cycles or more.

The part's own resets drive the reset line for at least 9 cycles (``rst_n`` of 160 ns) and 7 (a link disable of 16 core cycles, with traffic). The interface now gives 7 cycles as the minimum neighbour reset, and the target judges every trial of 7 cycles and more. Its self-test accepts 5 cycles and must fail on their credit.

Not covered: the sweep samples eight phases and one seed, so 7 cycles rest on these trials and not on a proof, and the sign-off testbench's neighbours cannot see the miscount, because they count no grant in the cycle in which they drive their first idle cycle.
