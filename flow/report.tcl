source [file join [pwd] flow/load.tcl]

set mode $::env(MODE)
load_stage place $mode
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min

# setup misses by unit, from the endpoint's instance path
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^u_core[./]([^./]+)} $name -> unit]} { return $unit }
  return top
}
# the launching register or port, first along the path from its endpoint back to the clock
proc start_of {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" && [llength [get_cells -quiet -of_objects $pin]]} continue
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} { return $pin }
    if {[string match {sg13g2_*df*} [get_property $cells ref_name]] || [string match {RM_*} [get_property $cells ref_name]]} { return $pin }
  }
  return [[$path_end vertex] pin]
}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set table [dict create]
foreach end $ends {
  set slack [$end slack]
  set unit [unit_of [[$end vertex] pin]]
  set start [unit_of [start_of $end]]
  dict lappend table $unit [list $slack $start $end]
}
puts [format "%-22s %9s %9s %10s  %s" unit endpoints worst_ns tns_ns "worst path starts in"]
dict for {unit entries} $table {
  set entries [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $entries { set total [expr {$total + [lindex $entry 0]}] }
  puts [format "%-22s %9d %9.3f %10.1f  %s" $unit [llength $entries] \
    [expr {[lindex $entries 0 0] * 1e9}] [expr {$total * 1e9}] [lindex $entries 0 1]]
}
dict for {unit entries} $table {
  set worst [lindex [lsort -real -index 0 $entries] 0 2]
  puts "\nworst path ending in $unit"
  report_checks -path_delay max -to [[$worst vertex] pin] -format full -fields {fanout} -digits 3
}

if {$mode eq "func"} {
  dict for {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt
  report_design_area
}
