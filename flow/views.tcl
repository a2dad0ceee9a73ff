source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

read_libraries
read_db $build/final.odb
set block [ord::get_db_block]

set views $build/views
set base $views/$design_top
set modes {func shift}
file mkdir $views
file delete $base.lef $base.v $base.pwr.v $base.spef {*}[lmap mode $modes { string cat ${base}_$mode.sdc }] \
  {*}[glob -nocomplain ${base}_*.spef]

# abstract
write_abstract_lef -bloat_occupied_layers $base.lef

# netlists
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pwr.v

# constraints by mode
# read_sdc adds to the constraints already loaded, and read_sdc -mode wrote the union of both modes into
# each file, so the timer is cleared after every mode
foreach mode $modes {
  read_sdc $root/flow/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp ${base}_$mode.sdc
  sta::clear_sta
}

# parasitics by corner, the kit's nominal extraction with the capacitance scaled as the flow times it
set spef_corners {slow typical fast}
extract_parasitics -ext_model_file $rcx_rules
write_spef $base.nominal.spef
foreach corner $spef_corners {
  exec $::env(PYTHON_EXE) $root/scripts/scale_spef.py $base.nominal.spef ${base}_$corner.spef \
    $extraction_scale($corner) >@ stdout
}
file delete $base.nominal.spef

# expected content
set pins [llength [$block getBTerms]]
set supplies 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
  }
}
set instances [llength [$block getInsts]]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set instance_line {^ \S+ (\\\S+ +|[^\s\\]\S* )\(}
set expected [list \
  $base.lef pins {^  PIN } $pins \
  $base.v instances $instance_line $instances \
  $base.pwr.v instances $instance_line $instances \
  $base.pwr.v "supply ports" {^ inout } $supplies]
foreach corner $spef_corners {
  lappend expected ${base}_$corner.spef "routed nets" {^\*D_NET } $routed
}
foreach mode $modes {
  set channel [open $root/flow/constraints/$mode.sdc]
  set clocks [regexp -all -line {^create_clock } [read $channel]]
  close $channel
  lappend expected ${base}_$mode.sdc clocks {^create_clock } $clocks
  lappend expected ${base}_$mode.sdc "propagated clocks" {^set_propagated_clock } $clocks
}

# check every view
set failures 0
foreach {file label pattern count} $expected {
  set name [file tail $file]
  if {![file exists $file] || [file size $file] == 0} {
    puts "views: $name is missing or empty"
    incr failures
    continue
  }
  set channel [open $file]
  set found [regexp -all -line -- $pattern [read $channel]]
  close $channel
  puts [format "views: %-28s %-18s %6d of %6d" $name $label $found $count]
  if {$count == 0 || $found != $count} {
    incr failures
  }
}
if {$failures > 0} {
  error "views: $failures of [expr {[llength $expected] / 4}] checks failed in $views"
}
