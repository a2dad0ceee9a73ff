source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

# one mode a session, as the release's repair runs; each reads the stage before it
set mode $::env(REPAIR_MODE)
set source_stage $::env(REPAIR_FROM)
set target_stage $::env(REPAIR_TO)
set antenna_rounds 3
set slew_margin 20
set cap_margin 10
set setup_margin 0.1
set hold_margin 0.1

set ::clock_tree_built 1
load_stage $source_stage $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics of the routed wires, extracted in a session of their own and scaled by corner
set ::env(EXTRACT_DB) $build/$source_stage.odb
set ::env(EXTRACT_SPEF) $build/${target_stage}_nominal.spef
exec openroad -exit -no_init -threads $backend_threads -log $build/${target_stage}_extract.log \
  $root/flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  exec $::env(PYTHON_EXE) $root/scripts/scale_spef.py $build/${target_stage}_nominal.spef \
    $build/${target_stage}_$corner.spef $extraction_scale($corner) >@ stdout
  read_spef -corner $corner $build/${target_stage}_$corner.spef
}
report_timing_summary ${target_stage}_before
puts "repair: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"

# only the changed nets may be repaired; released cells on them stay free, because the resizer cannot
# buffer a net with a held load, and one that a repair resizes is set back, held and the repair run again
set changed [dict create]
foreach name [split [string trim [read [open $build/changed_nets.txt]]] "\n"] {
  dict set changed $name 1
}
# the reset and scan enable nets that the new registers joined are repaired in the last run only, and the
# clock nets never
foreach name [split [string trim [read [open $build/tree_nets.txt]]] "\n"] {
  if {![info exists ::env(REPAIR_LAST)] || [string match clknet* $name] || [string match clock_* $name]} {
    dict unset changed $name
  }
}
set start_masters [dict create]
set start_places [dict create]
foreach name [split [string trim [read [open $build/start_cells.txt]]] "\n"] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set start_masters $name [[$inst getMaster] getName]
    dict set start_places $name [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $changed [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} continue
  set on_changed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
      set on_changed 1
    }
  }
  if {!$on_changed} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
puts "repair: $held_nets nets and $held_cells released cells held, [dict size $changed] nets open to repair"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# The resizer can stop on a net whose global route does not reach every pin (RSZ-0074), which a new load
# beside a released net met in the first pass. A setup repair that stops so runs once more without
# buffering, and a pass that still stops keeps the repairs before it; the finished layout is judged by
# sign-off.
for {set pass 1} {$pass <= 3} {incr pass} {
  set repairs [list \
    [list repair_design -slew_margin $slew_margin -cap_margin $cap_margin] \
    [list repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal] \
    [list repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]]
  set stopped ""
  foreach command $repairs {
    if {![catch {{*}$command} message]} continue
    if {[string match "*RSZ-0074*" $message] && [lindex $command 1] eq "-setup"} {
      puts "repair: pass $pass, setup repair stopped on RSZ-0074, run again without buffering"
      if {![catch {{*}$command -skip_buffering} message]} continue
    }
    if {$pass == 1} {
      error $message
    }
    set stopped $message
    break
  }
  set reverted 0
  dict for {name master} $start_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "repair: released cell $name was removed"
    }
    # the resizer legalizes what it resizes or inserts, and may move a held cell, so the place is set back
    # with the size
    lassign [dict get $start_places $name] x y orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      $inst setDoNotTouch 0
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
      }
      $inst setLocation $x $y
      $inst setOrient $orient
      $inst setDoNotTouch 1
      incr reverted
    }
  }
  puts "repair: pass $pass set $reverted released cells back to their own size and place"
  if {$stopped ne ""} {
    puts "repair: pass $pass stopped on $stopped"
    break
  }
  if {$reverted == 0} break
}
# in the last run, new cells on paths that still miss setup go one size up, since the resizer's own choice
# on them was often a released cell, which is set back
proc larger {master} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster ${family}_$bigger] ne "NULL"} {
      return ${family}_$bigger
    }
  }
  return ""
}

set sizing_rounds [expr {[info exists ::env(REPAIR_LAST)] ? 3 : 0}]
for {set round 1} {$round <= $sizing_rounds} {incr round} {
  set upsized [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set cells [get_cells -quiet -of_objects $pin]
      if {![llength $cells]} continue
      set inst [$block findInst [get_full_name $cells]]
      if {$inst eq "NULL" || [dict exists $upsized [$inst getName]]} continue
      if {[dict exists $start_masters [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
      set bigger [larger [[$inst getMaster] getName]]
      if {$bigger eq ""} continue
      $inst swapMaster [$db findMaster $bigger]
      dict set upsized [$inst getName] 1
    }
  }
  set upsized [dict size $upsized]
  puts "repair: round $round put $upsized new cells on failing setup paths one size up"
  if {$upsized == 0} break
}
report_timing_summary ${target_stage}_repaired

# the holds end with the repairs: the router can move any neighbour, and a diode may go on any net
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# new and resized cells are legalized with the rest locked, and their nets routed again
set edited [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  dict set edited $name 1
}
detailed_placement -max_displacement $placement_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set rerouted [dict create]
foreach name [dict keys $edited] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed [$net getName] 1
}
puts "repair: [dict size $edited] cells added or resized, [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_$target_stage.rpt

proc route {} {
  filler_placement $::filler_cells
  check_placement -verbose
  global_connect
  set_thread_count $::route_threads
  detailed_route -output_drc $::build/${::target_stage}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
  set_thread_count $::backend_threads
}
route

# antenna diodes beside the changed nets only, every other cell locked
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antenna_nets [check_antennas -report_file $build/${target_stage}_antenna.rpt]
  puts "repair: antenna round $round, $antenna_nets nets over the ratio"
  if {$antenna_nets == 0} break
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set diodes_before [dict create]
  foreach inst [$block getInsts] {
    dict set diodes_before [$inst getName] 1
  }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_placement -max_displacement $placement_displacement
  foreach inst [$block getInsts] {
    if {[dict exists $diodes_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  route
}

# no released cell may have moved or changed size
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  lassign [dict get $start_places $name] x y orient
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    error "repair: released cell $name moved, changed size or went"
  }
}

set list [open $build/changed_nets.txt w]
puts $list [join [lsort [dict keys $changed]] "\n"]
close $list
save_stage $target_stage
