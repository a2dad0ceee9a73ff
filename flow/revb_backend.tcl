# revision B's back-end settings, after flow/backend.tcl

# clock tree
# core_clk is balanced into a window below its own latest sink instead of being lifted to a target, and
# that ceiling is held from the first round, so that the cells of one round cannot raise the next window
unset -nocomplain clock_latency_target(core_clk)
set clock_fixed_ceiling 1
set clock_window(core_clk) 0.35
# delay cells are budgeted at the delays that they showed at the slow corner on the routed database of
# Release 1.3, since at the former 0.12 ns a buf_1 (0.10 to 0.21 ns) lifted branches above the window
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_1 0.15}
