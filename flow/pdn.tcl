source [file join [pwd] flow/load.tcl]

read_db $build/floorplan.odb
global_connect

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc dbu {value} { expr {round($value * [$::block getDbUnitsPerMicron])} }

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths [list $ring_width $ring_width] -spacings [list $ring_spacing $ring_spacing] \
  -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $topmetal2_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# memories
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# pad straps
# pdngen strapped every pad of the ring or none, so the straps from the core supply pads are drawn here.
# measured from a pad's core-facing edge, its vdd rail on TopMetal1 lies 22 to 40 um in, the vdd pin on
# TopMetal2 23.5 to 38.5 um, and the vss rail on TopMetal1 2 to 20 um.
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set topvia2 [$tech findLayer TopVia2]
set core [$block getCoreArea]
set via_count 0

proc topvia2_array {swire x1 y1 x2 y2} {
  set cut [dbu 0.9]
  set pitch [dbu 1.96]
  set enclosure [dbu 0.5]
  set columns [expr {($x2 - $x1 - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    error "no room for a TopVia2 array in ($x1 $y1 $x2 $y2)"
  }
  set params [odb::dbViaParams]
  $params setBottomLayer $::topmetal1
  $params setCutLayer $::topvia2
  $params setTopLayer $::topmetal2
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create $::block "pad_strap_via_[incr ::via_count]"]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

proc ring_box {net side} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      set vertical [expr {[$box getDY] > [$box getDX]}]
      switch $side {
        west  { if {$vertical && [$box xMax] < [$::core xMin]} { return $box } }
        east  { if {$vertical && [$box xMin] > [$::core xMax]} { return $box } }
        south { if {!$vertical && [$box yMax] < [$::core yMin]} { return $box } }
        north { if {!$vertical && [$box yMin] > [$::core yMax]} { return $box } }
      }
    }
  }
  error "no [$net getName] ring on the $side side"
}

# a rectangle from along-side and cross-side intervals
proc side_rect {side along1 along2 cross1 cross2} {
  set low [expr {min($cross1, $cross2)}]
  set high [expr {max($cross1, $cross2)}]
  if {$side in {west east}} {
    return [list $low $along1 $high $along2]
  }
  return [list $along1 $low $along2 $high]
}

# a TopMetal2 pad strap on the east or west side crosses the ends of the core's TopMetal2 stripes, so the
# other net's stripes and their vias are cut back to 5 um short of it (the TM2.bR spacing)
proc clear_for_strap {net side x1 y1 x2 y2} {
  set clearance [dbu 5.0]
  set other [$::block findNet [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]]
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMax] <= $y1 - $clearance || [$box yMin] >= $y2 + $clearance} continue
      if {[$box xMax] <= $x1 - $clearance || [$box xMin] >= $x2 + $clearance} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] ne $::topmetal2} continue
        odb::dbSBox_destroy $box
        continue
      }
      if {[$box getTechLayer] ne $::topmetal2} continue
      set low [$box xMin]
      set high [$box xMax]
      set bottom [$box yMin]
      set top [$box yMax]
      set kind [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$side eq "west" && $high > $x2 + $clearance} {
        odb::dbSBox_create $swire $::topmetal2 [expr {$x2 + $clearance}] $bottom $high $top $kind
      }
      if {$side eq "east" && $low < $x1 - $clearance} {
        odb::dbSBox_create $swire $::topmetal2 $low $bottom [expr {$x1 - $clearance}] $top $kind
      }
    }
  }
}

set strap_count 0
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {$kind ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set net [$block findNet [expr {$kind eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
  set pad [$inst getBBox]
  if {[$pad xMax] < [$core xMin]} {
    set side west; set edge [$pad xMax]; set toward 1
  } elseif {[$pad xMin] > [$core xMax]} {
    set side east; set edge [$pad xMin]; set toward -1
  } elseif {[$pad yMax] < [$core yMin]} {
    set side south; set edge [$pad yMax]; set toward 1
  } else {
    set side north; set edge [$pad yMin]; set toward -1
  }
  if {$side in {west east}} {
    set along1 [expr {[$pad yMin] + [dbu 7.5]}]
    set along2 [expr {[$pad yMax] - [dbu 7.5]}]
  } else {
    set along1 [expr {[$pad xMin] + [dbu 7.5]}]
    set along2 [expr {[$pad xMax] - [dbu 7.5]}]
  }
  set ring [ring_box $net $side]
  set ring_far [expr {$toward > 0 ? ($side in {west east} ? [$ring xMax] : [$ring yMax]) : ($side in {west east} ? [$ring xMin] : [$ring yMin])}]
  set ring_near [expr {$toward > 0 ? ($side in {west east} ? [$ring xMin] : [$ring yMin]) : ($side in {west east} ? [$ring xMax] : [$ring yMax])}]
  set swire [odb::dbSWire_create $net ROUTED]

  if {[$net getName] eq "VDD"} {
    set start [expr {$edge - $toward * [dbu 38.5]}]
    set rect [side_rect $side $along1 $along2 $start $ring_far]
    if {$side in {west east}} {
      clear_for_strap $net $side {*}$rect
    }
    odb::dbSBox_create $swire $topmetal2 {*}$rect STRIPE
    if {$side in {west east}} {
      topvia2_array $swire {*}[side_rect $side $along1 $along2 $ring_near $ring_far]
    }
  } else {
    set start [expr {$edge - $toward * [dbu 20]}]
    set rect [side_rect $side $along1 $along2 $start $ring_far]
    if {$side in {west east}} {
      clear_for_strap $net $side {*}$rect
      odb::dbSBox_create $swire $topmetal2 {*}$rect STRIPE
      topvia2_array $swire {*}[side_rect $side $along1 $along2 $start [expr {$edge - $toward * [dbu 2]}]]
    } else {
      odb::dbSBox_create $swire $topmetal1 {*}$rect STRIPE
    }
    topvia2_array $swire {*}[side_rect $side $along1 $along2 $ring_near $ring_far]
  }
  incr strap_count
}
puts "pdn: $strap_count pad straps"

save_stage pdn
