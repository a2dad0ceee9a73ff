# core_clk, which also clocks the link domain through the clock mux
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test mode selects core_clk at the clock mux and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds link_clk low while it scans
set_case_analysis 0 [get_ports link_clk]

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

# tester
set tester_inputs [get_ports {rst_n scan_en scan_in[*] link_*_in_*}]
set tester_outputs [get_ports {scan_out[*] link_*_out_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n scan_en scan_in[*] link_*_in_*}]
# the tester drives the clock pad with an edge of at most 0.4 ns from 10 to 90% (0.3 ns from 20 to 80%,
# the standard cells' thresholds), as the board does in functional mode
set_input_transition 0.3 [get_ports core_clk]
set_load 10.0 $tester_outputs

# every port against core_clk at its pad
set_input_delay -clock core_clk -max 12.0 $tester_inputs
set_input_delay -clock core_clk -min 2.0 $tester_inputs
set_output_delay -clock core_clk -max 8.0 $tester_outputs
set_output_delay -clock core_clk -min -2.0 $tester_outputs
