source [file join [pwd] flow/load.tcl]

load_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [$::block getDbUnitsPerMicron]} }

proc pad_net {pad pin} {
  set iterm [[$::block findInst $pad] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${pad}_$pin]
    $iterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops
set scan_enable [pad_net u_pad_scan_en p2c]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_masters $master]} {
    # the scan version has more pins, so it takes the flop's place and name
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] ${name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SCE] connect $scan_enable
    lappend flops $scan_flop
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_sdf* $master]} {
    error "no scan version known for [$inst getName] ($master)"
  }
}
global_connect
puts "place: [llength $flops] flops replaced by scan flops"

# buffers beside the clock and scan enable pads
# a pad's core-side output is weak and stands 100 um outside the core, so each clock and the scan enable
# get a strong buffer on the first row of the core next to their pad, which the trees then start from
foreach {pad name} {u_pad_core_clk core_clk_pad_buffer u_pad_link_clk link_clk_pad_buffer u_pad_scan_en scan_enable_root} {
  set iterm [[$block findInst $pad] findITerm p2c]
  set box [$iterm getBBox]
  fixed_buffer $iterm $pad_buffer $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# buffers beside the SRAM outputs
# the channels beside the SRAM pins fill with logic, and a repair buffer on a read data net was legalized
# up to 262 um from its pin, which left the pin driving up to 141 fF against its limit of 64 fF
set sram_buffer_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { incr loads }
    }
    if {$loads == 0} continue
    set box [$iterm getBBox]
    set name [string map {. _} [$inst getName]]_[regsub -all {[][]} [[$iterm getMTerm] getName] _]buffer
    fixed_buffer $iterm $sram_output_buffer $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sram_buffer_count
  }
}
global_connect
puts "place: $sram_buffer_count SRAM outputs buffered beside their pins"

# the placer's routability mode judges congestion on the router's derated capacity, so that it spreads
# the channel-end logic, whose nets otherwise detour at global route
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -timing_driven -routability_driven

# spare cells of a revision that plans them
if {[info exists spare_clusters]} {
  source $root/flow/spares.tcl
}

# clock domain of each flop, traced from its clock pin to a clock pad or the clock mux
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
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
  error "no clock source found for [$inst getName]"
}

# keep a flop next to the one whose D it alone drives, so that a synchronizer stage never ends a chain
set next [dict create]
set has_previous [dict create]
set domain [dict create]
foreach flop $flops {
  dict set domain $flop [clock_domain $flop]
}
foreach flop $flops {
  set q [[$flop findITerm Q] getNet]
  if {$q eq "NULL"} continue
  set loads {}
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set target [$load getInst]
  if {$target eq $flop || [[$load getMTerm] getName] ne "D" || ![dict exists $domain $target]} continue
  if {[dict get $domain $target] ne [dict get $domain $flop]} continue
  dict set next $flop $target
  dict set has_previous $target 1
}
set groups {core {} link {}}
set visited [dict create]
set starts {}
foreach flop $flops {
  if {![dict exists $has_previous $flop]} { lappend starts $flop }
}
foreach flop [concat $starts $flops] {
  if {[dict exists $visited $flop]} continue
  set group {}
  set member $flop
  while {$member ne "" && ![dict exists $visited $member]} {
    dict set visited $member 1
    lappend group $member
    set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]
  }
  dict lappend groups [dict get $domain $flop] $group
}

# serpentine order through bands of the core
proc serpentine {groups} {
  set keyed {}
  foreach group $groups {
    lassign [[lindex $group 0] getLocation] x y
    set band [expr {int([microns $y] / $::scan_band)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $group]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# fill the chains from the group list, each exactly to its quota; a group that would overfill a chain waits for the next
proc deal {groups quotas} {
  set parts {}
  set waiting {}
  set index 0
  foreach quota $quotas {
    set part {}
    set later {}
    set queue $waiting
    while {[llength $part] < $quota && ([llength $queue] || $index < [llength $groups])} {
      if {[llength $queue]} {
        set queue [lassign $queue group]
      } else {
        set group [lindex $groups $index]
        incr index
      }
      if {[llength $part] + [llength $group] <= $quota} {
        lappend part {*}$group
      } else {
        lappend later $group
      }
    }
    set waiting [concat $later $queue]
    lappend parts $part
  }
  lset parts end [concat [lindex $parts end] {*}$waiting {*}[lrange $groups $index end]]
  return $parts
}

set core_groups [serpentine [dict get $groups core]]
set link_groups [serpentine [dict get $groups link]]
set core_count [llength [concat {*}$core_groups]]
set link_count [llength [concat {*}$link_groups]]
set total [expr {$core_count + $link_count}]
set core_quotas {}
set link_quotas {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend core_quotas [expr {$core_count / $scan_chains + ($chain < $core_count % $scan_chains)}]
}
set core_parts [deal $core_groups $core_quotas]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set share [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  lappend link_quotas [expr {$share - [llength [lindex $core_parts $chain]]}]
}
set link_parts [deal $link_groups $link_quotas]

# stitch, with a lockup latch where a chain passes from core_clk to the link domain
set lockup [$db findMaster $lockup_master]
set tie [$db findMaster [lindex $tie_high 0]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set core_part [lindex $core_parts $chain]
  set link_part [lindex $link_parts $chain]
  set previous [pad_net u_pad_scan_in_$chain p2c]
  set last ""
  foreach flop [concat $core_part $link_part] {
    if {$last ne "" && [dict get $domain $last] ne [dict get $domain $flop]} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
      set tie_cell [odb::dbInst_create $block $tie scan_lockup_tie_$chain]
      set tie_net [odb::dbNet_create $block scan_lockup_tie_net_$chain]
      [$tie_cell findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_net_$chain]
      [$latch findITerm Q] connect $previous
      lassign [$last getLocation] x y
      foreach cell [list $latch $tie_cell] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
    }
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
    set last $flop
  }
  set scan_out [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  $scan_out disconnect
  $scan_out connect $previous
  puts "place: chain $chain has [llength $core_part] core_clk and [llength $link_part] link flops, ending on [$last getName]"
}
global_connect

build_scan_enable_tree

# tie cells next to their loads
foreach tie [list $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells [lindex $tie 0]] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/[join $tie /]
}

# every register reset and unused SRAM input gets a tie cell of its own, over 5,000 in all, and beside the
# SRAM pins they take the sites that hold and repair buffers need. Ties of one kind within reach of each
# other share one cell, up to the fanout limit.
set reach [expr {round($tie_reach * [$block getDbUnitsPerMicron])}]
set merged 0
foreach tie [list $tie_high $tie_low] {
  lassign $tie master pin
  array unset bucket
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend ties [list $inst $net $x $y]
    lappend bucket([expr {$x / $reach}],[expr {$y / $reach}]) [expr {[llength $ties] - 1}]
  }
  set done [dict create]
  for {set index 0} {$index < [llength $ties]} {incr index} {
    if {[dict exists $done $index]} continue
    dict set done $index 1
    lassign [lindex $ties $index] keeper net x y
    set loads [load_count $net]
    set near {}
    for {set column -1} {$column <= 1} {incr column} {
      for {set row -1} {$row <= 1} {incr row} {
        set key [expr {$x / $reach + $column}],[expr {$y / $reach + $row}]
        if {![info exists bucket($key)]} continue
        foreach other $bucket($key) {
          if {[dict exists $done $other]} continue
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
      if {$loads + $other_loads > $fanout_limit} continue
      foreach iterm [$other_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $net
      }
      incr loads $other_loads
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $other_net
      dict set done $other 1
      incr merged
    }
  }
}
puts "place: $merged tie cells merged into their neighbours"

# repair and legalize; design rules hold on the scan enable although func holds it low
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# rebuffering strings buffers one after another along paths it then fails to repair. Take out every
# rebuffer that drives a single rebuffer, and repair again by sizing alone.
set strung {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
    lappend strung [$inst getName]
  }
}
puts "place: [llength $strung] strung rebuffers removed"
if {[llength $strung]} {
  remove_buffers {*}$strung
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffering
}
detailed_placement
check_placement -verbose
global_connect

report_cell_area place
save_stage place
