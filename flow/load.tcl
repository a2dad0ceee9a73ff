set root [pwd]
source $root/flow/config.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::corner_lib($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  foreach lef [concat $::tech_lef $::stdcell_lef $::io_lef $::bondpad_lef $::sram_lefs] {
    read_lef $lef
  }
}

proc set_parasitic_model {} {
  # fitted to the kit's extraction of a routed chip, nominal per um, with the corner's capacitance factor
  foreach corner $::corners {
    set factor $::extraction_scale($corner)
    foreach {layer resistance capacitance} {
      Metal1 6.87E-04 1.64E-04
      Metal2 4.40E-04 1.63E-04
      Metal3 4.41E-04 1.88E-04
      Metal4 4.35E-04 1.64E-04
      Metal5 4.40E-04 1.60E-04
    } {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 2.0E-02
    }
    set_wire_rc -corner $corner -signal -resistance 8.5E-04 -capacitance [expr {1.96E-04 * $factor}]
    set_wire_rc -corner $corner -clock -resistance 8.5E-04 -capacitance [expr {1.85E-04 * $factor}]
  }
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# area covered by a list of rectangles {x1 y1 x2 y2}
proc union_area {rects} {
  set xs {}
  foreach rect $rects { lappend xs [lindex $rect 0] [lindex $rect 2] }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} { lappend spans [list $y1 $y2] }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      if {$y2 <= $top} continue
      set covered [expr {$covered + $y2 - max($y1, $top)}]
      set top $y2
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# a macro's planned origin in a core of the given size
proc planned_origin {x y width height core_width core_height} {
  if {$x + $width / 2 > $::plan_side / 2} { set x [expr {$x + $core_width - $::plan_side}] }
  if {$y + $height / 2 > $::plan_side / 2} { set y [expr {$y + $core_height - $::plan_side}] }
  return [list $x $y]
}

proc load_stage {name {mode func}} {
  read_libraries
  read_db $::build/$name.odb
  read_sdc $::root/flow/constraints/$mode.sdc
  set_max_transition $::repair_slew_limit [current_design]
  set_parasitic_model
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# loads {iterm x y} cut along their longer side until each group fits the size; with full set, each cut
# falls on a multiple of the size, so that all groups but one are full
proc bisect_loads {loads size {full 0}} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  if {$full} {
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    set half [expr {($groups + 1) / 2 * $size}]
  }
  return [concat [bisect_loads [lrange $loads 0 [expr {$half - 1}]] $size $full] [bisect_loads [lrange $loads $half end] $size $full]]
}

# a buffer fixed on the free site nearest to an output pin takes over its net, and the pin gets a short
# net of its own; sites that earlier such buffers hold are skipped
set fixed_boxes {}
proc fixed_buffer {iterm master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  set best ""
  set best_cost 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy >= $best_cost} continue
    set left [expr {[$box xMin] + ($x - $width / 2 - [$box xMin]) / $site * $site}]
    set left [expr {min(max($left, [$box xMin]), [$box xMax] - $width)}]
    if {$left < [$box xMin]} continue
    # free spots alternately right and left of the pin, at most 40 sites away
    for {set step 0} {$step <= 80} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set candidate [expr {$left + $offset}]
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
      set cost [expr {$dy + abs($candidate + $width / 2 - $x)}]
      if {$cost >= $best_cost} break
      set taken 0
      foreach other $::fixed_boxes {
        lassign $other x1 y1 x2 y2
        if {$y1 < $row_y + $height && $y2 > $row_y && $x1 < $candidate + $width && $x2 > $candidate} {
          set taken 1
          break
        }
      }
      if {$taken} continue
      set best [list $candidate $row_y [$row getOrient]]
      set best_cost $cost
      break
    }
  }
  if {$best eq ""} {
    error "no free site for $name near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block $master $name]
  set pin_net [odb::dbNet_create $block ${name}_in]
  if {[$net getSigType] eq "CLOCK"} { $pin_net setSigType CLOCK }
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $pin_net
    [$inst findITerm A] connect $pin_net
    [$inst findITerm X] connect $net
  } else {
    error "fixed_buffer: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not an output"
  }
  lassign $best left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  # global_connect skips cells marked do-not-touch, so the supplies are joined here
  foreach supply [$inst getITerms] {
    switch [[$supply getMTerm] getSigType] {
      POWER { $supply connect [$block findNet VDD] }
      GROUND { $supply connect [$block findNet VSS] }
    }
  }
  $inst setDoNotTouch 1
  lappend ::fixed_boxes [list $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]
  return $inst
}

# scan enable tree, about 6,000 pins halved along the longer side into groups of the fanout limit, each
# with a buffer at its centre, level by level up to the root beside the pad; buffers that an earlier
# build or a repair put on the net are taken out first
proc build_scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [$block findInst scan_enable_root]
  if {$root eq "NULL"} {
    error "scan enable tree: no root buffer beside the pad"
  }
  set root_net [[$root findITerm X] getNet]

  # pins of the net and of every buffer below it
  set sinks {}
  set removed 0
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set own {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set output [[$inst findITerm X] getNet]
        [$inst findITerm A] disconnect
        if {$output ne "NULL"} {
          [$inst findITerm X] disconnect
          lappend nets $output
        }
        odb::dbInst_destroy $inst
        incr removed
        continue
      }
      lassign [$inst getLocation] x y
      lappend own [list $iterm $x $y]
    }
    lappend sinks {*}$own
    if {$net ne $root_net} {
      foreach item $own { [lindex $item 0] disconnect }
      odb::dbNet_destroy $net
    }
  }

  set items $sinks
  set level 0
  set count 0
  while {[llength $items] > $::fanout_limit} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? $::scan_enable_leaf_buffer : $::scan_enable_buffer}]]
    set next {}
    foreach group [bisect_loads $items $::fanout_limit 1] {
      set name scan_enable_[incr count]
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list [$inst findITerm A] $x $y]
    }
    set items $next
  }
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne $root_net} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  puts "scan enable tree: [llength $sinks] pins, $count buffers in $level levels, $removed old buffers removed"
}

# standard-cell area by what added it, against the synthesized cells with every flop as its scan version,
# which the floorplan stores in the database
proc report_cell_area {label} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
  if {$synthesized eq "NULL"} {
    error "report_cell_area: the database holds no synthesized cell area"
  }
  set synthesized [$synthesized getValue]
  set classes {clock hold ties diodes scan fixed spares other}
  foreach class $classes { set area($class) 0.0 }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isCore] || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} continue
    set name [$inst getName]
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
    if {[string match spare_* $name]} {
      set class spares
    } elseif {[string match sg13g2_antenna* $master_name]} {
      set class diodes
    } elseif {[string match sg13g2_tie* $master_name]} {
      set class ties
    } elseif {[$inst isDoNotTouch]} {
      set class fixed
    } elseif {[string match scan_* $name]} {
      set class scan
    } elseif {[string match *_copy_* $name] || ([string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name])
              && $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set class clock
    } elseif {[string match hold* $name]} {
      set class hold
    } else {
      set class other
    }
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set total 0.0
  foreach class $classes { set total [expr {$total + $area($class)}] }
  set growth [expr {$total - $synthesized}]
  # logic and flops stand at the synthesized figure, so the rest of "other" is what repair and sizing added
  set repair [expr {$area(other) - $synthesized}]
  set line [format "%s: standard-cell area %.0f um2, %+.0f from %.0f synthesized:" $label $total $growth $synthesized]
  foreach class {clock hold ties diodes scan fixed spares} {
    append line [format " %s %.0f" $class $area($class)]
  }
  append line [format ", repair and sizing %.0f" $repair]
  puts $line
}
