source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

# settings of this stage
# percent; the route after a repair lengthens some nets, so slew keeps a wide margin
set eco_slew_margin 20
set eco_cap_margin 10
# ns; the flow's scaled extraction read fast-corner hold 0.09 ns better than sign-off
set eco_setup_margin 0.1
set eco_hold_margin 0.1
# at the slow corner; the sign-off bar is 150 ps at the typical corner, about 0.22 ns slow
set eco_clock_slew_limit 0.18
# um; loads of a slow net beyond this get a buffer beside a driver of no larger size
set slew_split_distance 50
set slew_split_buffer sg13g2_buf_8
set slew_rounds 3

# core_clk window, as insertion from the pad pin at the slow corner on the scaled extraction; delay cells
# never aim above core_clock_top, whatever one late branch reads, to keep the tree under the 3.5 ns limit
set core_clock_pad u_pad_core_clk/pad
set core_clock_root core_clk_core
set core_clock_ceiling 3.15
set core_clock_window 0.45
set core_clock_top 3.4
set core_clock_fixed 0

# a revision's own settings of this stage
if {[info exists ::env(FLOW_REVISION_ECO)] && $::env(FLOW_REVISION_ECO) ne ""} {
  source [file join [pwd] $::env(FLOW_REVISION_ECO)]
}

# a round repairs in one mode, because the two modes cannot be loaded together
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set source_stage $::env(ECO_FROM)
set target_stage $::env(ECO_TO)
set clock_rounds [expr {[info exists ::env(ECO_CLOCK_ROUNDS)] ? $::env(ECO_CLOCK_ROUNDS) : 0}]
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
set last_round [expr {[info exists ::env(ECO_LAST)] ? $::env(ECO_LAST) : 0}]
puts "eco: $mode mode, from $source_stage to $target_stage, $clock_rounds clock rounds, $antenna_rounds antenna rounds"
set ::clock_tree_built 1
load_stage $source_stage $mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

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

# the router reads back a wire loaded from a database file wrongly where a path holds an extended point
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
proc route_changes {label} {
  legalize_changes $::before
  set touched [touched_nets $::before]
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $label, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::build/congestion_${::target_stage}.rpt
  detailed_route_all
  save_stage $::target_stage
  report_cell_area $label
}

# the next edits start from the routed state
proc start_edits {} {
  set ::before [snapshot]
  remove_fillers
  global_route -start_incremental
}

# an early branch gets the largest delay cell that keeps its latest sink under the ceiling, or else its
# own branches are treated alike. The arrivals below a new cell are raised by its nominal delay at once,
# and what that still leaves early gets cells in the same round: one cell a branch and round left a
# branch that spanned the window partly early, and two rounds moved the skew from 0.737 to 0.742 ns
# (run flow-19). The tree is only trimmed here: no branch moves to another net.
proc shift_branch {iterm delay} {
  if {[info exists ::sink_arrival($iterm)]} {
    set ::sink_arrival($iterm) [expr {$::sink_arrival($iterm) + $delay}]
    return
  }
  set output [branch_output $iterm]
  if {$output eq "NULL"} return
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} { shift_branch $load $delay }
  }
}

proc delay_early_branches {net} {
  set inserted 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_range $iterm] low high
    if {$low >= $::floor || $low > 1e8} continue
    set room [expr {$::ceiling - $high}]
    set need [expr {$::floor - $low}]
    set cell ""
    foreach {master delay} $::clock_delay_cells {
      if {$delay <= min($room, $need + 0.5 * $delay)} {
        set cell $master
        set cell_delay $delay
        break
      }
    }
    set output [branch_output $iterm]
    set branch [expr {$output ne "NULL" && ![info exists ::sink_arrival($iterm)]}]
    if {$cell ne ""} {
      lassign [[$iterm getInst] getLocation] x y
      insert_clock_cell eco_clock_delay $cell [iterm_pin $iterm] $x $y
      incr inserted
      shift_branch $iterm $cell_delay
      array unset ::range
      lassign [iterm_range $iterm] low high
      if {$low >= $::floor} continue
    }
    if {$branch} {
      incr inserted [delay_early_branches $output]
    }
  }
  return $inserted
}

# clock pins over the slew limit: a buffer that drives one far pin moves beside it, and any other driver
# goes one size up; the count is of edits made, so pins that no edit can help end the loop
proc repair_clock_slew {} {
  set done [dict create]
  set edits 0
  foreach clock [all_clocks] {
    foreach pin [clock_sinks [get_name $clock]] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $::eco_clock_slew_limit} continue
      set sink [sta::sta_to_db_pin $pin]
      set driver [[$sink getNet] getFirstOutput]
      if {$driver eq "NULL" || [dict exists $done [[$driver getInst] getName]]} continue
      set inst [$driver getInst]
      dict set done [$inst getName] 1
      if {[$inst isDoNotTouch]} {
        puts [format "eco: %s (%.3f ns) has a fixed driver" [get_full_name $pin] $slew]
        continue
      }
      if {[clock_buffer $inst] && [load_count [$sink getNet]] == 1} {
        lassign [[$sink getInst] getLocation] x y
        if {[list $x $y] ne [$inst getLocation]} {
          $inst setLocation $x $y
          puts [format "eco: %s moved beside %s (%.3f ns)" [$inst getName] [get_full_name $pin] $slew]
          incr edits
          continue
        }
      }
      set bigger [next_size [[$inst getMaster] getName]]
      if {$bigger eq ""} {
        puts [format "eco: %s (%.3f ns) has a driver of no larger size" [get_full_name $pin] $slew]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      puts [format "eco: %s to %s for %s (%.3f ns)" [$inst getName] $bigger [get_full_name $pin] $slew]
      incr edits
    }
  }
  return $edits
}

# repairs on the extracted parasitics, then electrical repair on placement estimates for the nets that the
# repairs made, which have no extracted wires. The first repair_design reads no extracted wire (EST-0027:
# it falls back to wire load models), so it sizes for pin loads only; slow_drivers covers the wires.
proc repair_round {label} {
  repair_clock_slew
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns $::repair_tns_percent -skip_pin_swap
  repair_timing -hold -hold_margin $::eco_hold_margin
  report_timing_summary ${label}_extracted
  estimate_parasitics -placement
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  report_timing_summary $label
  route_changes $label
}

# pins over their slew limit at any corner, from the timer's own report on the extracted wires
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "eco: unparsed slew report line: $line"
    }
    lappend names $name
  }
  return $names
}

# the standard-cell drivers of those pins; pads and fixed buffers stay as they are
proc slow_drivers {} {
  set drivers [dict create]
  set skipped 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr skipped
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      incr skipped
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
      incr skipped
      continue
    }
    dict set drivers [$inst getName] $name
  }
  puts "eco: [dict size $drivers] drivers of slow pins, $skipped slow pins on ports, pads or fixed drivers"
  return $drivers
}

# a driver goes one size up, or one of no larger size hands its far loads to a buffer beside it
proc repair_slow_drivers {drivers} {
  set block [ord::get_db_block]
  dict for {name pin_name} $drivers {
    set inst [$block findInst $name]
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      puts "eco: $name to $bigger for $pin_name"
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    lassign [$inst getLocation] x y
    set far {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $::slew_split_distance * $::dbu_per_um} {
        lappend far [iterm_pin $load]
      }
    }
    if {$far eq ""} {
      puts "eco: $pin_name has no load beyond $::slew_split_distance um"
      continue
    }
    set buffer eco_slew_[incr ::slew_buffer_count]
    set inserted [insert_buffer -buffer_cell $::slew_split_buffer -load_pins $far \
      -location [list [expr {double($x) / $::dbu_per_um}] [expr {double($y) / $::dbu_per_um}]] \
      -buffer_name $buffer -net_name ${buffer}_net]
    puts "eco: [[sta::sta_to_db_inst $inserted] getName] beside $name takes [llength $far] loads for $pin_name"
  }
}

# antenna repair with every other cell locked, so that only the diodes are placed. Unlocked, the repair's
# own legalizer moved logic cells out of full SRAM channels and their nets broke the slew limit.
proc antenna_rounds {count} {
  for {set round 1} {$round <= $count} {incr round} {
    set antenna_nets [check_antennas -report_file $::build/${::target_stage}_antenna.rpt]
    puts "eco: antenna round $round: $antenna_nets nets over the ratio"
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

read_extracted $source_stage $target_stage
report_timing_summary eco_before
report_electrical eco_before
report_cell_area eco_before
start_edits

# core_clk trimmed on the extracted wires: each round sizes the drivers of slow clock pins and delays
# early branches into a window below the latest sink, and is routed and extracted before the next
if {$clock_rounds > 0} {
  set pad_arrival [get_property [get_pins $core_clock_pad] arrival_max_rise]
  set clock_delay_count 0
  for {set round 1} {$round <= $clock_rounds} {incr round} {
    lassign [report_clock_tree core_clk] low high mean
    if {$round == 1 || !$core_clock_fixed} {
      set ceiling [expr {min(max($pad_arrival + $core_clock_ceiling, $high), $pad_arrival + $core_clock_top)}]
    }
    set floor [expr {$ceiling - $core_clock_window}]
    puts [format "eco: core_clk window %.3f to %.3f ns (pad at %.3f ns)" $floor $ceiling $pad_arrival]
    set resized [repair_clock_slew]
    array unset sink_arrival
    array unset range
    foreach pin [clock_sinks core_clk] {
      set sink_arrival([sta::sta_to_db_pin $pin]) [get_property $pin arrival_max_rise]
    }
    set delayed [delay_early_branches [$block findNet $core_clock_root]]
    puts "eco: clock round $round, $resized clock slew edits, $delayed delay cells"
    if {$resized + $delayed == 0} break
    route_changes "clock round $round"
    read_extracted $target_stage ${target_stage}_clock$round
    report_timing_summary eco_clock$round
    report_electrical eco_clock$round
    start_edits
  }
  report_clock_tree core_clk
}

repair_round eco_repaired
antenna_rounds $antenna_rounds

# the routes of the repairs and of the antenna rounds move slew and timing, so the last stage repairs
# once more on their extraction, and its diodes get one more round
if {$last_round} {
  read_extracted $target_stage ${target_stage}_last
  report_timing_summary eco_last
  report_electrical eco_last
  start_edits
  repair_round eco_last_repaired
  antenna_rounds $antenna_rounds

  # slow pins sized again on the last routes, since the nets into the SRAM channels run far past their
  # placement estimate; each detailed route also reroutes the extended-point nets, which left one antenna
  # net after a single antenna round (run flow-20's first start), so every slew round gets the full
  # antenna rounds
  set slew_buffer_count 0
  for {set round 1} {$round <= $slew_rounds} {incr round} {
    read_extracted $target_stage ${target_stage}_slew$round
    report_electrical eco_slew$round
    set drivers [slow_drivers]
    if {[dict size $drivers] == 0} break
    start_edits
    repair_slow_drivers $drivers
    route_changes "slew round $round"
    antenna_rounds $antenna_rounds
  }
  set antenna_nets [check_antennas -report_file $build/${target_stage}_antenna.rpt]
  puts "eco: $antenna_nets nets over the antenna ratio at the end"
}
