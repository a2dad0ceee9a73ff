# Antenna diodes at the hard macros, a layout ECO on revision B's finished database (Release 2.0).
#
# The flow's antenna check and repair take a macro's inside from its LEF, so they do not count the SRAMs' own
# Metal2 behind each input (about 82 of the ratio of 200 on the 256x32 dual-port macro). A route that reaches
# its driver only through a higher metal can then pass the limit on the GDS, and which net does so depends on
# the route. This stage puts a diode on every signal input of every hard macro, on the nearest free site outside
# the macro's halo in line with the pin, and a diode beside every other gate that such a net drives, and routes
# those nets again. Every other cell stays where it is.
source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

# settings of this stage
set diode_prefix sram_diode_
# um from a diode to its pin, beyond which the stage reports the diode by name
set diode_report_reach 40
# ns at the fast corner; hold endpoints under this get a delay cell, unless their setup slack at the slow
# corner is under the floor; the figures and the cell are those of revision B's trim stages
set diode_hold_margin 0.05
set diode_hold_cell sg13g2_dlygate4sd1_1
set diode_hold_setup_floor 0.5
set diode_hold_rounds 2

set source_stage $::env(ECO_FROM)
set target_stage $::env(ECO_TO)
puts "diodes: from $source_stage to $target_stage"
set ::clock_tree_built 1
load_stage $source_stage func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_cell]
if {$diode_master eq "NULL"} {
  error "diodes: no master $antenna_cell"
}
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set halo [expr {round($macro_halo * $dbu_per_um)}]

proc by_name {items} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $items]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

# the targets: each signal input of a hard macro, found by the master's class, then each other input on the
# same nets; a target is {iterm x y}, the place asked for the diode's lower left corner
set macro_pins {}
set macro_nets [dict create]
set macros {}
foreach inst [by_name [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "diodes: no hard macro in the database"
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
    set net [signal_net $iterm]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $diode_width / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # the pins stand on the macro's north and south edges; a pin elsewhere is an error, since the stage
    # would not know which way to leave the halo
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set edge south
      set y [expr {[$box yMin] - $halo - $diode_height}]
    } else {
      set edge north
      set y [expr {[$box yMax] + $halo}]
    }
    if {[$pin yMin] > [$box yMin] && [$pin yMax] < [$box yMax] && [$pin yMin] - [$box yMin] > $dbu_per_um && [$box yMax] - [$pin yMax] > $dbu_per_um} {
      error "diodes: pin [$inst getName]/[[$iterm getMTerm] getName] is not on a north or south edge"
    }
    lappend macro_pins [list $iterm $x $y]
    dict set macro_nets [$net getName] $net
  }
}
set gate_pins {}
foreach name [lsort [dict keys $macro_nets]] {
  set net [dict get $macro_nets $name]
  foreach iterm [by_name [$net getITerms]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master getName] eq $antenna_cell} continue
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend gate_pins [list $iterm $x $y]
  }
}
puts "diodes: [llength $macros] hard macros, [llength $macro_pins] macro inputs on [dict size $macro_nets] nets,\
  [llength $gate_pins] other gates on those nets"

proc power_connect {inst} {
  foreach supply [$inst getITerms] {
    switch [[$supply getMTerm] getSigType] {
      POWER { $supply connect [[ord::get_db_block] findNet VDD] }
      GROUND { $supply connect [[ord::get_db_block] findNet VSS] }
    }
  }
}

remove_fillers
global_route -start_incremental

# every placed cell is locked, so that legalization moves only the diodes
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set diodes {}
set count 0
foreach target [concat $macro_pins $gate_pins] {
  lassign $target iterm x y
  set name [format "%s%04d" $diode_prefix $count]
  incr count
  if {[$block findInst $name] ne "NULL"} {
    error "diodes: $name is already in the database"
  }
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setOrient R0
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  power_connect $diode
  lappend diodes [list $diode $iterm]
}
detailed_placement -max_displacement $placement_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# distance from each diode's pin to the pin that it guards
set far 0
set total 0.0
set worst 0.0
foreach pair $diodes {
  lassign $pair diode iterm
  set a [[$diode findITerm A] getBBox]
  set b [$iterm getBBox]
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  set distance [expr {($dx + $dy) / double($dbu_per_um)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $diode_report_reach} {
    incr far
    puts [format "diodes: %s %.1f um from %s/%s" [$diode getName] $distance [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
puts [format "diodes: %d diodes placed, %.1f um from their pins on average, %.1f um worst, %d beyond %.0f um" \
  [llength $diodes] [expr {$total / max(1, [llength $diodes])}] $worst $far $diode_report_reach]

# the nets of the diodes are routed again from their pins
set touched [dict create]
foreach pair $diodes {
  set net [[lindex $pair 0] findITerm A]
  dict set touched [[$net getNet] getName] [$net getNet]
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "diodes: [dict size $touched] nets to route again"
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
  puts "diodes: $count nets with an extended point lose their wires"
  set_thread_count $::route_threads
  detailed_route -output_drc $::build/${::target_stage}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
  set_thread_count $::backend_threads
}
route_all
save_stage $target_stage

# the flow's own antenna check, with every other cell locked if it repairs
proc antenna_rounds {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas -report_file $::build/${::target_stage}_antenna.rpt]
    puts "diodes: antenna round $round: $antenna_nets nets over the ratio"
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
  puts "diodes: after the antenna rounds: $antenna_nets nets over the ratio"
}
antenna_rounds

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

# hold endpoints under the margin at the fast corner, as the routes of the diodes' nets and of the repairs
# leave them, get a delay cell in front of their data pin, with the same margin and cell as revision B's trim
# stages (flow/revb_trim.tcl); a macro pin's own diode moves with it to the delay cell's output, so that the
# pin keeps its diode
set hold_cells 0
for {set round 1} {$round <= $diode_hold_rounds + 1} {incr round} {
  read_extracted ${target_stage}_hold$round
  report_timing_summary diodes_hold$round
  set targets {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $diode_hold_margin -sort_by_slack] {
    set inputs {}
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} { lappend inputs [get_full_name $pin] }
    }
    set target [lindex $inputs end]
    if {$target eq "" || [string match PAD* [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $target]]] getMaster] getType]]} {
      puts [format "diodes: hold of %.3f ns at %s is left" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      continue
    }
    lappend targets $target [get_property $path slack]
  }
  puts "diodes: hold round $round: [expr {[llength $targets] / 2}] endpoints under $diode_hold_margin ns at the fast corner"
  if {[llength $targets] == 0 || $round > $diode_hold_rounds} break
  remove_fillers
  global_route -start_incremental
  set touched [dict create]
  set added {}
  foreach {target slack} $targets {
    set target [get_pins $target]
    set setup [get_property $target slack_max]
    if {$setup < $diode_hold_setup_floor} {
      puts [format "diodes: %s keeps its hold of %.3f ns, setup slack %.3f ns" [get_full_name $target] $slack $setup]
      continue
    }
    set db_pin [sta::sta_to_db_pin $target]
    set net [$db_pin getNet]
    dict set touched [$net getName] $net
    set loads [list $target]
    if {[[[$db_pin getInst] getMaster] isBlock]} {
      set own ""
      set nearest ""
      set box [$db_pin getBBox]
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
    set box [$db_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name diode_hold_[incr hold_cells]
    set cell [insert_buffer -buffer_cell $diode_hold_cell -load_pins $loads \
      -location [list [expr {double($x) / $dbu_per_um}] [expr {double($y) / $dbu_per_um}]] \
      -buffer_name $name -net_name ${name}_net]
    set inst [sta::sta_to_db_inst $cell]
    lappend added $inst
    set output [[$inst findITerm X] getNet]
    dict set touched [$output getName] $output
    puts [format "diodes: %s before %s (hold %.3f ns, setup %.3f ns)" $name [get_full_name $target] $slack $setup]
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
  global_route -end_incremental -congestion_report_file $build/congestion_${target_stage}_hold$round.rpt
  route_all
  save_stage $target_stage
  antenna_rounds
}
puts "diodes: $hold_cells hold cells"
report_cell_area diodes
