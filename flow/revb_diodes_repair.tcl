# Release 2.1, second stage: slew and hold on the nets of the diodes (flow/revb_diodes.tcl).
#
# The diodes and the wires to them load each SRAM input net with 2 to 16 more pins and up to 160 um more wire,
# and on the stage's first build 32 SRAM inputs of 17 nets went over the SRAM's slew limit of 0.60 ns at the
# slow corner (bank write data and byte masks, up to 0.77 ns; make board-slew on run diodes-01). Each such net
# gets a buffer at the centre of its loads, which takes over all of them, so that the old driver drives only the
# buffer. Hold endpoints under the margin get a delay cell as in the stage before. Both repairs add cells and
# move none; the touched nets are routed again.
source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

# settings of this stage
set diode_prefix sram_diode_
set repair_slew_buffer sg13g2_buf_8
# ns at the fast corner and the slow corner's setup floor, as in flow/revb_diodes.tcl
set repair_hold_margin 0.05
set repair_hold_cell sg13g2_dlygate4sd1_1
set repair_hold_setup_floor 0.5
set repair_rounds 2

set source_stage $::env(ECO_FROM)
set target_stage $::env(ECO_TO)
puts "repair: from $source_stage to $target_stage"
set ::clock_tree_built 1
load_stage $source_stage func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
save_stage $target_stage

# the nets that the diodes joined, by the diodes' names
proc diode_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${::diode_prefix}* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "repair: [$inst getName] is not connected"
    }
    dict set nets [$net getName] $net
  }
  return $nets
}
if {[dict size [diode_nets]] == 0} {
  error "repair: no diode named ${diode_prefix}* in the database"
}

# the router reads a wire with an extended point back from a database file as a diagonal and stops with
# DRT-1010, so such nets are routed again from their global routes (as in flow/revb_trim.tcl)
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
  puts "repair: $count nets with an extended point lose their wires"
  set_thread_count $::route_threads
  detailed_route -output_drc $::build/${::target_stage}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
  set_thread_count $::backend_threads
}

# the flow's own antenna check, with every other cell locked if it repairs
proc antenna_rounds {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas -report_file $::build/${::target_stage}_antenna.rpt]
    puts "repair: antenna round $round: $antenna_nets nets over the ratio"
    if {$antenna_nets == 0} return
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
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
    route_all
    save_stage $::target_stage
  }
  set antenna_nets [check_antennas -report_file $::build/${::target_stage}_antenna.rpt]
  puts "repair: after the antenna rounds: $antenna_nets nets over the ratio"
}

# extraction in a session of its own, each corner scaled from the nominal one
proc read_extracted {label} {
  set ::env(EXTRACT_DB) $::build/$::target_stage.odb
  set ::env(EXTRACT_SPEF) $::build/${label}_nominal.spef
  exec openroad -exit -no_init -threads $::backend_threads -log $::build/${label}_extract.log \
    $::root/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::corners {
    exec $::env(PYTHON_EXE) $::root/scripts/scale_spef.py $::build/${label}_nominal.spef \
      $::build/${label}_$corner.spef $::extraction_scale($corner) >@ stdout
    read_spef -corner $corner $::build/${label}_$corner.spef
  }
}

# pins over their slew limit at any corner, on the diodes' nets
proc slew_misses {label} {
  set nets [diode_nets]
  set report $::build/${label}_slew.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set misses {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] || [string match -* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
      error "repair: unread line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
      lappend misses [list $name $net $slew $limit]
    }
  }
  close $stream
  return $misses
}

proc hold_misses {} {
  set targets {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::repair_hold_margin -sort_by_slack] {
    set inputs {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} { lappend inputs [get_full_name $pin] }
    }
    set target [lindex $inputs end]
    if {$target eq "" || [string match PAD* [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $target]]] getMaster] getType]]} {
      puts [format "repair: hold of %.3f ns at %s is left" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      continue
    }
    lappend targets $target [get_property $path slack]
  }
  return $targets
}

set slew_buffers 0
set hold_cells 0
for {set round 1} {$round <= $repair_rounds + 1} {incr round} {
  read_extracted ${target_stage}_$round
  report_timing_summary repair_$round
  set slews [slew_misses ${target_stage}_$round]
  set holds [hold_misses]
  puts "repair: round $round: [llength $slews] pins of the diodes' nets over their slew limit,\
    [expr {[llength $holds] / 2}] hold endpoints under $repair_hold_margin ns at the fast corner"
  foreach miss $slews {
    puts [format "repair: slew %s ns of %s at %s" [lindex $miss 2] [lindex $miss 3] [lindex $miss 0]]
  }
  if {([llength $slews] == 0 && [llength $holds] == 0) || $round > $repair_rounds} break
  remove_fillers
  global_route -start_incremental
  set touched [dict create]
  set added {}

  # a buffer at the centre of the loads of each net over the limit takes them all
  set split [dict create]
  foreach miss $slews {
    set net [lindex $miss 1]
    if {[dict exists $split [$net getName]]} continue
    dict set split [$net getName] 1
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr {$x / [llength $loads] / $dbu_per_um}]
    set y [expr {$y / [llength $loads] / $dbu_per_um}]
    dict set touched [$net getName] $net
    set name diode_slew_[incr slew_buffers]
    set cell [insert_buffer -buffer_cell $repair_slew_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $cell]
    lappend added $inst
    set output [[$inst findITerm X] getNet]
    dict set touched [$output getName] $output
    puts [format "repair: %s takes the %d loads of %s at (%.1f, %.1f)" $name [llength $loads] [$net getName] $x $y]
  }

  # hold endpoints under the margin get a delay cell; a macro pin's own diode moves with it
  foreach {target slack} $holds {
    set target [get_pins $target]
    set setup [get_property $target slack_max]
    if {$setup < $repair_hold_setup_floor} {
      puts [format "repair: %s keeps its hold of %.3f ns, setup slack %.3f ns" [get_full_name $target] $slack $setup]
      continue
    }
    set db_pin [sta::sta_to_db_pin $target]
    set net [$db_pin getNet]
    dict set touched [$net getName] $net
    set loads [list $target]
    set box [$db_pin getBBox]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      set own ""
      set nearest ""
      foreach iterm [$net getITerms] {
        if {![string match ${diode_prefix}* [[$iterm getInst] getName]]} continue
        set a [$iterm getBBox]
        set gap [expr {abs([$a xMin] - [$box xMin]) + abs([$a yMin] - [$box yMin])}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set own $iterm
        }
      }
      if {$own ne ""} {
        lappend loads [get_pins [[$own getInst] getName]/A]
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_per_um}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_per_um}]
    set name diode_repair_hold_[incr hold_cells]
    set cell [insert_buffer -buffer_cell $repair_hold_cell -load_pins $loads -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $cell]
    lappend added $inst
    set output [[$inst findITerm X] getNet]
    dict set touched [$output getName] $output
    puts [format "repair: %s before %s (hold %.3f ns, setup %.3f ns)" $name [get_full_name $target] $slack $setup]
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $placement_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/congestion_${target_stage}_$round.rpt
  route_all
  save_stage $target_stage
  antenna_rounds
}
puts "repair: $slew_buffers slew buffers, $hold_cells hold cells"
# the finishing stage reads the detailed router's report of the stage it starts from
if {![file exists $build/${target_stage}_drc.rpt]} {
  file copy $build/${source_stage}_drc.rpt $build/${target_stage}_drc.rpt
}
report_cell_area repair
