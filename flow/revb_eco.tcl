# revision B's settings of the post-route repair rounds, after those of flow/eco.tcl

# core_clk window
# the first clock round of a stage takes its ceiling from the latest sink, up to the top, and later rounds
# keep it
set core_clock_ceiling 0.0
set core_clock_top 3.15
# a cell goes in only where a branch falls at least half its delay short of the floor, so sinks settle up
# to 0.08 ns below it (2.555 ns against a floor of 2.639 ns at the tree stage of run revb-01), and the
# window is kept that much below the 0.45 ns aim
set core_clock_window 0.30
set core_clock_fixed 1
