# spare cells, placed after global placement and before the scan chains are stitched, so that the spare
# registers join the chains and the clock trees like any other register

set dbu_per_um [$block getDbUnitsPerMicron]
set bin [expr {round($spare_bin * $dbu_per_um)}]

# placed logic by bin
array unset weight
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst isDoNotTouch] || [string match sg13g2_tie* [$master getName]]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  if {[info exists weight($key)]} { incr weight($key) } else { set weight($key) 1 }
}
set bins {}
set total 0
foreach key [array names weight] {
  lassign [split $key ,] column row
  lappend bins [list [expr {($column * $bin + $bin / 2)}] [expr {($row * $bin + $bin / 2)}] $weight($key) $row $column]
  incr total $weight($key)
}

# first centres at equal steps of cell count along a serpentine through bands of the core
set core [$block getCoreArea]
set band_count [expr {max(1, round(sqrt($spare_clusters)))}]
set band_height [expr {([$core yMax] - [$core yMin]) / $band_count + 1}]
set keyed {}
foreach entry $bins {
  lassign $entry x y count
  set band [expr {($y - [$core yMin]) / $band_height}]
  lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $entry]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
set centres {}
set running 0
set next 0
foreach entry $ordered {
  incr running [lindex $entry 2]
  while {$next < $spare_clusters && $running >= ($next + 0.5) * $total / $spare_clusters} {
    lappend centres [lrange $entry 0 1]
    incr next
  }
}

# k-means on the bins, weighted by their cells
proc nearest_centre {x y centres} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

for {set iteration 0} {$iteration < $spare_iterations} {incr iteration} {
  set sums [lrepeat $spare_clusters {0 0 0}]
  foreach entry $bins {
    lassign $entry x y count
    set index [nearest_centre $x $y $centres]
    lassign [lindex $sums $index] sum_x sum_y sum_count
    lset sums $index [list [expr {$sum_x + $x * $count}] [expr {$sum_y + $y * $count}] [expr {$sum_count + $count}]]
  }
  set moved 0
  set updated {}
  foreach centre $centres sum $sums {
    lassign $sum sum_x sum_y sum_count
    if {$sum_count == 0} {
      lappend updated $centre
      continue
    }
    set new [list [expr {round(double($sum_x) / $sum_count)}] [expr {round(double($sum_y) / $sum_count)}]]
    if {$new ne $centre} { incr moved }
    lappend updated $new
  }
  set centres $updated
  if {$moved == 0} break
}
puts "spares: $spare_clusters clusters after [expr {$iteration + 1}] k-means passes over [llength $bins] bins of $total cells"

# Reach: k-means leaves the sparse edges beside the SRAMs far from every centre, and the repair buffers that
# later stand at the macros' pins farther still (411 um against the 400 um limit on one placement). The
# centre nearest to the farthest point is therefore pulled towards it until no bin and no macro signal pin
# lies beyond the target.
set reach_points [lmap entry $bins { lrange $entry 0 1 }]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend reach_points [list $x $y] }
  }
}
set reach_target [expr {$spare_reach_target * $dbu_per_um}]
for {set round 0} {$round < $spare_reach_rounds} {incr round} {
  set far 0.0
  foreach point $reach_points {
    lassign $point x y
    set index [nearest_centre $x $y $centres]
    lassign [lindex $centres $index] cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance > $far} {
      set far $distance
      set far_point $point
      set far_index $index
    }
  }
  if {$far <= $reach_target} break
  lassign $far_point x y
  lassign [lindex $centres $far_index] cx cy
  set scale [expr {$reach_target / $far}]
  lset centres $far_index [list [expr {round($x + ($cx - $x) * $scale)}] [expr {round($y + ($cy - $y) * $scale)}]]
}
puts [format "spares: %d reach moves, farthest bin or macro pin %.0f um from its nearest cluster" $round \
  [expr {$far / $dbu_per_um}]]

# farthest bin from its nearest cluster
set farthest 0.0
foreach entry $bins {
  lassign $entry x y
  lassign [lindex $centres [nearest_centre $x $y $centres]] cx cy
  set farthest [expr {max($farthest, hypot($x - $cx, $y - $cy))}]
}
puts [format "spares: farthest placed cell about %.0f um from its nearest cluster" [expr {$farthest / $dbu_per_um}]]

# each spare input on a tie cell of its group, one cell for every fanout_limit pins
array unset tie_nets
array unset tie_loads
proc spare_tie {prefix kind x y} {
  set key $prefix,$kind
  if {![info exists ::tie_nets($key)] || $::tie_loads($key) >= $::fanout_limit} {
    lassign [expr {$kind eq "low" ? $::tie_low : $::tie_high}] master pin
    set name ${prefix}_tie_${kind}_[incr ::tie_count($key)]
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$cell findITerm $pin] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::spare_ties $cell
    set ::tie_nets($key) $net
    set ::tie_loads($key) 0
  }
  incr ::tie_loads($key)
  return $::tie_nets($key)
}

proc spare_cell {prefix name master_name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    switch [$mterm getName] {
      CLK { }
      SCD { }
      SCE { $iterm connect $::scan_enable }
      RESET_B { $iterm connect [spare_tie $prefix high $x $y] }
      default { $iterm connect [spare_tie $prefix low $x $y] }
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# a group of spares at one point
proc spare_group {prefix mix x y clock} {
  foreach {master count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [spare_cell $prefix ${prefix}_[string map {sg13g2_ {}} $master]_$copy $master $x $y]
      if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock
        lappend ::spare_registers $inst
      } else {
        lappend ::spare_logic $inst
      }
    }
  }
}

lassign [lmap name $spare_clock_nets { $block findNet $name }] core_clock link_clock
if {$core_clock eq "NULL" || $link_clock eq "NULL"} {
  error "spares: clock nets $spare_clock_nets not found"
}
set spare_logic {}
set spare_registers {}
set spare_ties {}

# clusters
set index 0
foreach centre $centres {
  lassign $centre x y
  spare_group spare_[format %02d $index] $spare_cluster_cells $x $y $core_clock
  incr index
}

# beside each link transmitter
foreach side {n e s w} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match u_core.u_link_${side}.u_transmitter.* [$inst getName]] || ![[$inst getMaster] isCore]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "spares: no placed cell of link transmitter $side"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set prefix spare_link_$side
  spare_group $prefix $spare_link_cells $x $y $core_clock
  spare_group ${prefix}_link [list $spare_register_master $spare_link_registers] $x $y $link_clock
  spare_group ${prefix}_core [list $spare_register_master $spare_link_core_registers] $x $y $core_clock
}
global_connect

# the registers join the chains; the logic and its ties are held against repair, sizing and the tie steps
lappend flops {*}$spare_registers
foreach inst [concat $spare_logic $spare_ties] {
  $inst setDoNotTouch 1
}
puts "spares: [llength $spare_logic] logic cells and [llength $spare_registers] registers"
