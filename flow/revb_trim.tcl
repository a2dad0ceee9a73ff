source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

# settings of this stage
# um; a clock delay cell farther than this from the centre of its loads was legalized away from them, since
# no site was free there, and its wires add more delay than the cell
set trim_delay_reach 50
# a register on a trunk net whose clock pin is slower than this at the slow corner, in ns, moves to a leaf
# net of its own clock whose driver is within the reach, in um; the limit is that of flow/eco.tcl
set trim_register_slew 0.18
set trim_leaf_reach 60
set trim_clock_fanout $cts_cluster_size
# um; a spare group with a member farther than this from its centroid moves (the spare check allows 60), to
# the nearest place within the search whose free row area in the room radius is the factor times its own
set trim_spare_radius 60
set trim_spare_search 250
set trim_spare_room_radius 55
set trim_spare_room_factor 1.0
set trim_room_bin 10
# bins between the places tried, um of spread accepted when a moved group is legalized, and places tried
set trim_spare_step 3
set trim_spare_accept 55
set trim_spare_attempts 25
# input pads whose nets run across the core get a buffer at the core's edge; the test mode pad's 2 mm net
# to the link clock mux reached 1.07 ns of slew at the slow corner in run revb-02, against 1.0
set trim_pad_buffers {u_pad_test_mode}
set trim_pad_buffer sg13g2_buf_8
# ns at the slow corner; a clock buffer with a load pin slower than this takes the next larger buffer, since the
# SDC's clock path limit is 0.5 ns and the link_clk trunk net from clkbuf_1_1_0 (to three leaves up to 1.2 mm away)
# reached 0.500 ns at sign-off in run revb-04
set trim_clock_slew 0.45
set trim_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# ns at the slow corner: the window of revision B's clock aims, below the latest sink or the ceiling
set trim_clock_ceiling 3.2
set trim_clock_window 0.45
# ns at the fast corner; hold endpoints under this get a delay cell, since repair_timing leaves some (RSZ-0064)
# and the flow's extraction reads hold up to 0.02 ns better than sign-off
set trim_hold_margin 0.05
set trim_hold_cell sg13g2_dlygate4sd1_1
# ns at the slow corner; an endpoint with less setup slack keeps its hold miss for the report
set trim_hold_setup_floor 0.5

set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set source_stage $::env(ECO_FROM)
set target_stage $::env(ECO_TO)
puts "trim: $mode mode, from $source_stage to $target_stage"
set ::clock_tree_built 1
load_stage $source_stage $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# extraction in a session of its own, each corner scaled from the nominal one; nets in more than one piece
# are listed in the label's opens file
proc read_extracted {stage label} {
  set ::env(EXTRACT_DB) $::build/$stage.odb
  set ::env(EXTRACT_SPEF) $::build/${label}_nominal.spef
  exec openroad -exit -no_init -threads $::backend_threads -log $::build/${label}_extract.log \
    $::root/flow/extract.tcl >@ stdout 2>@ stderr
  exec $::env(PYTHON_EXE) $::root/scripts/spef_opens.py $::build/${label}_nominal.spef \
    --out $::build/${label}_opens.txt >@ stdout
  foreach corner $::corners {
    exec $::env(PYTHON_EXE) $::root/scripts/scale_spef.py $::build/${label}_nominal.spef \
      $::build/${label}_$corner.spef $::extraction_scale($corner) >@ stdout
    read_spef -corner $corner $::build/${label}_$corner.spef
  }
  set file [open $::build/${label}_opens.txt]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu_per_um)}]
}

proc move_load {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc power_connect {inst} {
  foreach supply [$inst getITerms] {
    switch [[$supply getMTerm] getSigType] {
      POWER { $supply connect [[ord::get_db_block] findNet VDD] }
      GROUND { $supply connect [[ord::get_db_block] findNet VSS] }
    }
  }
}

# the clock root net above a clock net, through buffers and delay cells; a gated net is its own root
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] in $::clock_root_nets} { return $net }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "trim: no clock root above [$net getName]"
}

set ::touched [dict create]
set moved {}
set results [read_extracted $source_stage ${target_stage}_before]
report_timing_summary trim_before
set opens $results
foreach name $opens {
  touch [$block findNet $name]
}
puts "trim: [llength $opens] nets open in the extraction, routed again"

remove_fillers
global_route -start_incremental

# spare groups that legalization spread beyond the check's radius move whole to the free room nearest their
# centroid, because the cells round it are packed (the link E transmitter's corner is 90 to 110% full in
# 40 um bins) and a member sent back alone lands as far away again
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  if {[regexp {^spare_link_([a-z])_} $name -> side]} {
    dict lappend spare_groups spare_link_$side $inst
  } elseif {[regexp {^spare_([0-9]+)_} $name -> index]} {
    dict lappend spare_groups spare_$index $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc bin_of {x y} {
  return [list [expr {int($x / $::room_bin)}] [expr {int($y / $::room_bin)}]]
}

# free row area by bin, from the rows less the placed cells
set room_bin [expr {$trim_room_bin * $dbu_per_um}]
array set row_area {}
array set used_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set i [expr {[$box xMin] / $room_bin}]} {$i * $room_bin < [$box xMax]} {incr i} {
    set j [expr {[$box yMin] / $room_bin}]
    set overlap [expr {(min([$box xMax], ($i + 1) * $room_bin) - max([$box xMin], $i * $room_bin)) * double([$box dy])}]
    set key $i,$j
    set row_area($key) [expr {([info exists row_area($key)] ? $row_area($key) : 0.0) + $overlap}]
  }
}
# hard blockages over the macros and their halos hold no cell
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  for {set i [expr {[$box xMin] / $room_bin}]} {$i * $room_bin < [$box xMax]} {incr i} {
    for {set j [expr {[$box yMin] / $room_bin}]} {$j * $room_bin < [$box yMax]} {incr j} {
      if {![info exists row_area($i,$j)]} continue
      set overlap [expr {(min([$box xMax], ($i + 1) * $room_bin) - max([$box xMin], $i * $room_bin)) *
        double(min([$box yMax], ($j + 1) * $room_bin) - max([$box yMin], $j * $room_bin))}]
      set row_area($i,$j) [expr {max(0.0, $row_area($i,$j) - $overlap)}]
    }
  }
}
proc add_used {inst sign} {
  lassign [bin_of {*}[centre $inst]] i j
  set box [$inst getBBox]
  set key $i,$j
  set ::used_area($key) [expr {([info exists ::used_area($key)] ? $::used_area($key) : 0.0) + $sign * double([$box getDX]) * [$box getDY]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} { add_used $inst 1 }
}

proc free_room {i j reach} {
  set free 0.0
  for {set a [expr {$i - $reach}]} {$a <= $i + $reach} {incr a} {
    for {set b [expr {$j - $reach}]} {$b <= $j + $reach} {incr b} {
      if {hypot($a - $i, $b - $j) > $reach || ![info exists ::row_area($a,$b)]} continue
      set free [expr {$free + $::row_area($a,$b) - ([info exists ::used_area($a,$b)] ? $::used_area($a,$b) : 0.0)}]
    }
  }
  return $free
}

proc group_spread {members} {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / [llength $members]}]
    set y [expr {$y + $cy / [llength $members]}]
  }
  set farthest 0.0
  foreach inst $members {
    lassign [centre $inst] cx cy
    set farthest [expr {max($farthest, hypot($cx - $x, $cy - $y) / $::dbu_per_um)}]
  }
  return [list $x $y $farthest]
}

# a group is legalized with every other cell locked, at the candidate places in turn, until it keeps within
# the accepted spread
proc legalize_group {members} {
  set own [dict create]
  foreach inst $members { dict set own $inst 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $own $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $::placement_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set spares_moved 0
set search [expr {int($trim_spare_search / $trim_room_bin)}]
set reach [expr {int($trim_spare_room_radius / $trim_room_bin)}]
dict for {group members} $spare_groups {
  lassign [group_spread $members] x y farthest
  if {$farthest <= $trim_spare_radius} continue
  set area 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    add_used $inst -1
  }
  lassign [bin_of $x $y] i0 j0
  set candidates {}
  for {set a [expr {$i0 - $search}]} {$a <= $i0 + $search} {incr a} {
    for {set b [expr {$j0 - $search}]} {$b <= $j0 + $search} {incr b} {
      set gap [expr {hypot($a - $i0, $b - $j0)}]
      if {$gap > $search || ($a - $i0) % $trim_spare_step || ($b - $j0) % $trim_spare_step} continue
      lappend candidates [list $gap $a $b]
    }
  }
  set tried 0
  set spread ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate gap a b
    if {[free_room $a $b $reach] < $trim_spare_room_factor * $area} continue
    set new_x [expr {($a + 0.5) * $room_bin}]
    set new_y [expr {($b + 0.5) * $room_bin}]
    foreach inst $members {
      set box [$inst getBBox]
      $inst setLocation [expr {round($new_x - [$box getDX] / 2.0)}] [expr {round($new_y - [$box getDY] / 2.0)}]
    }
    legalize_group $members
    set spread [lindex [group_spread $members] 2]
    puts [format "trim: %s (%d cells) spread %.1f um from its centroid, at (%.1f, %.1f) %.1f um away it spreads %.1f um" \
      $group [llength $members] $farthest [expr {$new_x / $dbu_per_um}] [expr {$new_y / $dbu_per_um}] \
      [expr {hypot($new_x - $x, $new_y - $y) / $dbu_per_um}] $spread]
    if {$spread <= $trim_spare_accept || [incr tried] >= $trim_spare_attempts} break
  }
  if {$spread eq "" || $spread > $trim_spare_accept} {
    error "trim: $group finds no place within $trim_spare_search um where it keeps within $trim_spare_accept um"
  }
  foreach inst $members {
    add_used $inst 1
    touch_inst $inst
  }
  incr spares_moved [llength $members]
}

# clock delay cells that legalization left far from the centre of their loads move there, into the room that
# the spare groups left; taken out in a trial, they pulled 133 sinks of link E's transmitter 0.3 ns below the rest
set delays_moved 0
foreach inst [$block getInsts] {
  if {![string match *clock_delay_* [$inst getName]]} continue
  set loads [input_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] == 0} continue
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [[$load getInst] getLocation] load_x load_y
    set x [expr {$x + double($load_x) / [llength $loads]}]
    set y [expr {$y + double($load_y) / [llength $loads]}]
  }
  lassign [$inst getLocation] inst_x inst_y
  set far [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / $dbu_per_um}]
  if {$far <= $trim_delay_reach} continue
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  touch_inst $inst
  lappend moved $inst
  puts [format "trim: %s (%s) moves to the centre of its loads, from %.1f um away" [$inst getName] \
    [[$inst getMaster] getName] $far]
  incr delays_moved
}

# slow registers hung on the tree's trunk nets move to the nearest leaf net of the same root with room
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  lappend leaves $net
}
set rehung 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_name [[$driver getInst] getName]
  if {![string match clkbuf_* $driver_name] || [string match clkbuf_leaf_* $driver_name]} continue
  set registers {}
  foreach load [input_loads $net] {
    if {[clock_buffer [$load getInst]] || [[$load getMTerm] getName] ne "CLK"} continue
    set pin [iterm_pin $load]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $trim_register_slew} {
      lappend registers $load
    }
  }
  if {[llength $registers] == 0} continue
  set trunk_root [clock_root $net]
  foreach load $registers {
    set best ""
    set best_distance $trim_leaf_reach
    foreach leaf $leaves {
      if {[llength [input_loads $leaf]] >= $trim_clock_fanout} continue
      set leaf_driver [[$leaf getFirstOutput] getInst]
      set gap [distance $leaf_driver [$load getInst]]
      if {$gap >= $best_distance || [clock_root $leaf] ne $trunk_root} continue
      set best $leaf
      set best_distance $gap
    }
    if {$best eq ""} {
      puts "trim: [[$load getInst] getName] on trunk net [$net getName] has no leaf net within $trim_leaf_reach um"
      continue
    }
    move_load $load $best
    puts [format "trim: %s from %s to %s, %.1f um from its driver" [[$load getInst] getName] [$net getName] \
      [$best getName] $best_distance]
    incr rehung
  }
}

# clock nets over the fanout limit: the tree's dummy loads go first, then the driver gets a copy beside it
# that takes the loads on the far side of a cut
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} continue
  set loads [input_loads $net]
  if {[llength $loads] <= $trim_clock_fanout} continue
  foreach load $loads {
    set inst [$load getInst]
    if {![string match clkload* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {$used} continue
    puts "trim: dummy load [$inst getName] taken off [$net getName]"
    odb::dbInst_destroy $inst
    touch $net
  }
  set loads [input_loads $net]
  if {[llength $loads] <= $trim_clock_fanout} continue
  set source [$driver getInst]
  set input [[$source findITerm A] getNet]
  if {[llength [input_loads $input]] >= $trim_clock_fanout} {
    error "trim: [$net getName] has [llength $loads] loads and its driver's input net is full"
  }
  set points [lmap load $loads { list $load {*}[[$load getInst] getLocation] }]
  lassign [$source getLocation] source_x source_y
  set far {}
  set far_gap -1
  foreach group [bisect_loads $points [expr {([llength $loads] + 1) / 2}]] {
    set gap 0
    foreach point $group {
      lassign $point load x y
      set gap [expr {$gap + abs($x - $source_x) + abs($y - $source_y)}]
    }
    set gap [expr {$gap / [llength $group]}]
    if {$gap > $far_gap} {
      set far $group
      set far_gap $gap
    }
  }
  set copy [odb::dbInst_create $block [$source getMaster] [$source getName]_copy]
  set copy_net [odb::dbNet_create $block [$net getName]_copy]
  $copy_net setSigType [$net getSigType]
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $copy_net
  power_connect $copy
  $copy setLocation {*}[$source getLocation]
  $copy setPlacementStatus PLACED
  foreach point $far {
    move_load [lindex $point 0] $copy_net
  }
  touch $input
  lappend moved $copy
  puts "trim: [$net getName] had [llength $loads] loads, [llength $far] go to [$copy getName]"
  incr split
}

# input pads with long nets
set pad_buffered 0
lassign [[$block getCoreArea] ll] core_left core_bottom
lassign [[$block getCoreArea] ur] core_right core_top
foreach name $trim_pad_buffers {
  set pad [$block findInst $name]
  set net [[$pad findITerm p2c] getNet]
  set loads [input_loads $net]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $trim_pad_buffer} continue
  lassign [$pad getLocation] x y
  set inset [expr {10 * $dbu_per_um}]
  set x [expr {min(max($x, $core_left + $inset), $core_right - $inset) / double($dbu_per_um)}]
  set y [expr {min(max($y, $core_bottom + $inset), $core_top - $inset) / double($dbu_per_um)}]
  set pins [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; iterm_pin $load }]
  touch $net
  set buffer [insert_buffer -buffer_cell $trim_pad_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name ${name}_pad_buffer -net_name ${name}_pad_buffer_net]
  touch_inst [sta::sta_to_db_inst $buffer]
  lappend moved [sta::sta_to_db_inst $buffer]
  puts "trim: ${name}_pad_buffer drives the [llength $pins] loads of $name"
  incr pad_buffered
}

# clock buffers whose wire is too long for them: the slowest load pin of each net that a clock buffer drives
# (all corners of this session, of which the slow one is the slowest) against the limit; the tree's delay
# cells keep their size, since their delay is their purpose
set sized 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  set index [lsearch -exact $trim_clock_buffers $master]
  if {$index < 0} continue
  set slowest 0.0
  set slowest_pin ""
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set slew [get_property [iterm_pin $load] slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  if {$slowest <= $trim_clock_slew} continue
  if {[string match *clock_delay_* [$source getName]]} {
    puts [format "trim: %s drives %s at %.3f ns and stays, as a delay cell of the tree's balance" \
      [$source getName] $slowest_pin $slowest]
    continue
  }
  if {$index == [llength $trim_clock_buffers] - 1} {
    puts [format "trim: %s (%s) drives %s at %.3f ns and has no larger buffer" [$source getName] $master \
      $slowest_pin $slowest]
    continue
  }
  set next [lindex $trim_clock_buffers [expr {$index + 1}]]
  $source swapMaster [[ord::get_db] findMaster $next]
  touch_inst $source
  lappend moved $source
  puts [format "trim: %s from %s to %s, %s at %.3f ns, then %.3f ns" [$source getName] $master $next \
    $slowest_pin $slowest [get_property [get_pins $slowest_pin] slew_max]]
  incr sized
}

# in functional mode, clock delay cells whose whole branch sits below the window take the next larger delay
# cell, while the branch stays under the ceiling; the moved cells of link E's transmitter left 160 sinks
# 0.15 ns below the rest in a trial
set grown 0
if {$mode eq "func"} {
  array unset ::sink_arrival
  array unset ::range
  foreach pin [clock_sinks core_clk] {
    set ::sink_arrival([sta::sta_to_db_pin $pin]) [get_property $pin arrival_max_rise]
  }
  lassign [report_clock_tree core_clk] low high mean
  set ceiling [expr {min($high, $trim_clock_ceiling)}]
  set floor [expr {$ceiling - $trim_clock_window}]
  set delay_of [dict create {*}$clock_delay_cells]
  set steps [lmap {cell delay} [lsort -stride 2 -index 1 -real $clock_delay_cells] { set cell }]
  foreach inst [$block getInsts] {
    if {![string match *clock_delay_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $steps $master]
    if {$index < 0 || $index == [llength $steps] - 1} continue
    lassign [iterm_range [$inst findITerm A]] branch_low branch_high
    if {$branch_low >= $floor} continue
    set next [lindex $steps [expr {$index + 1}]]
    set added [expr {[dict get $delay_of $next] - [dict get $delay_of $master]}]
    if {$branch_high + $added > $ceiling} continue
    $inst swapMaster [[ord::get_db] findMaster $next]
    touch_inst $inst
    lappend moved $inst
    puts [format "trim: %s to %s, branch %.3f to %.3f ns under a floor of %.3f ns" [$inst getName] $next \
      $branch_low $branch_high $floor]
    incr grown
  }
}

# hold endpoints under the margin at the fast corner get a delay cell in front of their data pin
# an output port's cell goes in front of the cell that drives its pad, unless that is the launching register,
# since one placed at the pad was legalized 446 um away across the SRAM rows and its wire reached 1.45 ns of
# slew at the pad (run revb-03)
set targets {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $trim_hold_margin -sort_by_slack] {
  set inputs {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} { lappend inputs [get_full_name $pin] }
  }
  set target [lindex $inputs end]
  if {[llength $inputs] > 1 && [string match PAD* [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $target]]] getMaster] getType]]} {
    set target [lindex $inputs end-1]
  }
  if {$target eq ""} {
    error "trim: no input pin on the hold path to [get_full_name [get_property $path endpoint]]"
  }
  lappend targets $target [get_property $path slack]
}
set delayed 0
foreach {target slack} $targets {
  set target [get_pins $target]
  set setup [get_property $target slack_max]
  if {$setup < $trim_hold_setup_floor} {
    puts [format "trim: %s keeps its hold of %.3f ns, setup slack %.3f ns" [get_full_name $target] $slack $setup]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $target]]
  lassign [$inst getLocation] x y
  set net [[sta::sta_to_db_pin $target] getNet]
  touch $net
  set name trim_hold_[incr delayed]
  set cell [insert_buffer -buffer_cell $trim_hold_cell -load_pins $target \
    -location [list [expr {double($x) / $dbu_per_um}] [expr {double($y) / $dbu_per_um}]] \
    -buffer_name $name -net_name ${name}_net]
  touch_inst [sta::sta_to_db_inst $cell]
  lappend moved [sta::sta_to_db_inst $cell]
  puts [format "trim: %s before %s (hold %.3f ns)" $name [get_full_name $target] $slack]
}

puts "trim: $delays_moved delay cells moved, $rehung registers moved to leaf nets, $split nets split,\
  $pad_buffered pads buffered, $sized clock buffers sized up, $spares_moved spares moved, $grown delay cells grown, $delayed hold cells"

# only the new and moved cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $placement_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $moved {
  touch_inst $inst
}

# routing of the touched nets
foreach net [dict values $::touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trim: [dict size $::touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/congestion_$target_stage.rpt

# the router reads a wire with an extended point back from a database file as a diagonal and stops with
# DRT-1010, so such nets are routed again from their global routes
proc route_all {} {
  filler_placement $::filler_cells
  check_placement -verbose
  global_connect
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
  puts "trim: $count nets with an extended point lose their wires"
  set_thread_count $::route_threads
  detailed_route -output_drc $::build/${::target_stage}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
  set_thread_count $::backend_threads
}
route_all
save_stage $target_stage

# antennas, with every other cell locked so that only the diodes are placed
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas -report_file $build/${target_stage}_antenna.rpt]
  puts "trim: antenna round $round: $antenna_nets nets over the ratio"
  if {$antenna_nets == 0} break
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_placement -max_displacement $placement_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  route_all
  save_stage $target_stage
}
report_cell_area trim

# the result on its own extraction
set opens [read_extracted $target_stage $target_stage]
report_timing_summary trim_after
puts "trim_after: [sta::max_slew_violation_count] pins over their slew limit,\
  [sta::max_capacitance_violation_count] over their capacitance limit"
report_clock_tree core_clk
# shift mode clocks the link registers from core_clk
if {$mode eq "func"} {
  report_clock_tree link_clk
}
if {[llength $opens] > 0} {
  error "trim: [llength $opens] nets open after routing, first [lindex $opens 0]"
}
