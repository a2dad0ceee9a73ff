# the machine is shared, so every back-end stage runs on this many threads
set backend_threads 4

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
# the kit's fanout limit of 8 holds on clock nets too
set cts_cluster_size 8
set cts_cluster_diameter 60
# registers behind one clock gate copy, one cluster of the tree, driven through one buffer
set clock_gate_fanout 8
set clock_gate_buffer sg13g2_buf_4
set clock_root_nets {core_clk_core u_core.link_clock}
# the input that test mode selects (func.sdc disables its arc)
set link_clock_mux u_core.u_link_clock_mux.u_cell
set link_clock_mux_test_pin A1
# the tree builder's name for the root buffer of core_clk; its input net ends the trunk from the pad
set core_clock_root_buffer clkbuf_0_core_clk_core
set cts_buffer_distance 300
# at the slow corner, about 140 ps at the typical one
set clock_slew_limit 0.22
set clock_split_rounds 6
# a part of a split net nearer than this to the driver, in um, keeps the driver
set clock_split_reach 100
set sram_clock_buffer sg13g2_buf_8
set sram_clock_pins {A_CLK B_CLK}
# a buffer's own delay at the slow corner, and what a millimetre of distance is worth against it
set sram_buffer_delay 0.15
set sram_distance_weight 0.5
set core_insertion_limit 3.5
set core_skew_limit 0.6
# core_clk is balanced into a window below its insertion target, less what routing adds, and link_clk
# into one below its own latest sink
set clock_latency_target(core_clk) 3.35
set clock_window(core_clk) 0.45
set clock_window(link_clk) 0.3
set clock_fixed_ceiling 0
set clock_balance_rounds 10
set clock_group_buffer sg13g2_buf_4
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_1 0.12}
set clock_delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}

# legalizing, in um: hold repair puts some 1,800 buffers beside the SRAM pins and pads, and the memory channel
# between the bank rows has free sites only hundreds of um away from its crowded west end
set placement_displacement {1000 500}

# repair after the tree
set hold_margin 0.04
set setup_margin 0.0
set repair_tns_percent 100

# global route
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
set congestion_iterations 40
# worst slack at global route below which detailed routing does not start
set route_setup_floor -0.3
set route_hold_floor -0.1

# filler cells only, because the kit's decap cells break M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed route, the one step given 8 threads, so run it when the machine is otherwise quiet
set route_threads 8
set route_end_iteration 64

# extraction
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# clock tree queries: a branch is a buffer or delay cell, or a clock gate through its clock pin
proc clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || $master in $::clock_delay_masters}]
}

proc branch_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[clock_buffer $inst]} {
    return [[$inst findITerm X] getNet]
  }
  if {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# earliest and latest sink arrival below a net or a pin, from the arrivals in sink_arrival
proc branch_range {net} {
  if {[info exists ::range($net)]} { return $::range($net) }
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_range $iterm] branch_low branch_high
    set low [expr {min($low, $branch_low)}]
    set high [expr {max($high, $branch_high)}]
  }
  set ::range($net) [list $low $high]
  return $::range($net)
}

proc iterm_range {iterm} {
  if {[info exists ::sink_arrival($iterm)]} {
    return [list $::sink_arrival($iterm) $::sink_arrival($iterm)]
  }
  set output [branch_output $iterm]
  if {$output eq "NULL"} { return {1e9 -1e9} }
  return [branch_range $output]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc insert_clock_cell {prefix cell pins x y} {
  set name ${prefix}_[incr ::clock_delay_count]
  set dbu_per_um [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {double($x) / $dbu_per_um}] [expr {double($y) / $dbu_per_um}]] -buffer_name $name -net_name ${name}_net
}

# the next drive strength of a buffer, or nothing at the largest
proc next_size {master} {
  if {[regexp {^(sg13g2_buf)_([0-9]+)$} $master -> family size]} {
    set sizes {1 2 4 8 16}
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      return ${family}_[lindex $sizes [expr {$index + 1}]]
    }
  }
  return ""
}

# clock figures at the slow corner, where late arrivals are longest
proc clock_sinks {clock_name} {
  set pins [dict create]
  set candidates [all_registers -clock $clock_name -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    foreach pin_name $::sram_clock_pins {
      lappend candidates {*}[get_pins -quiet [$inst getName]/$pin_name]
    }
  }
  # a two-port SRAM is listed under both of its clocks, so each pin is held to its own
  foreach pin $candidates {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] $clock_name] >= 0} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

proc report_clock_tree {clock_name} {
  set total 0.0
  set count 0
  set low 1e9
  set high -1e9
  set sram_count 0
  set sram_low 1e9
  set sram_high -1e9
  set slew 0.0
  foreach pin [clock_sinks $clock_name] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no arrival of $clock_name at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
    incr count
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    if {[string match *_CLK [get_full_name $pin]]} {
      incr sram_count
      set sram_low [expr {min($sram_low, $arrival)}]
      set sram_high [expr {max($sram_high, $arrival)}]
    }
  }
  set mean [expr {$total / $count}]
  set line [format "clock %s: %d sinks, insertion %.3f to %.3f ns, mean %.3f, skew %.3f, slew %.3f" \
    $clock_name $count $low $high $mean [expr {$high - $low}] $slew]
  if {$sram_count > 0} {
    append line [format ", %d SRAM pins %.3f to %.3f" $sram_count $sram_low $sram_high]
  }
  puts $line
  return [list $low $high $mean]
}

# worst slack by corner, total negative slack over both
proc report_timing_summary {label} {
  foreach corner $::corners {
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "no constrained $delay path at the $corner corner"
      }
      lappend figures [get_property [lindex $paths 0] slack]
    }
    puts [format "%s %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $corner {*}$figures]
  }
  puts [format "%s: setup TNS %.3f ns, hold TNS %.3f ns" $label \
    [sta::total_negative_slack_cmd max] [sta::total_negative_slack_cmd min]]
}

# a revision's own back-end settings
if {[info exists ::env(FLOW_REVISION_BACKEND)] && $::env(FLOW_REVISION_BACKEND) ne ""} {
  source [file join [pwd] $::env(FLOW_REVISION_BACKEND)]
}
