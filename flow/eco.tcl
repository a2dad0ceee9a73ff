source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set ::clock_tree_built 1
load_stage $source_stage $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires, from sign-off when given
if {[info exists ::env(ECO_SPEF_DIR)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $rcx_rules
}
report_timing_summary eco_before

# state of every cell before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the incremental router
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin

# only new and resized cells may move, so everything else is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $placement_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

# fill and detailed route
filler_placement $filler_cells
check_placement -verbose
global_connect
set_thread_count $route_threads
detailed_route -output_drc $build/route_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1

# rerouted long nets can break the antenna rule again.
set antenna_nets [check_antennas -report_file $build/eco_antenna.rpt]
if {$antenna_nets > 0} {
  remove_fillers
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build/route_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
}

save_stage eco
