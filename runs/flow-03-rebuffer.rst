Rebuffer strings in timing repair
=================================

With the RTL of the units in place (5751 flops, 0.71 mm2 of cells counted as
scan flops), setup repair after placement ended at -1.09 ns by its own count
and at -1.94 ns when the placed database was timed again. The worst path ran
from the credit counter of a channel-end slot into the token switch. It
carried over thirty ``rebuffer`` cells in series, each adding about 0.1 ns.

A run with ``repair_timing -skip_buffering`` removed the strings but lost the
useful buffering as well. Timed again after placement it read 0.26 ns better
than the run with buffering (table), and still missed by 1.68 ns.

=====================================  =========  =========
Real RTL, func, placed                  WNS (ns)   TNS (ns)
=====================================  =========  =========
repair with buffering                   -1.944     -262.3
repair by sizing only                   -1.683     -247.2
=====================================  =========  =========

Placement now repairs with buffering, then removes every rebuffer that drives
only another rebuffer, and repairs once more by sizing. The remaining misses
sat in the logic of the channel-end unit, about forty gates deep, which led to
the change recorded in flow-05.
