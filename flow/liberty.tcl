source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni $corners} {
  error "liberty: VIEW_CORNER must be one of $corners"
}
set base $build/views/$design_top
set model ${base}_$corner.lib
file delete $model
set parasitics ${base}_$corner.spef
if {![file exists $parasitics] || [file size $parasitics] == 0} {
  error "liberty: no parasitics in $parasitics"
}

# only this corner's libraries are read, because with both loaded the model takes
# its clock-to-output arcs from the slow corner and hides hold misses at the fast one
define_corners $corner
foreach lib $corner_lib($corner) {
  read_liberty -corner $corner $lib
}
read_db $build/final.odb
read_sdc $root/flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# a name in the SPEF that the database lacks only warns and drops that part of the parasitics
sta::redirect_string_begin
read_spef $parasitics
set messages [sta::redirect_string_end]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $messages]
if {$warnings > 0} {
  puts [join [lrange [split $messages \n] 0 9] \n]
  error "liberty: $warnings warnings reading $parasitics"
}
report_parasitic_annotation

write_timing_model -scene $corner -library_name ${design_top}_$corner $model

# model content
if {![file exists $model]} {
  error "liberty: no model written to $model"
}
set channel [open $model]
set text [read $channel]
close $channel
set ports [llength [[ord::get_db_block] getBTerms]]
set pins [regexp -all -line {^\s*pin\(} $text]
set outputs [regexp -all -line {timing_type : (rising|falling)_edge;} $text]
set setups [regexp -all -line {timing_type : setup_(rising|falling);} $text]
puts "liberty: $corner model with $pins of $ports pins, $outputs clock-to-output arcs, $setups setup checks"
if {$pins != $ports || $outputs == 0 || $setups == 0} {
  error "liberty: empty or incomplete model in $model"
}
