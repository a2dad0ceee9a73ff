source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

set ::clock_tree_built 1
load_stage start
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set edits_file $::env(ECO_EDITS)
set scan_master sg13g2_sdfrbpq_1

# start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set names [open $build/start_cells.txt w]
puts $names [join [dict keys $start_cells] "\n"]
close $names
remove_fillers
global_route -start_incremental

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# a name with a plus sign is a net that the edits create
proc edit_net {name} {
  if {[string index $name 0] ne "+"} {
    return [find_net $name]
  }
  set block [ord::get_db_block]
  set name [string range $name 1 end]
  if {[dict exists $::start_nets $name]} {
    error "eco: new net $name has the name of a released net"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

set touched [dict create]
set added {}
set removed 0
set rewired 0
# names hold backslashes, so lines are split on spaces and never read as Tcl lists
set edits {}
foreach line [split [string trim [read [open $edits_file]]] "\n"] {
  lappend edits [split $line " "]
}

# removed logic
foreach line $edits {
  if {[lindex $line 0] ne "remove"} continue
  set inst [find_inst [lindex $line 1]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# new logic and registers
foreach line $edits {
  set kind [lindex $line 0]
  if {$kind ni {cell flop}} continue
  if {$kind eq "cell"} {
    lassign $line - name master_name
    set pins [lrange $line 3 end]
  } else {
    lassign $line - name
    set master_name $scan_master
    set pins [lrange $line 2 end]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach pair $pins {
    set pin [lindex [split $pair =] 0]
    set nets [string range $pair [expr {[string length $pin] + 1}] end]
    # a register's clock, reset and scan enable are chosen once it is placed
    if {[llength [split $nets |]] > 1 || $pin in {CLK SCE RESET_B}} {
      dict set choices($name) $pin [split $nets |]
      continue
    }
    attach $inst $pin [edit_net $nets]
  }
}

# rewired register inputs and clock gate enables
foreach line $edits {
  if {[lindex $line 0] ne "connect"} continue
  lassign $line - name pin net_name
  attach [find_inst $name] $pin [edit_net $net_name]
  incr rewired
}

# cut points: every released load of an old net moves to the new net that replaces it, diodes aside,
# which go or stay with the old net, and the new gate that may read the old net keeps it
foreach line $edits {
  if {[lindex $line 0] ne "move"} continue
  set old_net [find_net [lindex $line 1]]
  set new_net [edit_net [lindex $line 2]]
  foreach iterm [$old_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    if {[lsearch -exact $added [$iterm getInst]] >= 0} continue
    attach [$iterm getInst] [[$iterm getMTerm] getName] $new_net
    incr rewired
  }
}

# scan: the new registers follow their anchor in its chain
foreach line $edits {
  if {[lindex $line 0] ne "scan"} continue
  set next [find_inst [lindex $line 2]]
  set next_pin [lindex $line 3]
  set feed [[$next findITerm $next_pin] getNet]
  foreach name [lrange $line 4 end] {
    set inst [find_inst $name]
    attach $inst SCD $feed
    set feed [[$inst findITerm Q] getNet]
  }
  attach $next $next_pin $feed
}

# new cells start at the middle of what they connect to, placed neighbours first
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq ""} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

# A cell that reads a widely spread net, such as a link's down flag, is drawn by the middle of all its pins
# far from the rest of its logic (1.2 mm wires and -10 ns at the slow corner on ECO 2's first edit). With
# ECO_NEAREST set, each net then counts only its pin nearest to the cell. ECO 1 keeps the middle of all pins,
# so that its database is rebuilt as released.
proc nearest_centre {inst} {
  lassign [$inst getLocation] own_x own_y
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set best ""
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    if {$best ne ""} {
      lappend xs [lindex $best 1]
      lappend ys [lindex $best 2]
    }
  }
  if {$xs eq ""} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# a released net and the nets that plain buffers drive from it carry one value
proc buffered_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {$queue ne ""} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [$master getName]]} continue
      set output [[$iterm getInst] findITerm X]
      set copy [$output getNet]
      if {$copy eq "NULL" || $copy in $copies} continue
      lappend copies $copy
      lappend queue $copy
    }
  }
  return $copies
}

# only pins of cells that the edit keeps count, since new cells on the net are not routed yet
proc nearest_pin_distance {net inst} {
  lassign [$inst getLocation] own_x own_y
  set best ""
  foreach other [$net getITerms] {
    set neighbour [$other getInst]
    if {$neighbour eq $inst || ![$neighbour isPlaced] || [dict exists $::added_names [$neighbour getName]]} continue
    lassign [$neighbour getLocation] x y
    set distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc settle {passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $::added {
      set centre [nearest_centre $inst]
      if {$centre eq ""} continue
      $inst setLocation {*}$centre
    }
  }
}

# The netlist change takes any released net of the right value, often the one ahead of a buffer tree whose
# copies run where the new logic is (a link's down flag read at its port, 1 mm from the switch). With
# ECO_NEAREST, a new cell reads instead whichever copy has a pin nearest to it.
if {[info exists ::env(ECO_NEAREST)] && $::env(ECO_NEAREST) eq "1"} {
  set added_names [dict create]
  foreach inst $added {
    dict set added_names [$inst getName] 1
  }
  settle 8
  set retargeted 0
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $start_nets [$net getName]]} continue
      set best $net
      set best_distance [nearest_pin_distance $net $inst]
      foreach copy [buffered_copies $net] {
        set distance [nearest_pin_distance $copy $inst]
        if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
          set best $copy
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        attach $inst [[$iterm getMTerm] getName] $best
        incr retargeted
      }
    }
  }
  puts "eco: $retargeted new cell inputs read a nearer buffered copy of their net"
  settle 4
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
}

# Clock, reset and scan enable of the new registers. Every clock leaf, scan enable and reset net near the
# transmitters is at the fanout limit, and a leaf's clock slew rises by up to 0.4 ps for each um of wire
# that it gains (run eco1-02's trials at the typical corner). Once the new cells are legal at the middle of
# their logic, a new register therefore takes, among the leaves of its clock with room that reach no more
# than two cluster diameters from their driver, the one whose nearest pin is nearest to it, or the leaf of
# the register that it feeds or that feeds it where that is at most half a diameter farther; a register
# more than a diameter away moves beside that pin, and goes back where the rows there are full and its
# legal place is farther from the leaf than before. Scan enable and reset come from a net of their
# function with room within reach; where none has room, a buffer takes the place of the nearest released
# register pin on a net of that function, so that the released net keeps its load count and gains no long
# wire, and the buffer drives that pin and the new registers. The reach doubles where nothing of the
# function lies within it.
set tree_reach 80

proc room {net} {
  return [expr {$::fanout_limit - [load_count $net]}]
}

proc distance_to {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e18
  }
  lassign [[$driver getInst] getLocation] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

proc nearest_with_room {nets x y {reach 1e18}} {
  set best ""
  set best_distance $reach
  foreach net $nets {
    if {[room $net] < 1} continue
    set distance [distance_to $net $x $y]
    if {$distance <= $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the fewest microns from an instance to another pin of a net, and that pin's instance
proc nearest_pin {net inst} {
  lassign [$inst getLocation] x y
  set best 1e18
  set best_inst ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best} {
      set best $distance
      set best_inst $other
    }
  }
  return [list $best $best_inst]
}

# the new cells are legalized with every released cell locked
proc legalize_new {} {
  set new [dict create]
  foreach inst $::added {
    dict set new $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::placement_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the added registers that feed a register or that it feeds
proc partners {inst} {
  set found {}
  foreach pin {D Q} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [info exists ::choices([$other getName])]} {
        lappend found [$other getName]
      }
    }
  }
  return $found
}

# how far a leaf reaches from its driver in the released tree
set leaf_reach [dict create]
proc leaf_reach {net} {
  if {![dict exists $::leaf_reach [$net getName]]} {
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set reach 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $::added $inst] >= 0} continue
      lassign [$inst getLocation] x y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    dict set ::leaf_reach [$net getName] $reach
  }
  return [dict get $::leaf_reach [$net getName]]
}

set clock_of [dict create]
set homes [dict create]
legalize_new
foreach name [lsort [array names choices]] {
  set inst [find_inst $name]
  set best ""
  set best_gap 1e18
  foreach net_name [dict get $choices($name) CLK] {
    set net [find_net $net_name]
    if {[room $net] < 1 || [leaf_reach $net] > 2 * $cts_cluster_diameter * $dbu} continue
    set gap [lindex [nearest_pin $net $inst] 0]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no compact clock leaf with room for $name"
  }
  foreach partner [partners $inst] {
    if {![dict exists $clock_of $partner]} continue
    set net [dict get $clock_of $partner]
    if {[lsearch -exact [dict get $choices($name) CLK] [$net getName]] < 0 || [room $net] < 1} continue
    set gap [lindex [nearest_pin $net $inst] 0]
    if {$gap <= $best_gap + $cts_cluster_diameter * $dbu / 2} {
      set best $net
      set best_gap $gap
      break
    }
  }
  attach $inst CLK $best
  dict set clock_of $name $best
  if {$best_gap > $cts_cluster_diameter * $dbu} {
    dict set homes $name [list [$inst getLocation] $best_gap]
    $inst setLocation {*}[[lindex [nearest_pin $best $inst] 1] getLocation]
  }
}
legalize_new
set returned 0
dict for {name home} $homes {
  lassign $home location gap
  set inst [find_inst $name]
  if {[lindex [nearest_pin [[$inst findITerm CLK] getNet] $inst] 0] > $gap} {
    $inst setLocation {*}$location
    incr returned
  }
}
if {$returned > 0} {
  legalize_new
}
puts "eco: [dict size $homes] new registers moved beside their clock leaf, $returned of them back"
set farthest 0
dict for {name net} $clock_of {
  set farthest [expr {max($farthest, [lindex [nearest_pin $net [find_inst $name]] 0])}]
}
puts [format "eco: farthest new register %.0f um from a pin of its clock leaf" [expr {double($farthest) / $dbu}]]

# tree buffers are named for the level, since the start database may hold those of an earlier ECO
set tree_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set tree_buffers 0
set tree_attached {}
set tree_nets [dict create]
proc tree_net {inst pin candidates} {
  lassign [$inst getLocation] x y
  set key [list $pin $candidates]
  set nets [lmap name $candidates { find_net $name }]
  set own {}
  if {[dict exists $::tree_nets $key]} {
    set own [dict get $::tree_nets $key]
  }
  # the reach doubles up to three times where nothing of the function is within it
  for {set reach [expr {$::tree_reach * $::dbu}]} {$reach <= 8 * $::tree_reach * $::dbu} {set reach [expr {2 * $reach}]} {
    set net [nearest_with_room [concat $own $nets] $x $y $reach]
    if {$net ne ""} {
      return $net
    }
    set best ""
    set best_distance $reach
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne $pin} continue
        set load [$iterm getInst]
        if {[lsearch -exact $::added $load] >= 0} continue
        if {![string match sg13g2_sdf* [[$load getMaster] getName]]} continue
        lassign [$load getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance <= $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    return ""
  }
  set parent [$best getNet]
  set load [$best getInst]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::scan_enable_leaf_buffer] ${::tree_prefix}_tree_buffer_[incr ::tree_buffers]]
  set output [odb::dbNet_create [ord::get_db_block] ${::tree_prefix}_tree_net_$::tree_buffers]
  lappend ::added $buffer
  $buffer setLocation {*}[$load getLocation]
  $buffer setPlacementStatus PLACED
  attach $buffer A $parent
  attach $buffer X $output
  attach $load $pin $output
  puts [format "eco: %s takes %s/%s from %s, %.0f um from %s" [$buffer getName] [$load getName] $pin \
    [$parent getName] [expr {double($best_distance) / $::dbu}] [$inst getName]]
  dict lappend ::tree_nets $key $output
  return $output
}

foreach name [lsort [array names choices]] {
  set inst [find_inst $name]
  dict for {pin candidates} $choices($name) {
    if {$pin eq "CLK"} continue
    set net [tree_net $inst $pin $candidates]
    if {$net eq ""} {
      error "eco: no net of $name/$pin with room or a register pin within [expr {8 * $tree_reach}] um"
    }
    attach $inst $pin $net
    lappend tree_attached [$net getName]
  }
  lappend tree_attached [[[$inst findITerm CLK] getNet] getName]
}
puts "eco: $tree_buffers buffers added to the scan enable and reset trees"
foreach pin {CLK SCE RESET_B} {
  set farthest 0
  foreach name [array names choices] {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, [distance_to [[$inst findITerm $pin] getNet] $x $y])}]
  }
  puts [format "eco: farthest %s driver of a new register %.0f um away" $pin [expr {double($farthest) / $dbu}]]
}

# A new cell far from the released driver of a net that it reads loads that driver with its wire, and the
# released paths through the driver slow down (-0.28 ns into link S's receive_valid on ECO 2's second edit,
# where the resizer stopped on that net with RSZ-0074). With ECO_ISOLATE set to a distance in um, the new
# loads of a released net that lie farther than that from its driver take a buffer placed beside the driver.
if {[info exists ::env(ECO_ISOLATE)] && $::env(ECO_ISOLATE) ne ""} {
  set isolate_reach [expr {$::env(ECO_ISOLATE) * $dbu}]
  set new_cells [dict create]
  foreach inst $added {
    dict set new_cells $inst 1
  }
  set read_nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      if {![dict exists $start_nets [$net getName]] || [lsearch -exact $tree_attached [$net getName]] >= 0} continue
      dict set read_nets [$net getName] $net
    }
  }
  set isolated 0
  foreach name [lsort [dict keys $read_nets]] {
    set net [dict get $read_nets $name]
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $new_cells [$driver getInst]]} continue
    set source [$driver getInst]
    if {[[$source getMaster] getType] ne "CORE" || [string match sg13g2_tie* [[$source getMaster] getName]]} continue
    lassign [$source getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $new_cells $load]} continue
      lassign [$load getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $isolate_reach} {
        lappend far $iterm
      }
    }
    if {$far eq ""} continue
    incr isolated
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${tree_prefix}_isolation_buffer_$isolated]
    set output [odb::dbNet_create $block ${tree_prefix}_isolation_net_$isolated]
    lappend added $buffer
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    attach $buffer A $net
    attach $buffer X $output
    foreach iterm $far {
      attach [$iterm getInst] [[$iterm getMTerm] getName] $output
    }
  }
  puts "eco: $isolated released nets drive their far new loads through a buffer beside the driver"
}

# the clock, reset and scan enable nets that only gained a load are left to their trees in the repairs
set list [open $build/tree_nets.txt w]
puts $list [join [lsort -unique $tree_attached] "\n"]
close $list
global_connect

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $placement_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

# nets left with no pin go, after the global route where they are many, since deleting them inside its
# incremental mode crashed it (375 nets of ECO 2)
set late_delete [expr {[info exists ::env(ECO_LATE_DELETE)] && $::env(ECO_LATE_DELETE) eq "1"}]
set dangling 0
proc delete_dangling {} {
  foreach name [dict keys $::touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      dict unset ::touched $name
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset ::touched $name
      incr ::dangling
    }
  }
}
if {!$late_delete} {
  delete_dangling
}

puts "eco: $removed cells removed, [llength $added] added, $rewired pins rewired, $dangling nets deleted"
puts "eco: [dict size $touched] nets to route"
set changed_nets [open $build/changed_nets.txt w]
puts $changed_nets [join [lsort [dict keys $touched]] "\n"]
close $changed_nets
foreach line [split [exec grep {^chain } $::env(ECO_REPORT)] "\n"] {
  puts "eco: $line"
}

# route the changed nets
foreach name [dict keys $touched] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/congestion_edit.rpt
if {$late_delete} {
  delete_dangling
  puts "eco: $dangling nets deleted after the global route, [dict size $touched] routed"
  set changed_nets [open $build/changed_nets.txt w]
  puts $changed_nets [join [lsort [dict keys $touched]] "\n"]
  close $changed_nets
}
filler_placement $filler_cells
check_placement -verbose
global_connect
set_thread_count $route_threads
detailed_route -output_drc $build/edit_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count $backend_threads

# start cells that moved
set moved 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $state} {
    incr moved
    puts "eco: $name moved or resized"
  }
}
puts "eco: $moved start cells moved or resized"
save_stage edit
write_verilog $build/edit.v
