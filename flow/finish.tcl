source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

set stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "route"}]
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the wide pad straps get their slits
source $root/flow/pad_strap_slits.tcl
slit_pad_straps

# placement
check_placement -verbose
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "finish: $unplaced instances are not placed"
}

# router markers
if {![file exists $build/${stage}_drc.rpt]} {
  error "finish: no report of the detailed router in $build"
}
set markers 0
set report [open $build/${stage}_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "finish: $markers markers of the detailed router"

# antennas
set antenna_nets [check_antennas -report_file $build/final_antenna.rpt]
puts "finish: $antenna_nets nets over the antenna ratio"

# unrouted nets
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  # a chip pin sits on its pad's pad pin under the bond pad, so that net needs no wire
  set on_pads 1
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && ![string match bondpad_* [[[$iterm getInst] getMaster] getName]]} {
      set on_pads 0
    }
  }
  if {$on_pads && [llength [$net getBTerms]] > 0} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
    puts "finish: no wire on [$net getName]"
  }
}

# final views
# the database and the DEF are written before extraction, which drops the router's patches.
report_cell_area final
save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
# the kit's rules are nominal, so each corner's copy has its capacitance scaled
foreach corner {slow typical fast} {
  exec $::env(PYTHON_EXE) $root/scripts/scale_spef.py $build/final.spef $build/final_$corner.spef $extraction_scale($corner) >@ stdout
}
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
report_clock_tree core_clk
report_clock_tree link_clk
report_timing_summary final
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$markers > 0 || $antenna_nets > 0 || $open_nets > 0} {
  set message "$markers router markers, $antenna_nets antenna nets, $open_nets nets without wires"
  # a build for sign-off goes on to the GDS, where the sign-off checks judge what is left
  if {![info exists ::env(ROUTE_ANYWAY)] || $::env(ROUTE_ANYWAY) ne "1"} {
    error "finish: $message"
  }
  puts "finish: WARNING $message"
}
