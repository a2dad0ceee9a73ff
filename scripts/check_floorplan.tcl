source [file join [pwd] flow/load.tcl]
if {[info exists ::env(CHECK_FLOORPLAN_OVERRIDE)]} {
  eval $::env(CHECK_FLOORPLAN_OVERRIDE)
}

set failures 0
proc fail {message} { incr ::failures; puts "FAIL $message" }
proc pass {message} { puts "ok   $message" }
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

set db [ord::get_db]
read_db $build/place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::units} }
proc dbu {value} { expr {round($value * $::units)} }
proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc grow {rect amount} {
  lassign $rect x1 y1 x2 y2
  list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]
}
set core [box_list [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set halo [dbu $macro_halo]

# utilization as planned: synthesized cells with every flop as its scan version, over the core less macros and halos
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan.odb
set planned [[$floorplan_db getChip] getBlock]
set scan_area [expr {[[$db findMaster $scan_flop_master] getWidth] * [[$db findMaster $scan_flop_master] getHeight]}]
set cell_area 0.0
foreach inst [$planned getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set area [expr {[string match sg13g2_df* [$master getName]] ? $scan_area : [$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
}
check {[box_list [$planned getCoreArea]] eq $core} "placed core equals the floorplan's core"

# outline frozen at RTL freeze
set die_box [box_list [$block getDieArea]]
check {$die_box eq [list 0 0 [dbu $die] [dbu $die]]} [format "die %.2f um square, frozen at %.2f" [microns [lindex $die_box 2]] $die]
check {abs([microns [expr {$core_x2 - $core_x1}]] - $core_size_x) < 0.01 && abs([microns [expr {$core_y2 - $core_y1}]] - $core_size_y) < 0.01} \
  [format "core %.2f x %.2f um, frozen at %.2f x %.2f" [microns [expr {$core_x2 - $core_x1}]] [microns [expr {$core_y2 - $core_y1}]] $core_size_x $core_size_y]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} { lappend macros $inst }
}
set blocked {}
foreach inst $macros {
  set rect [grow [box_list [$inst getBBox]] $halo]
  lassign $rect x1 y1 x2 y2
  lappend blocked [list [expr {max($x1, $core_x1)}] [expr {max($y1, $core_y1)}] [expr {min($x2, $core_x2)}] [expr {min($y2, $core_y2)}]]
}
set free [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1) - [union_area $blocked]}]
set measured [expr {100.0 * $cell_area / $free}]
check {abs($measured - 100 * $utilization) <= 1.0} [format "utilization %.2f%% against %.0f%%" $measured [expr {100 * $utilization}]]

check {[llength $macros] == [llength $macro_plan]} "[llength $macros] SRAMs for [llength $macro_plan] planned"
set blockages [lmap blockage [$block getBlockages] { box_list [$blockage getBBox] }]
foreach entry $macro_plan {
  lassign $entry pattern x y orient
  set found [lsearch -all -inline -glob [lmap inst $macros { string map {. /} [$inst getName] }] $pattern]
  if {[llength $found] != 1} {
    fail "$pattern matches [llength $found] SRAMs"
    continue
  }
  set inst [lindex $macros [lsearch -exact [lmap inst $macros { string map {. /} [$inst getName] }] [lindex $found 0]]]
  set name [$inst getName]
  set rect [box_list [$inst getBBox]]
  lassign $rect x1 y1 x2 y2
  check {[$inst getOrient] eq $orient && $orient in {R0 MX}} "$name is $orient"
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
  check {$x1 >= $core_x1 && $y1 >= $core_y1 && $x2 <= $core_x2 && $y2 <= $core_y2} "$name lies in the core"
  check {$x1 % 5 == 0 && $y1 % 5 == 0} "$name is on the manufacturing grid"
  lassign [planned_origin $x $y [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]] [microns [expr {$core_x2 - $core_x1}]] [microns [expr {$core_y2 - $core_y1}]]] x y
  check {hypot([microns [expr {$x1 - $core_x1}]] - $x, [microns [expr {$y1 - $core_y1}]] - $y) < 10.0} "$name is within 10 um of its planned place"
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx1 by1 bx2 by2
    lassign [grow $rect $halo] hx1 hy1 hx2 hy2
    if {$bx1 <= $hx1 && $by1 <= $hy1 && $bx2 >= $hx2 && $by2 >= $hy2} { set covered 1 }
  }
  check {$covered} "$name has a placement blockage over its ${macro_halo} um halo"
  foreach other $macros {
    if {$other ne $inst && [overlap $rect [box_list [$other getBBox]]]} { fail "$name overlaps [$other getName]" }
  }

  # every signal pin on the master's bottom edge, which the orientation turns toward a free channel
  set master [$inst getMaster]
  set pins_at_bottom 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] > [dbu 1.0]} { set pins_at_bottom 0 }
      }
    }
  }
  check {$pins_at_bottom} "[$master getName] has its signal pins on its bottom edge"
  set depth [expr {2 * $halo}]
  set channel [expr {$orient eq "R0" ? [list $x1 [expr {$y1 - $depth}] $x2 $y1] : [list $x1 $y2 $x2 [expr {$y2 + $depth}]]}]
  set clear [expr {[lindex $channel 1] >= $core_y1 && [lindex $channel 3] <= $core_y2}]
  foreach other $macros {
    if {$other ne $inst && [overlap $channel [box_list [$other getBBox]]]} { set clear 0 }
  }
  check {$clear} "$name faces a channel at least [microns $depth] um deep"
}

set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set rect [box_list [$inst getBBox]]
  foreach macro $macros {
    if {[overlap $rect [grow [box_list [$macro getBBox]] $halo]]} { incr intruders }
  }
}
check {$intruders == 0} "no standard cell inside a macro halo ($intruders found)"

# pad ring
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells $inst }
}
set listed {}
foreach side {north east south west} {
  set order {}
  set wrong_side {}
  foreach name $pads($side) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "pad $name is missing"
      continue
    }
    lappend listed $name
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    switch $side {
      north { set on_side [expr {$y1 >= $core_y2}]; lappend order [list $x1 $name] }
      south { set on_side [expr {$y2 <= $core_y1}]; lappend order [list $x1 $name] }
      east  { set on_side [expr {$x1 >= $core_x2}]; lappend order [list $y1 $name] }
      west  { set on_side [expr {$x2 <= $core_x1}]; lappend order [list $y1 $name] }
    }
    if {!$on_side} { lappend wrong_side $name }
  }
  check {[llength $wrong_side] == 0} "$side pads on the $side side $wrong_side"
  set placed [lmap entry [lsort -integer -index 0 $order] { lindex $entry 1 }]
  check {$placed eq $pads($side)} "$side pads in planned order"
}
check {[llength $pad_cells] == [llength $listed]} "[llength $pad_cells] pads placed, [llength $listed] planned"
set corners 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_Corner"} { incr corners }
}
check {$corners == 4} "four corner cells"
set abutting {}
foreach pad $pad_cells {
  if {![string match sg13g2_IOPad*V* [[$pad getMaster] getName]]} continue
  foreach other $pad_cells {
    if {$other ne $pad && [overlap [grow [box_list [$pad getBBox]] 1] [box_list [$other getBBox]]]} {
      lappend abutting [$pad getName]
    }
  }
}
check {[llength $abutting] == 0} "no supply pad abuts another pad $abutting"

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
check {$open_supplies == 0} "every supply pin connected ($open_supplies open)"

# signal layers
check {[lindex $signal_layers 0] eq "Metal1" && [lindex $signal_layers end] eq "Metal5"} "signals route on Metal1 to Metal5"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer {TopMetal1 TopMetal2} {
      if {[string match *$layer* [$wire getRawWireData]]} { incr high_wires }
    }
  }
}
check {$high_wires == 0} "no signal wire above Metal5"

# scan chains
proc follow {net} {
  set targets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {($pin eq "SCD") || ($master eq $::lockup_master && $pin eq "D") || ($pin eq "c2p" && [string match u_pad_scan_out_* [$inst getName]])} {
        lappend targets $iterm
      }
    }
  }
  return $targets
}
proc clock_domain {inst} {
  set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq $::lockup_master ? "GATE_N" : "CLK"}]] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match $::clock_mux_pattern [$source getName]]} { return link }
    if {[$source getName] eq "u_pad_core_clk"} { return core }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set length 0
  set last ""
  set missing_lockups 0
  set ended 0
  while {$net ne "NULL"} {
    set targets [follow $net]
    if {[llength $targets] != 1} {
      fail "chain $chain splits or stops after $length flops"
      break
    }
    set inst [[lindex $targets 0] getInst]
    if {[string match u_pad_scan_out_* [$inst getName]]} {
      set ended [expr {[$inst getName] eq "u_pad_scan_out_$chain"}]
      break
    }
    if {[[$inst getMaster] getName] ne $lockup_master} {
      if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
        fail "chain $chain reaches [$inst getName] twice or off the flops"
        break
      }
      dict set scan_flops $inst 1
      incr length
      if {$last ne "" && [clock_domain $last] ne [clock_domain $inst]} { incr missing_lockups }
      set last $inst
    } else {
      set last ""
    }
    set net [[$inst findITerm Q] getNet]
  }
  check {$ended} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\]"
  check {$missing_lockups == 0} "chain $chain has a lockup latch at every change of clock domain"
  if {$last ne ""} {
    set q [[$last findITerm Q] getNet]
    set functional {}
    foreach iterm [$q getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && ![string match u_pad_* [[$iterm getInst] getName]]} { lappend functional $iterm }
    }
    set first_stage 0
    if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
      set first_stage [expr {[clock_domain [[lindex $functional 0] getInst]] eq [clock_domain $last]}]
    }
    check {!$first_stage} "chain $chain does not end on a synchronizer's first stage ([$last getName])"
  }
  lappend lengths $length
}
set unchained 0
dict for {inst seen} $scan_flops { if {!$seen} { incr unchained } }
check {$unchained == 0} "every scan flop is on a chain ($unchained left over)"
check {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "four chains of equal length: $lengths"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
