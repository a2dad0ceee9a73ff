# closing ECO rounds on the routed database, after flow/eco.tcl
source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

# settings of this stage
set extraction_scale(slow) 1.12
set extraction_scale(fast) 0.88
# percent; the routes after the repair lengthen some nets, so the slew margin is twice that of flow/eco.tcl
set eco_slew_margin 20
set eco_cap_margin 10
set eco_setup_margin 0.1
set eco_hold_margin 0.1

# core_clk window, as insertion from the pad pin at the slow corner on the scaled extraction. A climbed
# branch loads the net above it with a longer wire and gains less than the arrivals before the edit
# predict, so the ceiling stays well under the 3.5 ns limit and the window under the 0.6 ns skew limit.
set core_clock_pad u_pad_core_clk/pad
set core_clock_root core_clk_core
set core_clock_ceiling 3.15
set core_clock_window 0.45
# delay cells never aim above this, whatever one late branch reads, to keep the whole tree under the 3.5 ns
# limit (a weak gate driving two buf_16 once read 4.9 ns)
set core_clock_top 3.4
# a branch climbs at most this many buffers, onto a net of a buffer this strong with room under the
# kit's fanout limit
set clock_climb_levels 3
set clock_fanout_limit 8
set clock_strong_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_1 0.12}
set clock_delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
# at the slow corner; the sign-off bar is 150 ps at the typical corner, about 0.22 ns slow
set eco_clock_slew_limit 0.18
set clock_rounds 4
# um between ties that may share one cell
set tie_reach 20

set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "eco_final"}]
set target_stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco_close"}]
# CLOSE_CLOCK=1 balances core_clk first; CLOSE_CLIMB=0 keeps that to delay cells
set close_clock [expr {[info exists ::env(CLOSE_CLOCK)] ? $::env(CLOSE_CLOCK) : 0}]
set close_climb [expr {[info exists ::env(CLOSE_CLIMB)] ? $::env(CLOSE_CLIMB) : 1}]
# MERGE_TIES=1 lets nearby ties share one cell
set share_ties [expr {[info exists ::env(MERGE_TIES)] ? $::env(MERGE_TIES) : 0}]
set eco_antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
puts "eco_close: $mode mode, from $source_stage to $target_stage, clock balancing $close_clock"
set ::clock_tree_built 1
load_stage $source_stage $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extraction in a session of its own, since it drops the router's patches from the wires it reads; each
# corner reads the nominal extraction scaled by its factor
proc read_extracted {stage label} {
  set ::env(EXTRACT_DB) $::build/$stage.odb
  set ::env(EXTRACT_SPEF) $::build/${label}_nominal.spef
  exec openroad -exit -no_init -threads $::backend_threads -log $::build/${label}_extract.log \
    $::root/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::corners {
    exec $::env(PYTHON_EXE) $::root/scripts/scale_spef.py $::build/${label}_nominal.spef \
      $::build/${label}_$corner.spef $::extraction_scale($corner) >@ stdout
    read_spef -corner $corner $::build/${label}_$corner.spef
  }
}

proc report_electrical {label} {
  puts "$label: [sta::max_slew_violation_count] pins over their slew limit,\
    [sta::max_capacitance_violation_count] over their capacitance limit"
}

# bookkeeping of the edits: a cell's master, place and the net on each pin
proc connections {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pairs [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pairs
}

proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [connections $inst]]
  }
  return $state
}

proc add_signal_net {nets_name net} {
  upvar $nets_name nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] $net
  }
}

# nets on a cell that was added, moved, resized or rewired, or on one that was removed
proc touched_nets {before} {
  set block [ord::get_db_block]
  set nets [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [connections $inst]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      add_signal_net nets [$iterm getNet]
    }
    if {[dict exists $before $name]} {
      foreach {pin net_name} [lindex [dict get $before $name] 3] {
        if {$net_name ne ""} { add_signal_net nets [$block findNet $net_name] }
      }
    }
  }
  dict for {name state} $before {
    if {[dict exists $present $name]} continue
    foreach {pin net_name} [lindex $state 3] {
      if {$net_name ne ""} { add_signal_net nets [$block findNet $net_name] }
    }
  }
  return $nets
}

# only new and resized cells move
proc legalize_changes {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::placement_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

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
  puts "eco_close: $count nets with an extended point lose their wires"
}

proc detailed_route_all {} {
  filler_placement $::filler_cells
  check_placement -verbose
  global_connect
  set_thread_count $::route_threads
  purge_unreadable_wires
  detailed_route -output_drc $::build/${::target_stage}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
  set_thread_count $::backend_threads
}

# legalize the edits made since the snapshot, then route what they changed
proc route_changes {before label} {
  legalize_changes $before
  set touched [touched_nets $before]
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_close: $label, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::build/congestion_${::target_stage}.rpt
  detailed_route_all
}

read_extracted $source_stage $target_stage
report_timing_summary close_before
report_electrical close_before
report_clock_tree core_clk

# clock tree queries
proc clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || $master in $::clock_delay_masters}]
}

proc branch_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[clock_buffer $inst]} {
    return [[$inst findITerm X] getNet]
  }
  if {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

proc branch_range {net} {
  if {[info exists ::range($net)]} { return $::range($net) }
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[info exists ::sink_arrival($iterm)]} {
      set low [expr {min($low, $::sink_arrival($iterm))}]
      set high [expr {max($high, $::sink_arrival($iterm))}]
      continue
    }
    set output [branch_output $iterm]
    if {$output eq "NULL"} continue
    lassign [branch_range $output] branch_low branch_high
    set low [expr {min($low, $branch_low)}]
    set high [expr {max($high, $branch_high)}]
  }
  set ::range($net) [list $low $high]
  return $::range($net)
}

proc iterm_range {iterm} {
  if {[info exists ::sink_arrival($iterm)]} {
    return [list $::sink_arrival($iterm) $::sink_arrival($iterm)]
  }
  set output [branch_output $iterm]
  if {$output eq "NULL"} { return {1e9 -1e9} }
  return [branch_range $output]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# A late branch climbs the buffers above its net when that brings its latest sink under the ceiling
# and keeps its earliest above the floor. A branch that cannot is opened up and its own branches are
# treated alike, and a late register climbs as far as its floor allows. Only non-inverting buffers are
# climbed, never a clock gate, and only onto a strong buffer's net with room under the fanout limit.
proc climb_late_branches {net} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_range $iterm] low high
    if {$high <= $::ceiling || $low > 1e8} continue
    set full ""
    set partial ""
    set current $net
    set arrival [driver_arrival $net]
    for {set level 1} {$level <= $::clock_climb_levels && $current ne $::clock_root_net} {incr level} {
      set driver [$current getFirstOutput]
      if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} break
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} break
      set upper_driver [$upper getFirstOutput]
      set gain [expr {$arrival - [driver_arrival $upper]}]
      set current $upper
      if {$low - $gain < $::floor} break
      if {[load_count $upper] >= $::clock_fanout_limit} continue
      if {[[[$upper_driver getInst] getMaster] getName] ni $::clock_strong_drivers} continue
      set partial [list $upper $gain]
      if {$high - $gain <= $::ceiling} {
        set full $partial
        break
      }
    }
    set sink [info exists ::sink_arrival($iterm)]
    set output [branch_output $iterm]
    if {$full eq "" && !$sink && $output ne "NULL"} {
      incr moved [climb_late_branches $output]
      continue
    }
    set best [expr {$full ne "" ? $full : $partial}]
    if {$best eq ""} {
      puts [format "eco_close: %s/%s at %.3f ns has nowhere to climb" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $high]
      continue
    }
    lassign $best upper gain
    $iterm disconnect
    $iterm connect $upper
    dict set ::emptied [$net getName] $net
    dict set ::clock_moves [[$iterm getInst] getName] [format "%.3f" $gain]
    incr moved
  }
  return $moved
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc insert_clock_cell {cell pins x y} {
  set name close_delay_[incr ::clock_delay_count]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$x / $::dbu_per_um}] [expr {$y / $::dbu_per_um}]] -buffer_name $name -net_name ${name}_net
}

# an early branch gets the largest delay cell that keeps its latest sink under the ceiling, or else
# its own branches are treated alike
proc delay_early_branches {net} {
  set inserted 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $::clock_moves [[$iterm getInst] getName]]} continue
    lassign [iterm_range $iterm] low high
    if {$low >= $::floor || $low > 1e8} continue
    set room [expr {$::ceiling - $high}]
    set need [expr {$::floor - $low}]
    set cell ""
    foreach {master delay} $::clock_delay_cells {
      if {$delay <= min($room, $need + 0.5 * $delay)} {
        set cell $master
        break
      }
    }
    if {$cell eq ""} {
      set output [branch_output $iterm]
      if {$output ne "NULL" && ![info exists ::sink_arrival($iterm)]} {
        incr inserted [delay_early_branches $output]
      }
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    insert_clock_cell $cell [iterm_pin $iterm] $x $y
    incr inserted
  }
  return $inserted
}

# buffers whose loads have all climbed away, and the buffers above them that this leaves idle
proc remove_idle_clock_buffers {} {
  set removed 0
  set block [ord::get_db_block]
  set names [dict keys $::emptied]
  while {[llength $names] > 0} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {[load_count $net] > 0 || $driver eq "NULL" || ![clock_buffer [$driver getInst]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend names [$input getName] }
  }
  return $removed
}

# Every register reset and every unused SRAM input had a tie cell of its own, 5,420 in all, and in the
# channels beside the SRAM pins they took the sites that repair buffers need there, which were then
# legalized hundreds of um away. Ties of one kind within reach of each other now share one cell, up to
# the fanout limit.
proc merge_ties {} {
  set block [ord::get_db_block]
  set reach [expr {round($::tie_reach * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} {
    array unset bucket
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend ties [list $inst $net $x $y]
      lappend bucket([expr {$x / $reach}],[expr {$y / $reach}]) [llength $ties]
    }
    set kept [dict create]
    set gone [dict create]
    for {set index 0} {$index < [llength $ties]} {incr index} {
      if {[dict exists $gone $index]} continue
      lassign [lindex $ties $index] keeper net x y
      dict set kept $index 1
      set loads [load_count $net]
      set near {}
      for {set column -1} {$column <= 1} {incr column} {
        for {set row -1} {$row <= 1} {incr row} {
          set key [expr {$x / $reach + $column}],[expr {$y / $reach + $row}]
          if {![info exists bucket($key)]} continue
          foreach other $bucket($key) {
            set other [expr {$other - 1}]
            if {[dict exists $gone $other] || [dict exists $kept $other]} continue
            lassign [lindex $ties $other] - - other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance <= $reach} { lappend near [list $other $distance] }
          }
        }
      }
      foreach entry [lsort -integer -index 1 $near] {
        set other [lindex $entry 0]
        lassign [lindex $ties $other] inst other_net
        set other_loads [load_count $other_net]
        if {$loads + $other_loads > $::clock_fanout_limit} continue
        foreach iterm [$other_net getITerms] {
          if {![$iterm isInputSignal]} continue
          $iterm disconnect
          $iterm connect $net
        }
        incr loads $other_loads
        [$inst findITerm $pin] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $other_net
        dict set gone $other 1
        incr removed
      }
    }
  }
  puts "eco_close: $removed tie cells merged into their neighbours"
  return $removed
}

set before [snapshot]
remove_fillers
global_route -start_incremental

# ahead of the session's first detailed route, since the router keeps its pin access data between
# routes and stopped on a segmentation fault when 3,948 cells were removed after one
if {$share_ties} {
  merge_ties
}

# clock pins over the ECO's slew limit: a buffer that drives one far pin moves beside it, and any other
# driver goes one size up
proc next_size {master} {
  if {[regexp {^(sg13g2_buf)_([0-9]+)$} $master -> family size]} {
    set sizes {1 2 4 8 16}
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      return ${family}_[lindex $sizes [expr {$index + 1}]]
    }
  }
  return ""
}

proc repair_clock_slew {} {
  set done [dict create]
  foreach clock [all_clocks] {
    foreach pin [clock_sinks [get_name $clock]] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $::eco_clock_slew_limit} continue
      set sink [sta::sta_to_db_pin $pin]
      set driver [[$sink getNet] getFirstOutput]
      if {$driver eq "NULL" || [dict exists $done [[$driver getInst] getName]]} continue
      set inst [$driver getInst]
      dict set done [$inst getName] 1
      if {[clock_buffer $inst] && [load_count [$sink getNet]] == 1} {
        $inst setLocation {*}[[$sink getInst] getLocation]
        puts [format "eco_close: %s moved beside %s (%.3f ns)" [$inst getName] [get_full_name $pin] $slew]
        continue
      }
      set bigger [next_size [[$inst getMaster] getName]]
      if {$bigger eq ""} {
        puts [format "eco_close: %s (%.3f ns) has a driver of no larger size" [get_full_name $pin] $slew]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      puts [format "eco_close: %s to %s for %s (%.3f ns)" [$inst getName] $bigger [get_full_name $pin] $slew]
    }
  }
  return [dict size $done]
}

if {$close_clock} {
  set dbu_per_um [$block getDbUnitsPerMicron]
  set clock_root_net [$block findNet $core_clock_root]
  if {$clock_root_net eq "NULL"} {
    error "eco_close: no net $core_clock_root"
  }
  set pad_arrival [get_property [get_pins $core_clock_pad] arrival_max_rise]
  set ceiling [expr {$pad_arrival + $core_clock_ceiling}]
  set floor [expr {$ceiling - $core_clock_window}]
  puts [format "eco_close: core_clk window %.3f to %.3f ns (pad at %.3f ns)" $floor $ceiling $pad_arrival]

  # Each round is routed and extracted before the next. Late branches climb in the first round only,
  # since a climbed branch slows the net it joins and further climbs scatter registers and worsen
  # their slew; later rounds delay the early branches into a window below the latest sink.
  set clock_delay_count 0
  for {set round 1} {$round <= $clock_rounds} {incr round} {
    lassign [report_clock_tree core_clk] low high mean
    if {$high <= $ceiling && $high - $low <= $core_clock_window} break
    set resized [repair_clock_slew]
    array unset sink_arrival
    array unset range
    foreach pin [clock_sinks core_clk] {
      set sink_arrival([sta::sta_to_db_pin $pin]) [get_property $pin arrival_max_rise]
    }
    set clock_moves [dict create]
    set emptied [dict create]
    set climbed 0
    set delayed 0
    if {$round == 1 && $close_climb} {
      set climbed [climb_late_branches $clock_root_net]
      dict for {name gain} $clock_moves {
        puts "eco_close: $name climbs $gain ns"
      }
    } else {
      set ceiling [expr {min(max($ceiling, $high), $pad_arrival + $core_clock_top)}]
      set floor [expr {$ceiling - $core_clock_window}]
      puts [format "eco_close: core_clk window %.3f to %.3f ns for delay cells" $floor $ceiling]
      set delayed [delay_early_branches $clock_root_net]
    }
    set removed [remove_idle_clock_buffers]
    puts "eco_close: clock round $round, $resized drivers for clock slew, $climbed branches climbed,\
      $delayed delay cells, $removed idle buffers removed"
    if {$climbed + $delayed + $resized == 0} break
    route_changes $before "clock round $round"
    save_stage $target_stage

    read_extracted $target_stage ${target_stage}_clock$round
    report_timing_summary close_clock$round
    report_electrical close_clock$round
    set before [snapshot]
    remove_fillers
    global_route -start_incremental
  }
  report_clock_tree core_clk
}

# repairs on the extracted parasitics, then electrical repair on placement estimates for the nets that
# the repairs made, which have no extracted wires
proc repair_round {label} {
  repair_clock_slew
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns $::repair_tns_percent -skip_pin_swap
  repair_timing -hold -hold_margin $::eco_hold_margin
  report_timing_summary ${label}_extracted
  estimate_parasitics -placement
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  report_timing_summary $label
  route_changes $::before $label
  save_stage $::target_stage
}

# Antenna repair with every other cell locked, so that only the diodes are placed. Unlocked, the repair's
# own legalizer moved logic cells by up to 290 um out of the full SRAM channels, and their nets broke
# the slew limit.
proc antenna_rounds {count} {
  for {set round 1} {$round <= $count} {incr round} {
    set antenna_nets [check_antennas -report_file $::build/${::target_stage}_antenna.rpt]
    puts "eco_close: antenna round $round: $antenna_nets nets over the ratio"
    if {$antenna_nets == 0} break
    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_margin
    detailed_placement -max_displacement $::placement_displacement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    detailed_route_all
    save_stage $::target_stage
  }
}

repair_round close_repaired
antenna_rounds $eco_antenna_rounds

# the routes of the repairs and of the antenna rounds move slew and timing, so the last stage repairs
# once more on their extraction, and its diodes get one more round
if {$eco_antenna_rounds > 0} {
  read_extracted $target_stage ${target_stage}_last
  report_timing_summary close_last
  report_electrical close_last
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  repair_round close_last_repaired
  antenna_rounds 1
  set antenna_nets [check_antennas -report_file $build/${target_stage}_antenna.rpt]
  puts "eco_close: $antenna_nets nets over the antenna ratio at the end"
}
