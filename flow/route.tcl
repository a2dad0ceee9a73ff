source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

set ::clock_tree_built 1
load_stage hold
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# global route
# the router drops the tree's double-spacing rule net by net when it crowds a channel and then starts
# its iterations again, which never settled here, so the rule is taken off every net beforehand.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the router stops with an error when overflow is left after its extra iterations, and the database is
# kept for the congestion map
if {[catch {global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/congestion.rpt -verbose} message]} {
  write_db $build/groute_congested.odb
  error "route: $message"
}

estimate_parasitics -global_routing
report_timing_summary global_route
report_clock_tree core_clk
report_clock_tree link_clk

# repair against routed wires
# setup reads worse at global route than after the tree, and detours stretch some nets well past their
# placement estimate, so slews and timing are repaired on the global routes before detailed routing. The
# repair legalizes with the placer's default search, which can fail at the crowded west end of the memory
# channel; the placement is then legalized with a wider search and the repair goes on. The repaired
# placement is routed again from scratch.
proc repair_with_room {command} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {uplevel 1 $command} message]} {
      return
    }
    puts "route: $command stopped on its own legalizing ($message), legalized with a wider search"
    detailed_placement -max_displacement $::placement_displacement
  }
  error "route: $command did not finish in three attempts"
}
repair_with_room repair_design
repair_with_room [list repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent]
repair_with_room [list repair_timing -hold -hold_margin $hold_margin]

# clock drivers sized on the global routes
# repair leaves clock nets alone, and a clock net that detours round an SRAM row shows its slow edge only
# on its route, so the driver of every clock pin over the tree's limit goes one size up here. This comes
# after the repairs, which stop with EST-0104 on a database changed under the global-route parasitics.
set resized [dict create]
foreach clock_name {core_clk link_clk} {
  foreach pin [clock_sinks $clock_name] {
    if {[get_property $pin slew_max_rise] <= $clock_slew_limit} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || [$driver isOutputSignal] == 0} continue
    set inst [$driver getInst]
    if {[dict exists $resized [$inst getName]] || [$inst isDoNotTouch]} continue
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    dict set resized [$inst getName] $bigger
  }
}
puts "route: [dict size $resized] clock drivers one size up on the global routes"

detailed_placement -max_displacement $placement_displacement
check_placement -verbose
if {[catch {global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/congestion_repair.rpt -verbose} message]} {
  write_db $build/groute_congested.odb
  error "route: $message"
}
estimate_parasitics -global_routing
report_timing_summary global_route_repaired
report_clock_tree core_clk
report_clock_tree link_clk
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_cell_area global_route
save_stage groute

# detailed routing takes most of the run, so it starts only when timing on the global routes is nearly met.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
  set message [format "setup %.3f ns and hold %.3f ns at global route" $setup_slack $hold_slack]
  # a build for sign-off routes regardless, so that every check gets a layout to judge
  if {![info exists ::env(ROUTE_ANYWAY)] || $::env(ROUTE_ANYWAY) ne "1"} {
    error "route: $message, detailed routing not started"
  }
  puts "route: WARNING $message, routed anyway for sign-off"
}

# antennas
repair_with_room [list repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin]
detailed_placement -max_displacement $placement_displacement
check_placement -verbose

# filler cells
filler_placement $filler_cells
check_placement -verbose
global_connect

# detailed route
set_thread_count $route_threads
detailed_route -output_drc $build/route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1

save_stage route

# antennas again, on the real wires
set antenna_nets [check_antennas -report_file $build/route_antenna.rpt]
if {$antenna_nets > 0} {
  remove_fillers
  repair_with_room [list repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin]
  detailed_placement -max_displacement $placement_displacement
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build/route_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
  save_stage route
  check_antennas -report_file $build/route_antenna.rpt
}
report_cell_area route
