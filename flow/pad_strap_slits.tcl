# the pad straps are as wide as the pad's pin (65 um), and TopMetal1 and TopMetal2 allow only 30 um
# without a slit (Slt.c), so each strap is cut lengthwise into strips and its via arrays are made again on
# each strip
set slit_max_width 25.0
# the spacing of TopMetal2 lines wider than 5 um that run beside each other over 50 um
set slit_gap 5.0
set slit_layers {TopMetal1 TopMetal2}
# TopMetal2's minimum space (TM2.b), above TopMetal1's
set slit_notch_space 2.0

proc slit_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc slit_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return ""
  }
  return [list $x1 $y1 $x2 $y2]
}

proc slit_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a via array of the same cut, pitch and enclosure as the one it replaces, filling rect
proc slit_via_array {swire old_params rect name} {
  lassign $rect x1 y1 x2 y2
  set cut_x [$old_params getXCutSize]
  set cut_y [$old_params getYCutSize]
  set pitch_x [expr {$cut_x + [$old_params getXCutSpacing]}]
  set pitch_y [expr {$cut_y + [$old_params getYCutSpacing]}]
  set enclosure_x [expr {max([$old_params getXBottomEnclosure], [$old_params getXTopEnclosure])}]
  set enclosure_y [expr {max([$old_params getYBottomEnclosure], [$old_params getYTopEnclosure])}]
  set columns [expr {($x2 - $x1 - 2 * $enclosure_x - $cut_x) / $pitch_x + 1}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure_y - $cut_y) / $pitch_y + 1}]
  if {$columns < 1 || $rows < 1} {
    error "pad strap slits: no room for a via array in ($rect)"
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$old_params getBottomLayer]
  $params setCutLayer [$old_params getCutLayer]
  $params setTopLayer [$old_params getTopLayer]
  $params setXCutSize $cut_x
  $params setYCutSize $cut_y
  $params setXCutSpacing [$old_params getXCutSpacing]
  $params setYCutSpacing [$old_params getYCutSpacing]
  $params setXBottomEnclosure [$old_params getXBottomEnclosure]
  $params setYBottomEnclosure [$old_params getYBottomEnclosure]
  $params setXTopEnclosure [$old_params getXTopEnclosure]
  $params setYTopEnclosure [$old_params getYTopEnclosure]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  return [expr {$columns * $rows}]
}

proc slit_close_gaps {net layer strips across_y} {
  set space [slit_dbu $::slit_notch_space]
  set result {}
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    foreach swire [$net getSWires] {
      foreach other [$swire getWires] {
        if {[$other isVia] || [$other getTechLayer] ne $layer} continue
        lassign [slit_rect $other] ox1 oy1 ox2 oy2
        if {$across_y} {
          # side by side in y, overlapping in x
          if {$ox2 <= $x1 || $ox1 >= $x2} continue
          if {$oy1 > $y2 && $oy1 - $y2 < $space} { set y2 $oy1 }
          if {$oy2 < $y1 && $y1 - $oy2 < $space} { set y1 $oy2 }
        } else {
          if {$oy2 <= $y1 || $oy1 >= $y2} continue
          if {$ox1 > $x2 && $ox1 - $x2 < $space} { set x2 $ox1 }
          if {$ox2 < $x1 && $x1 - $ox2 < $space} { set x1 $ox2 }
        }
      }
    }
    if {[list $x1 $y1 $x2 $y2] ne $strip} {
      puts "pad strap slits: strip ($strip) stretched to ($x1 $y1 $x2 $y2) to meet a shape of [$net getName]"
    }
    lappend result [list $x1 $y1 $x2 $y2]
  }
  return $result
}

proc slit_pad_straps {} {
  set block [ord::get_db_block]
  set max_width [slit_dbu $::slit_max_width]
  set gap [slit_dbu $::slit_gap]
  set grid [slit_dbu 0.01]
  set straps 0
  set arrays 0
  set removed 0
  set serial 0
  set array_rects {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      # the wide straps of this wire, and the via arrays on them
      set wide {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        if {[[$box getTechLayer] getName] ni $::slit_layers} continue
        if {min([$box getDX], [$box getDY]) <= $max_width} continue
        lappend wide $box
      }
      if {![llength $wide]} continue
      foreach box $wide {
        set rect [slit_rect $box]
        set layer [$box getTechLayer]
        lassign $rect x1 y1 x2 y2
        # a strap runs along its longer side and is cut across the shorter one
        set across_y [expr {[$box getDX] > [$box getDY]}]
        set width [expr {$across_y ? $y2 - $y1 : $x2 - $x1}]
        set count [expr {int(ceil(double($width + $gap) / ($max_width + $gap)))}]
        set strip [expr {(($width - ($count - 1) * $gap) / $count) / $grid * $grid}]
        set strips {}
        for {set i 0} {$i < $count} {incr i} {
          set low [expr {($across_y ? $y1 : $x1) + $i * ($strip + $gap)}]
          set high [expr {$i == $count - 1 ? ($across_y ? $y2 : $x2) : $low + $strip}]
          lappend strips [expr {$across_y ? [list $x1 $low $x2 $high] : [list $low $y1 $high $y2]}]
        }
        # vias of this wire over the strap, to be made again on each strip
        set old_vias {}
        foreach other [$swire getWires] {
          if {![$other isVia]} continue
          if {[slit_overlap [slit_rect $other] $rect] eq ""} continue
          set via [$other getBlockVia]
          if {$via eq "NULL" || ![$via hasParams]} {
            error "pad strap slits: a via of $net_name over the strap at ($rect) has no array parameters"
          }
          lappend old_vias [list [slit_rect $other] [$via getViaParams] $other]
        }
        odb::dbSBox_destroy $box
        # an outer strip that ends closer than the layer's spacing to a shape of its own net beside it
        # (a core stripe that ran along the strap) is stretched to meet it, leaving no notch (TM2.b)
        set strips [slit_close_gaps $net $layer $strips $across_y]
        foreach strip_rect $strips {
          odb::dbSBox_create $swire $layer {*}$strip_rect STRIPE
        }
        foreach old $old_vias {
          lassign $old via_rect params via_box
          odb::dbSBox_destroy $via_box
          foreach strip_rect $strips {
            set part [slit_overlap $via_rect $strip_rect]
            if {$part eq ""} continue
            slit_via_array $swire $params $part "pad_strap_slit_via_[incr serial]"
            lappend array_rects $part
            incr arrays
          }
        }
        incr straps
        puts [format "pad strap slits: %s %s strap (%.2f %.2f %.2f %.2f) cut into %d strips of %.2f um, %d via arrays made again" \
          $net_name [$layer getName] {*}[lmap v $rect {expr {$v / double([$block getDbUnitsPerMicron])}}] $count \
          [expr {$strip / double([$block getDbUnitsPerMicron])}] [llength $old_vias]]
      }
    }
  }
  # core grid vias inside the new arrays, where a core stripe met the ring before the strap was drawn,
  # overlap the arrays' cuts
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [string match pad_strap_* [$via getName]]} continue
        # only cuts on the arrays' own layer can clash with them
        if {![$via hasParams] || [[[$via getViaParams] getCutLayer] getName] ne "TopVia2"} continue
        set rect [slit_rect $box]
        foreach array $array_rects {
          if {[slit_overlap $rect $array] ne ""} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  puts "pad strap slits: $straps straps slit, $arrays via arrays made, $removed overlapping core grid vias removed"
  return $straps
}
