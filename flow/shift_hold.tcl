source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

# in shift mode the clock mux hands core_clk to the link registers, so every path between the two
# trees gets a hold check that the functional mode cuts. Its misses are repaired here in a session of
# their own, because the two modes cannot be loaded together.
set ::clock_tree_built 1
load_stage cts shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_summary shift

# scan_en is held at 0 in the functional constraints, so the long wires of its tree are repaired here
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $placement_displacement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary shift
report_clock_tree core_clk

report_cell_area hold
save_stage hold
