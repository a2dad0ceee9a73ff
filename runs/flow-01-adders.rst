Ripple adders from the generic synthesis script
===============================================

The first placement of the scratch core missed core_clk by 7.9 ns. The worst
path ran through a 64-bit adder built as about fifty nand3 stages in series,
followed by a string of rebuffer cells that timing repair had added::

    _18815_/Y (sg13g2_nand3_1)   4.262 v
    ...
    rebuffer14251/X (sg13g2_buf_1) 16.472 ^
    -7.870   slack (VIOLATED)

The Yosys ``synth`` command runs an area-oriented ``abc -fast`` before the
mapping of the flow, and that pass had already flattened the Brent-Kung carry
tree into a ripple chain. The delay-targeted ABC run of the flow could not
recover the tree. Synthesis now runs ``synth -noabc`` and leaves all mapping
to the ABC script of the flow. The delay target of that script was also
lowered from 6.5 ns to 3.5 ns, because ABC sees neither wires nor realistic
loads.

=========================  ==========  ==========
Scratch core, func          before      after
=========================  ==========  ==========
WNS (ns)                    -7.870      -0.026
TNS (ns)                    -725.4      -0.03
Cell area, scan (um2)       470390      478347
=========================  ==========  ==========

The same run showed a single tie-low cell driving 1910 pins and an
unbuffered scan enable with 3769 loads, because the resizer leaves alone the
nets that the mode holds constant. Placement now clones ties next to their
loads, and repairs the design rules of the scan enable with its case analysis
lifted. Hold was not checked, because the clocks are still ideal.
