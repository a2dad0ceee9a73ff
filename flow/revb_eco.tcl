# revision B's settings of the post-route repair rounds, after those of flow/eco.tcl

# core_clk window
# the first clock round of a stage takes its ceiling from the latest sink, up to the top, and later rounds
# keep it
set core_clock_ceiling 0.0
set core_clock_top 3.15
set core_clock_window 0.35
set core_clock_fixed 1
