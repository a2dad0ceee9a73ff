set root [pwd]
source $root/flow/config.tcl
set_thread_count 4
set out $::env(GRID_OUT)
set supply_volts 1.08

# slow corner, cells and SRAMs only, so that the pads draw no current from the core grid
define_corners slow
foreach lib $corner_lib(slow) {
  if {![string match */sg13g2_io/* $lib]} {
    read_liberty -corner slow $lib
  }
}
read_db $::env(GRID_DB)
read_sdc $root/flow/constraints/func.sdc

read_spef -corner slow $::env(GRID_SPEF)

# activity
if {$::env(GRID_INSTANCE_POWER) ne ""} {
  puts "activity: the workload's power by instance, from $::env(GRID_INSTANCE_POWER)"
} elseif {$::env(GRID_ACTIVITY) eq ""} {
  set_power_activity -input -activity 0.1
  set_power_activity -global -activity 0.1
  puts "activity: default, 0.1 toggles per cycle on every net (estimate)"
} elseif {[string match *.saif $::env(GRID_ACTIVITY)]} {
  read_saif -scope $::env(GRID_SCOPE) $::env(GRID_ACTIVITY)
  puts "activity: $::env(GRID_ACTIVITY)"
} else {
  read_vcd -scope $::env(GRID_SCOPE) $::env(GRID_ACTIVITY)
  puts "activity: $::env(GRID_ACTIVITY)"
}
report_power -digits 6 > $out/power.rpt

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the workload's power of each instance, as the sign-off power run gives it for this database
if {$::env(GRID_INSTANCE_POWER) ne ""} {
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set stream [open $::env(GRID_INSTANCE_POWER)]
  set header [split [gets $stream] \t]
  if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
    error "$::env(GRID_INSTANCE_POWER): the header is not instance ... total_w"
  }
  set total 0.0
  set count 0
  set pad_total 0.0
  set pad_count 0
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {![dict exists $by_name $name]} {
      error "$::env(GRID_INSTANCE_POWER) names $name, which the database does not have"
    }
    if {![string is double -strict $watts]} {
      error "$::env(GRID_INSTANCE_POWER): no power for $name"
    }
    set inst [dict get $by_name $name]
    # pads draw their own current from the pad ring's supplies, and have no Liberty in this session
    if {[get_lib_cells -quiet [[$inst getMaster] getName]] eq ""} {
      set pad_total [expr {$pad_total + $watts}]
      incr pad_count
      continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr count
  }
  close $stream
  if {$count == 0} {
    error "$::env(GRID_INSTANCE_POWER) lists no instance"
  }
  puts "instance power left out: $pad_count pad instances, total $pad_total W"
  puts "instance power: $count instances, total $total W"
}
puts "units $units"
set top_layer [[ord::get_db_tech] findLayer TopMetal2]

# layer resistance from the technology LEF, whatever a database from an older flow stored
foreach {name ohms} $::env(GRID_OHMS) {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
set chosen_pads [split $::env(GRID_PADS) ,]

# fault case: the pad's strap cut down to a narrow line, in this session only
proc narrow {box width} {
  set layer [$box getTechLayer]
  set swire [$box getSWire]
  set half [expr {round($width * $::units / 2)}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {[$box getDX] > [$box getDY]} {
    set middle [expr {($y1 + $y2) / 2}]
    set y1 [expr {$middle - $half}]
    set y2 [expr {$middle + $half}]
  } else {
    set middle [expr {($x1 + $x2) / 2}]
    set x1 [expr {$middle - $half}]
    set x2 [expr {$middle + $half}]
  }
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  puts [format "fault: strap narrowed to (%.3f, %.3f) - (%.3f, %.3f)" \
    [expr {$x1 / double($::units)}] [expr {$y1 / double($::units)}] [expr {$x2 / double($::units)}] [expr {$y2 / double($::units)}]]
  return [odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type]
}

proc clip {box pad} {
  set x1 [expr {max([$box xMin], [$pad xMin])}]
  set y1 [expr {max([$box yMin], [$pad yMin])}]
  set x2 [expr {min([$box xMax], [$pad xMax])}]
  set y2 [expr {min([$box yMax], [$pad yMax])}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return ""
  }
  return [list $x1 $y1 $x2 $y2]
}

# a source on each strip of a supply pad's strap, where it enters the pad
proc write_sources {net_name master volts file} {
  set net [$::block findNet $net_name]
  set stream [open $file w]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[llength $::chosen_pads] && [$inst getName] ni $::chosen_pads} continue
    set pad [$inst getBBox]
    # every strip of the pad's strap on its highest layer, since a slit strap has several
    set best_rank 0
    set best {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [clip $box $pad] eq ""} continue
        set rank [expr {[$box getTechLayer] eq $::top_layer ? 2 : 1}]
        if {$rank > $best_rank} {
          set best_rank $rank
          set best {}
        }
        if {$rank == $best_rank} {
          lappend best $box
        }
      }
    }
    if {![llength $best]} {
      error "no $net_name strap reaches [$inst getName]"
    }
    foreach box $best {
      if {$::env(GRID_NARROW) > 0} {
        set box [narrow $box $::env(GRID_NARROW)]
      }
      set layer [$box getTechLayer]
      lassign [clip $box $pad] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0 / $::units}]
      set y [expr {($y1 + $y2) / 2.0 / $::units}]
      set size [expr {min($x2 - $x1, $y2 - $y1) / double($::units)}]
      puts $stream [format "%.3f, %.3f, %.3f, %s" $x $y $size $volts]
      puts [format "source %s %s %s at (%.3f, %.3f) size %.3f" $net_name [$inst getName] [$layer getName] $x $y $size]
      incr count
    }
  }
  close $stream
  if {$count == 0} {
    error "no $master pad to feed $net_name"
  }
}

# the solver leaves no current entry for a cell without Liberty (pads, fillers), and the SPICE writer then stops
foreach inst [$block getInsts] {
  if {[get_lib_cells -quiet [[$inst getMaster] getName]] eq ""} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  }
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net {VDD VSS} master {sg13g2_IOPadVdd sg13g2_IOPadVss} volts [list $supply_volts 0] {
  set sources $out/$net.vsrc
  write_sources $net $master $volts $sources

  # drawn shapes, to judge each piece at its own width
  set stream [open $out/$net.shapes w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $stream "wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      set cut_box {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set rect [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          if {$cut_box eq ""} {
            set cut_box $rect
          }
          lassign $rect x1 y1 x2 y2
          lassign $cut_box left bottom right top
          set cut_box [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
        } else {
          puts $stream "wire [$layer getName] [join $rect] VIA"
        }
      }
      puts $stream "via $cut_layer $cuts [join $cut_box]"
    }
  }
  foreach iterm [[$block findNet $net] getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} continue
      puts $stream "pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]"
    }
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box isVia] || [[$box getTechLayer] getType] ne "ROUTING"} continue
        puts $stream "pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
      }
    }
  }
  close $stream

  analyze_power_grid -net $net -corner slow -vsrc $sources \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.error.rpt \
    -enable_em -em_outfile $out/$net.current.csv
  write_pg_spice -net $net -corner slow $out/$net.sp
}
