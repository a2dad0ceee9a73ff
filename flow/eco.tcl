# ECO on the routed database: the last repairs on extracted parasitics, then an incremental route.
#
# Every change is made on the routed layout, so that unchanged cells keep their places and unchanged
# nets keep their wires:
#   - the clock mux's test input is moved from a core_clk leaf to the core_clk root net, so that in
#     shift mode the link registers are clocked near the core registers' mean arrival;
#   - drivers of clock pins whose slew is over the clock slew limit are sized up;
#   - slew, capacitance and fanout repair, then setup and hold repair, in func mode at both corners.
source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

# settings of this stage
# the kit's extraction rules are nominal: capacitance at the slow and fast corners, as a factor
set extraction_scale(slow) 1.12
set extraction_scale(fast) 0.88
set link_clock_mux u_core.u_link_clock_mux.u_cell
# the input that test mode selects (func.sdc disables its arc)
set link_clock_mux_test_pin A1
# the root buffer of the core_clk tree; its input net ends the trunk from the pad
set core_clock_root_buffer clkbuf_0_core_clk_core
# at the slow corner; the sign-off bar is 150 ps at the typical corner, about 0.22 ns slow, and the first
# round, whose new nets had no wire estimates, left ten pins at 185 ps typical
set eco_clock_slew_limit 0.18
set eco_clock_slew_rounds 3
# percent
set eco_slew_margin 10
set eco_cap_margin 10
# ns
set eco_setup_margin 0.1
# the flow's scaled extraction read fast-corner hold 0.09 ns better than sign-off on the first ECO round;
# 0.12 ns brought 933 endpoints into hold repair and 772 buffers
set eco_hold_margin 0.1
set eco_antenna_rounds 2

# a round repairs in one mode, because the two modes cannot be loaded together: func first, then
# shift for the hold paths that only test mode has (core_clk clocks the link tree through the mux)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set target_stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
puts "eco: $mode mode, from $source_stage to $target_stage"
set ::clock_tree_built 1
load_stage $source_stage $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires: the kit's rules are nominal, so each corner gets the extracted
# capacitance scaled by its factor (above), and each corner reads its own file
# extracted in a session of its own, because extraction drops the router's patches from the wires here
set ::env(EXTRACT_DB) $build/$source_stage.odb
set ::env(EXTRACT_SPEF) $build/${target_stage}_nominal.spef
exec openroad -exit -no_init -threads $backend_threads -log $build/${target_stage}_extract.log \
  $root/flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  exec $::env(PYTHON_EXE) $root/scripts/scale_spef.py $build/${target_stage}_nominal.spef \
    $build/${target_stage}_$corner.spef $extraction_scale($corner) >@ stdout
  read_spef -corner $corner $build/${target_stage}_$corner.spef
}
report_timing_summary eco_before
report_check_types -max_slew -max_capacitance -max_fanout

# state of every cell before the edits
set before [dict create]
# and the net on each of its pins, since a repair may swap the nets of two pins of one cell
proc connections {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pairs [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pairs
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [connections $inst]]
}
# nets whose connections change here, besides those of moved or resized cells
set rewired [dict create]

remove_fillers
global_route -start_incremental

# 1. the clock mux's test input on the core_clk root net
set mux [$block findInst $link_clock_mux]
set root_buffer [$block findInst $core_clock_root_buffer]
if {$mux eq "NULL" || $root_buffer eq "NULL"} {
  error "eco: clock mux $link_clock_mux or root buffer $core_clock_root_buffer not found"
}
set root_net [[$root_buffer findITerm A] getNet]
set test_input [$mux findITerm $link_clock_mux_test_pin]
set old_net [$test_input getNet]
if {$old_net eq "NULL"} {
  error "eco: $link_clock_mux/$link_clock_mux_test_pin is not connected"
}
if {[$old_net getName] ne [$root_net getName]} {
  puts "eco: $link_clock_mux/$link_clock_mux_test_pin moved from [$old_net getName] to [$root_net getName]"
  $test_input disconnect
  $test_input connect $root_net
  dict set rewired [$old_net getName] $old_net
  dict set rewired [$root_net getName] $root_net
}

# 2. clock pins over the slew limit: their drivers one size up, a round at a time
proc clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    foreach pin_name $::sram_clock_pins {
      lappend pins {*}[get_pins -quiet [$inst getName]/$pin_name]
    }
  }
  return $pins
}
proc next_size {master} {
  if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} {
    set sizes {1 2 4 8 16}
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      return ${family}_[lindex $sizes [expr {$index + 1}]]
    }
  } elseif {$master eq "sg13g2_mux2_1"} {
    return sg13g2_mux2_2
  }
  return ""
}
# a buffer at the largest size gets a twin beside the far half of its loads, fed from its own input
proc split_clock_net {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x0 y0
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
  }
  if {[llength $loads] < 2} {
    puts "eco: clock driver $name drives [llength $loads] pin, nothing to split"
    return
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set sum_x [expr {$sum_x + [lindex $load 2]}]
    set sum_y [expr {$sum_y + [lindex $load 3]}]
  }
  # names stay unique over the ECO rounds, each of which may split the same net again
  set twin_name ${name}_split
  set twin_net_name [$output getName]_split
  for {set serial 2} {[$block findInst $twin_name] ne "NULL" || [$block findNet $twin_net_name] ne "NULL"} {incr serial} {
    set twin_name ${name}_split$serial
    set twin_net_name [$output getName]_split$serial
  }
  set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
  $twin setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block $twin_net_name]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input
  [$twin findITerm X] connect $twin_net
  foreach load $far {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  dict set ::rewired [$input getName] $input
  dict set ::rewired [$output getName] $output
  puts "eco: clock net [$output getName] split, [llength $far] of [llength $loads] loads to $twin_name"
}
set split [dict create]
for {set round 1} {$round <= $eco_clock_slew_rounds} {incr round} {
  set drivers [dict create]
  set over 0
  foreach pin [clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $eco_clock_slew_limit} continue
    incr over
    # keyed by the database's name, whose brackets are escaped where the timer's are not
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
    }
  }
  puts "eco: clock slew round $round: $over clock pins over $eco_clock_slew_limit ns, [dict size $drivers] drivers"
  if {$over == 0} break
  set resized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set bigger [next_size $master]
    if {$bigger eq ""} {
      if {[string match sg13g2_buf_* $master] && ![dict exists $split $name]} {
        split_clock_net $inst
        dict set split $name 1
        incr resized
      } else {
        puts "eco: clock driver $name ($master) has no larger size"
      }
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    incr resized
  }
  if {$resized == 0} break
}

# 3. electrical repair and timing repair on the extracted parasitics. The resizer estimates no wire on a
# net that it makes or changes here, so it can hang far-apart loads on one small buffer (the first round
# left 426 fF and 2.7 ns of slew on one); the electrical repair is therefore run once more on placement
# estimates, which replace every net's parasitics. (Placement estimates read under the extracted ones
# stop the resizer with EST-0104, and global-route estimates read setup 2.5 ns better than the
# extracted wires of the same layout.)
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
report_timing_summary eco_repaired_extracted
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
report_timing_summary eco_repaired

# only new and resized cells may move, so everything else is locked while they are legalized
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
check_placement -verbose

# nets whose pins changed lose their wires and are routed again
set touched $rewired
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [connections $inst]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  # a net that left one of the cell's pins
  if {[dict exists $before $name]} {
    foreach {pin net_name} [lindex [dict get $before $name] 3] {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net_name $net
      }
    }
  }
}
# the nets of removed cells, where two nets became one
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
set removed 0
dict for {name state} $before {
  if {[dict exists $present $name]} continue
  incr removed
  foreach {pin net_name} [lindex $state 3] {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net_name $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $removed removed (fillers among them), [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_${target_stage}.rpt

# The router reads back a wire loaded from a database file wrongly where a path holds an extended point
# (POINT_EXT): it sees a diagonal segment and stops with DRT-1010. Such nets lose their wires ahead of
# each detailed route and are routed again on their global routes.
proc purge_unreadable_wires {} {
  set decoder [odb::dbWireDecoder]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        odb::dbWire_destroy $wire
        incr count
        break
      }
    }
  }
  puts "eco: $count nets with an extended point lose their wires"
}

# fill and detailed route
filler_placement $filler_cells
check_placement -verbose
global_connect
set_thread_count $route_threads
purge_unreadable_wires
detailed_route -output_drc $build/${target_stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
save_stage $target_stage

# rerouted long nets can break the antenna rule again
# the rounds before the last leave antennas to it (ECO_ANTENNA_ROUNDS), since each repair costs a route
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
  set eco_antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set antenna_nets [check_antennas -report_file $build/${target_stage}_antenna.rpt]
  puts "eco: antenna round $round: $antenna_nets nets over the ratio"
  if {$antenna_nets == 0} break
  set_thread_count $backend_threads
  remove_fillers
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_placement -max_displacement $placement_displacement
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  set_thread_count $route_threads
  purge_unreadable_wires
  detailed_route -output_drc $build/${target_stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  save_stage $target_stage
}
