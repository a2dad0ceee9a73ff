source [file join [pwd] flow/load.tcl]
source $root/flow/backend.tcl
set_thread_count $backend_threads

load_stage place
set block [ord::get_db_block]
set db [ord::get_db]

# sram clock pins
# the tree builder puts SRAM clock pins on a shallow macro tree of their own, about 2 ns ahead of the
# registers, so they are taken off before the tree is built and hung on the register tree after it.
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend detached [list $inst $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $detached] SRAM clock pins detached"

# clock gates
# a gate with more registers than one cluster, or with registers on both sides of an SRAM, is copied once
# for each cluster of its registers on one side, so that no gated net crosses an SRAM row and the tree
# reaches every copy by a branch of its own.
# SRAM boxes with their halos, which no clock net should cross
set dbu_per_um [expr {double([$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu_per_um)}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# loads {iterm x y} parted at every SRAM that lies between some of them, below and above its centre
proc split_at_macros {loads} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    set below 0
    set above 0
    foreach load $loads {
      lassign $load iterm x y
      if {$x < $x1 || $x > $x2} continue
      if {$y < $y1} { incr below }
      if {$y > $y2} { incr above }
    }
    if {$below == 0 || $above == 0} continue
    set middle [expr {($y1 + $y2) / 2}]
    set lower {}
    set upper {}
    foreach load $loads {
      if {[lindex $load 2] < $middle} { lappend lower $load } else { lappend upper $load }
    }
    return [concat [split_at_macros $lower] [split_at_macros $upper]]
  }
  return [list $loads]
}

set gate_copies 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst $gates {
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set groups {}
  foreach part [split_at_macros $loads] {
    lappend groups {*}[bisect_loads $part $clock_gate_fanout]
  }
  if {[llength $groups] == 1} continue
  foreach group [lrange $groups 1 end] {
    set name [$inst getName]_copy_[incr gate_copies]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin_name {CLK GATE SCE} {
      [$copy findITerm $pin_name] connect [[$inst findITerm $pin_name] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  # the original gate moves to the centre of the registers it keeps
  set sum_x 0
  set sum_y 0
  foreach load [lindex $groups 0] {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  $inst setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
}
puts "cts: $gate_copies clock gate copies"

# the copies share their gate's scan enable pin, so the scan enable tree is planned again over them
build_scan_enable_tree
global_connect
detailed_placement -max_displacement $placement_displacement

# the tree builder hangs the clock mux's test input on a core_clk leaf, and in shift mode the link
# registers were then clocked 2.2 ns after the core registers. The input is taken off here and joins
# the end of the trunk, ahead of the tree's root buffer, once the tree is built.
set mux_test_input [[$block findInst $link_clock_mux] findITerm $link_clock_mux_test_pin]
set mux_test_net [$mux_test_input getNet]
if {$mux_test_net eq "NULL"} {
  error "cts: $link_clock_mux/$link_clock_mux_test_pin is not connected"
}
$mux_test_input disconnect
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -clk_nets $clock_root_nets \
  -repair_clock_nets

set_propagated_clock [all_clocks]
set root_buffer [$block findInst $core_clock_root_buffer]
if {$root_buffer eq "NULL"} {
  error "cts: no core_clk root buffer $core_clock_root_buffer"
}
set trunk_end [[$root_buffer findITerm A] getNet]
$mux_test_input connect $trunk_end
puts "cts: $link_clock_mux/$link_clock_mux_test_pin on [$trunk_end getName], the input of the tree's root buffer"
estimate_parasitics -placement

set dbu_per_mm [expr {1000 * $dbu_per_um}]

# one buffer below each clock gate
# the tree builder made a tree of three buf_16 for each gate's eight registers, 2,700 buf_16 in all, so it
# now builds only the root trees, and each gate drives its registers through one buffer at their centre
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $pins] == 0} continue
  set name clock_gate_buffer_[incr gate_buffers]
  set buffer [insert_buffer -buffer_cell $clock_gate_buffer -load_pins $pins \
    -location [list [expr {$sum_x / [llength $pins] / $dbu_per_um}] [expr {$sum_y / [llength $pins] / $dbu_per_um}]] \
    -buffer_name $name -net_name ${name}_net]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
}
puts "cts: $gate_buffers clock gates drive their registers through one buffer"

# clock gates beside their trees
# the tree builder hangs its own buffers below a clock gate at the centre of the gate's registers, while
# the gate stays where legalizing left it, sometimes across an SRAM row. The gate's one small output then
# drives the detour, so each gate is moved next to the single buffer that it drives.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  lassign [$buffer getLocation] x y
  $inst setLocation $x $y
  incr moved_gates
}
puts "cts: $moved_gates clock gates moved beside the buffer that they drive"
detailed_placement -max_displacement $placement_displacement
estimate_parasitics -placement

# clock nets across a macro
# the tree builder clusters sinks by distance alone, so a leaf net can hold registers on both sides of an
# SRAM row, and its wire then detours round the row's end at global route. Such a net keeps the loads on
# its driver's side, and the loads beyond the macro get a buffer of their own at their centre, so that only
# one wire makes the detour.
set crossing_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 2} continue
  foreach box $macro_boxes {
    lassign $box box_x1 box_y1 box_x2 box_y2
    set below {}
    set above {}
    foreach load $loads {
      lassign $load iterm x y
      if {$x < $box_x1 || $x > $box_x2} continue
      if {$y < $box_y1} { lappend below $load }
      if {$y > $box_y2} { lappend above $load }
    }
    if {[llength $below] == 0 || [llength $above] == 0} continue
    set far [expr {$driver_y < ($box_y1 + $box_y2) / 2 ? $above : $below}]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $far {
      lassign $load iterm x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set name clock_macro_[incr crossing_count]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
      -location [list [expr {$sum_x / [llength $far] / $dbu_per_um}] [expr {$sum_y / [llength $far] / $dbu_per_um}]] \
      -buffer_name $name -net_name ${name}_net
    break
  }
}
puts "cts: $crossing_count clock nets split at a macro"
detailed_placement -max_displacement $placement_displacement
estimate_parasitics -placement

# slow clock edges
# a buffer that drives a slow edge goes one size up. At the largest size its net is cut at the widest gap
# between its loads instead, since the tree builder can put sinks from both ends of a channel into one
# cluster, and each part that lies away from the driver gets a buffer of its own at its centre.
set split_count 0
set resized_count 0
for {set round 0} {$round < $clock_split_rounds} {incr round} {
  set slow_nets {}
  foreach clock_name {core_clk link_clk} {
    foreach pin [clock_sinks $clock_name] {
      if {[get_property $pin slew_max_rise] > $clock_slew_limit} {
        lappend slow_nets [[sta::sta_to_db_pin $pin] getNet]
      }
    }
  }
  if {[llength $slow_nets] == 0} break
  foreach net [lsort -unique $slow_nets] {
    set driver [[$net getFirstOutput] getInst]
    set bigger [next_size [[$driver getMaster] getName]]
    if {$bigger ne "" && ![$driver isDoNotTouch]} {
      $driver swapMaster [$db findMaster $bigger]
      incr resized_count
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    if {[llength $loads] < 2} continue
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set cut 1
    set widest -1
    for {set k 1} {$k < [llength $loads]} {incr k} {
      set gap [expr {[lindex $loads $k $axis] - [lindex $loads [expr {$k - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $k
      }
    }
    foreach part [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]] {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $part {
        lassign $load iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      # a buffer for a single load only moves the long wire to its own input, and the next round split it
      # again, so that four buffers in a row put one cluster 0.5 ns late
      if {[llength $part] < 2 || abs($x - $driver_x) + abs($y - $driver_y) < $clock_split_reach * $dbu_per_um} continue
      set name clock_split_[incr split_count]
      insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
        -location [list [expr {$x / $dbu_per_um}] [expr {$y / $dbu_per_um}]] -buffer_name $name -net_name ${name}_net
    }
  }
  detailed_placement -max_displacement $placement_displacement
  estimate_parasitics -placement
}
puts "cts: $resized_count clock buffers one size up and $split_count buffers added against slow clock edges"

# nets of a tree, through its buffers only
proc tree_nets {root_name} {
  set nets {}
  set current [list [$::block findNet $root_name]]
  while {[llength $current] > 0} {
    lappend nets {*}$current
    set next {}
    foreach net $current {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && [lsearch -exact $::clock_delay_masters $master] < 0} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    set current $next
  }
  return $nets
}


# each SRAM gets a buffer of its own, fed from the tree net nearby whose arrival plus one buffer
# comes closest to the mean arrival at the registers
set sram_buffers {}
foreach clock_name {core_clk link_clk} root_name $clock_root_nets {
  lassign [report_clock_tree $clock_name] low high target
  set candidates {}
  foreach net [tree_nets $root_name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [load_count $net] >= $cts_cluster_size} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }
  foreach entry $detached {
    lassign $entry inst pin_name net_name
    if {$net_name ne $root_name} continue
    set box [[$inst findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer_name [string map {. _} [$inst getName]]_$clock_name
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
      set best ""
      set best_cost 1e18
      foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu_per_mm}]
        set cost [expr {abs($arrival + $sram_buffer_delay - $target) + $distance * $sram_distance_weight}]
        if {$cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        error "no $clock_name tree net with room for [$inst getName]"
      }
      lassign $best net arrival cx cy
      set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] $buffer_name]
      set output [odb::dbNet_create $block ${buffer_name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend sram_buffers $buffer
      puts [format "cts: %s on %s (%.2f ns, %.0f um away)" [$inst getName] [$net getName] $arrival \
        [expr {1000.0 * (abs($cx - $x) + abs($cy - $y)) / $dbu_per_mm}]]
    }
    [$inst findITerm $pin_name] connect [[$buffer findITerm X] getNet]
  }
}
global_connect
detailed_placement -max_displacement $placement_displacement
estimate_parasitics -placement

# balancing
# the tree builder leaves whole branches early where the macros push its buffers apart. Working down from
# the root, a branch that arrives before the window gets delay cells in front of it as long as its latest
# sink stays below the ceiling, and a branch that does not fit is opened up and its own branches are
# treated alike.
proc delay_branches {net floor ceiling} {
  set inserted 0
  set early_sinks {}
  set early_high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[info exists ::sink_arrival($iterm)]} {
      if {$::sink_arrival($iterm) < $floor} {
        lappend early_sinks $iterm
        set early_high [expr {max($early_high, $::sink_arrival($iterm))}]
      }
      continue
    }
    set output [branch_output $iterm]
    if {$output eq "NULL"} continue
    lassign [branch_range $output] low high
    if {$low >= $floor || $low > 1e8} continue
    set room [expr {$ceiling - $high}]
    set need [expr {$floor - $low}]
    set cell ""
    foreach {master delay} $::clock_delay_cells {
      if {$delay <= min($room, $need + 0.5 * $delay)} {
        set cell $master
        break
      }
    }
    if {$cell eq ""} {
      incr inserted [delay_branches $output $floor $ceiling]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    insert_clock_cell clock_delay $cell [iterm_pin $iterm] $x $y
    incr inserted
  }

  # early registers that share a leaf net with late ones get a buffer of their own, which later
  # rounds can delay as a branch
  if {[llength $early_sinks] > 0 && [llength $early_sinks] < [load_count $net] && $early_high + 0.1 <= $ceiling} {
    set sum_x 0
    set sum_y 0
    foreach iterm $early_sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    insert_clock_cell clock_delay $::clock_group_buffer [lmap iterm $early_sinks { iterm_pin $iterm }] \
      [expr {$sum_x / [llength $early_sinks]}] [expr {$sum_y / [llength $early_sinks]}]
    incr inserted
  }
  return $inserted
}

set clock_delay_count 0
foreach clock_name {core_clk link_clk} root_name $clock_root_nets {
  lassign [report_clock_tree $clock_name] low latest mean
  set target [expr {[info exists clock_latency_target($clock_name)] ? $clock_latency_target($clock_name) : $latest}]
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    # where the latest sink cannot be brought down to the target, the window hangs below the latest sink,
    # unless the ceiling is held where the first round found it
    set ceiling [expr {$clock_fixed_ceiling ? $target : max($target, $latest)}]
    set floor [expr {$ceiling - $clock_window($clock_name)}]
    array unset sink_arrival
    array unset range
    foreach pin [clock_sinks $clock_name] {
      set sink_arrival([sta::sta_to_db_pin $pin]) [get_property $pin arrival_max_rise]
    }
    set inserted [delay_branches [$block findNet $root_name] $floor $ceiling]
    puts "cts: $clock_name round $round, $inserted delay cells"
    if {$inserted == 0} break
    detailed_placement -max_displacement $placement_displacement
    estimate_parasitics -placement
    lassign [report_clock_tree $clock_name] low latest mean
  }
}
global_connect

report_clock_tree core_clk
report_clock_tree link_clk

# port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $root/flow/constraints/func.sdc
set_max_transition $repair_slew_limit [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $placement_displacement
check_placement -verbose

estimate_parasitics -placement
lassign [report_clock_tree core_clk] low high mean
if {$high > $core_insertion_limit || $high - $low > $core_skew_limit} {
  puts [format "cts: core_clk misses its limits of %.2f ns insertion and %.2f ns skew" $core_insertion_limit $core_skew_limit]
}
report_clock_tree link_clk
report_timing_summary cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_cell_area cts
save_stage cts
