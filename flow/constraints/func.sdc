# core_clk
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link_clk, asynchronous to core_clk
create_clock -name link_clk -period 20.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
set_clock_uncertainty -hold 0.6 [get_clocks link_clk]

# test logic idles in functional mode, so link_clk passes the clock mux
set_case_analysis 0 [get_ports test_mode]
# scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]
# the timer keeps core_clk live through the clock mux's deselected input, so cut that arc
set_disable_timing -from A1 -to X [get_cells u_core.u_link_clock_mux.u_cell]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# electrical limits
# the kit's own 2.5 ns lets a small cell drive a long wire, which global routing then stretches round the
# SRAM rows, so data edges are held to 1 ns and clock edges to 0.5 ns
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# board
set link_inputs [get_ports {link_*_in_*}]
set link_outputs [get_ports {link_*_out_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n scan_in[*] link_*_in_*}]
# The board drives each clock pad with an edge of at most 0.4 ns from 10 to 90%, so that the pad pin stays
# within the clock slew limit (a buf_4 model gave 0.53 ns there). The SDC's transitions follow the
# standard cells' 20 to 80% thresholds, in which that edge is 0.3 ns.
set_input_transition 0.3 [get_ports {core_clk link_clk}]
set_load 10.0 [get_ports {link_*_out_* scan_out[*]}]

# links, against link_clk at its pad
set_input_delay -clock link_clk -max 12.0 $link_inputs
set_input_delay -clock link_clk -min 2.0 $link_inputs
set_output_delay -clock link_clk -max 8.0 $link_outputs
set_output_delay -clock link_clk -min -2.0 $link_outputs

# scan ports, against core_clk at its pad
set_input_delay -clock core_clk -max 4.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 1.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 4.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min -1.0 [get_ports {scan_out[*]}]
# scan outputs are observed only in shift mode, where shift.sdc times them
set_false_path -to [get_ports {scan_out[*]}]

# the reset pin has no timing relation to either clock, and this delay only anchors the bound below
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
# the reset pin is asynchronous and reaches only the two reset synchronizers in this mode
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# its removal is covered by the synchronizers
set_false_path -hold -from [get_ports rst_n]

# Gray pointers, enables and link status cross to link_clk through synchronizers; keep their skew within a core cycle
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# synchronizers take care of hold across the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# the same crossings towards core_clk, bounded alike
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# synchronizers take care of hold across the clocks
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
