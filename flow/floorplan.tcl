source [file join [pwd] flow/load.tcl]

read_physical
read_libraries
read_verilog $build/synth.v
link_design $design_top

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::units} }
proc dbu {value} { expr {round($value * $::units)} }
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# standard-cell area with every flop counted as its scan version
set scan_area [master_area [[ord::get_db] findMaster $scan_flop_master]]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[string match sg13g2_df* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# macros by master and instance name; the flat netlist joins instance paths with dots
set macros {}
foreach entry $macro_plan {
  lassign $entry pattern x y orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters && [string match $pattern [string map {. /} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  lappend macros [list [lindex $found 0] $x $y $orient]
}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} { incr sram_count }
}
if {$sram_count != [llength $macros]} {
  error "the netlist has $sram_count SRAMs and the plan places [llength $macros]"
}

# move each macro inside the core, then clear overlaps by the smaller shift
proc fit_macros {core_width core_height} {
  set placed {}
  foreach entry $::macros {
    lassign $entry inst x y orient
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    lassign [planned_origin $x $y $width $height $core_width $core_height] x y
    set x [expr {min(max($x, 0.0), $core_width - $width)}]
    set y [expr {min(max($y, 0.0), $core_height - $height)}]
    foreach other $placed {
      lassign $other ox oy owidth oheight
      set dx [expr {min($ox + $owidth - $x, $x + $width - $ox)}]
      set dy [expr {min($oy + $oheight - $y, $y + $height - $oy)}]
      if {$dx > 0 && $dy > 0} {
        if {$dx <= $dy} {
          set x [expr {$x < $ox ? $ox - $width : $ox + $owidth}]
        } else {
          set y [expr {$y < $oy ? $oy - $height : $oy + $oheight}]
        }
      }
    }
    lappend placed [list $x $y $width $height $inst $orient]
  }
  return $placed
}

proc blocked_area {side {height ""}} {
  if {$height eq ""} { set height $side }
  set rects {}
  foreach macro [fit_macros $side $height] {
    lassign $macro x y width macro_height
    lappend rects [list [expr {max(0.0, $x - $::macro_halo)}] [expr {max(0.0, $y - $::macro_halo)}] \
      [expr {min($side, $x + $width + $::macro_halo)}] [expr {min($height, $y + $macro_height + $::macro_halo)}]]
  }
  return [union_area $rects]
}

set macro_area 0.0
foreach entry $macros {
  set macro_area [expr {$macro_area + [master_area [[lindex $entry 0] getMaster]]}]
}
set core_width $core_size_x
set core_height $core_size_y
set blocked [blocked_area $core_width $core_height]
set free_area [expr {$core_width * $core_height - $blocked}]

# the die must hold the pad ring: seal ring and bond pad, corner cells, the longest side's pads with a filler slot each
set io_offset [expr {$seal_ring_offset + $bondpad_size}]
set longest 0
foreach side_name {north east south west} {
  set longest [expr {max($longest, [llength $pads($side_name)])}]
}
set pad_limited [snap [expr {2 * ($io_offset + $io_length) + $longest * $pad_width + ($longest + 1) * $pad_gap}] 10.0]
set core_limited [snap [expr {2 * ($io_offset + $io_length + $core_margin) + max($core_width, $core_height)}] 10.0]
if {$die < max($pad_limited, $core_limited)} {
  error [format "floorplan: a die of %.0f um is smaller than the pad ring (%.0f um) or the core with its margin (%.0f um)" \
    $die $pad_limited $core_limited]
}
set ring_inner [expr {$die - 2 * ($io_offset + $io_length)}]
set core_x [snap [expr {($die - $core_width) / 2}] 0.48]
set core_y [snap [expr {($die - $core_height) / 2}] $row_height]

puts [format "floorplan: %d flops, cell area %.0f um2 (scan), macros %.0f um2, with halos %.0f um2" $flop_count $cell_area $macro_area $blocked]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.0f um, ring inner %.0f um" $core_width $core_height $core_x $core_y $die $ring_inner]
set starting [expr {100 * $cell_area / $free_area}]
puts [format "floorplan: utilization %.2f%% of %.0f um2 free, planned %.0f%%" $starting $free_area [expr {100 * $utilization}]]
if {abs($starting - 100 * $utilization) > 1.0} {
  puts "floorplan: WARNING the netlist moves the starting utilization by more than one point from the plan"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
odb::dbDoubleProperty_create [ord::get_db_block] synthesized_cell_area $cell_area

# supplies
add_global_connection -net VDD -pin_pattern {^(VDD|VDD!|VDDARRAY!|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|VSS!|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite -offset $io_offset
place_pads -row IO_SOUTH {*}$pads(south)
place_pads -row IO_EAST {*}$pads(east)
place_pads -row IO_NORTH {*}$pads(north)
place_pads -row IO_WEST {*}$pads(west)
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells [$inst getName] }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pad_cells
remove_io_rows

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
foreach macro [fit_macros $core_width $core_height] {
  lassign $macro x y width height inst orient
  set planned [lsearch -inline -index 0 $macros $inst]
  set x [expr {floor($x / 0.48) * 0.48}]
  set y [expr {floor($y / 0.42) * 0.42}]
  if {abs($x - [lindex $planned 1]) > 0.5 || abs($y - [lindex $planned 2]) > 0.5} {
    puts [format "floorplan: %s placed at (%.2f, %.2f), planned (%s, %s)" [$inst getName] $x $y [lindex $planned 1] [lindex $planned 2]]
  }
  $inst setOrient $orient
  $inst setLocation [dbu [expr {$core_x + $x}]] [dbu [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# halos as hard placement blockages
foreach macro [fit_macros $core_width $core_height] {
  set box [[lindex $macro 4] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
}

# a band along each SRAM's pin edge as a soft placement blockage
# the global placer fills the channels beside the SRAM pins with logic, and hold buffers, repair buffers
# and antenna diodes for those pins were then legalized up to 262 um away. The band stays free at global
# placement and is left to the buffers beside the pins and to legalizing.
set band_count 0
foreach macro [fit_macros $core_width $core_height] {
  set inst [lindex $macro 4]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set bottom [expr {[$box yMax] + [dbu $macro_halo]}]
    set top [expr {$bottom + [dbu $sram_pin_band]}]
  } else {
    set top [expr {[$box yMin] - [dbu $macro_halo]}]
    set bottom [expr {$top - [dbu $sram_pin_band]}]
  }
  set core_box [$block getCoreArea]
  if {$bottom < [$core_box yMin] || $top > [$core_box yMax]} continue
  set blockage [odb::dbBlockage_create $block [$box xMin] $bottom [$box xMax] $top]
  $blockage setSoft
  incr band_count
}
puts "floorplan: $band_count SRAM pin edges keep a band of [format %.2f $sram_pin_band] um free of logic"

# gaps between macros of one row as soft placement blockages
# the rows of SRAMs leave vertical routing only in the gaps between their macros, and logic placed there
# takes the tracks that the nets crossing the rows need, so those nets and the clock detour at global
# route. The global placer leaves the gaps empty, while repair may still put buffers in them.
set row_macros [lmap macro [fit_macros $core_width $core_height] { [lindex $macro 4] getBBox }]
set core_bottom [[$block getCoreArea] yMin]
set gap_count 0
foreach left $row_macros {
  foreach right $row_macros {
    if {[$right xMin] <= [$left xMax]} continue
    set bottom [expr {max([$left yMin], [$right yMin])}]
    set top [expr {min([$left yMax], [$right yMax])}]
    if {$top <= $bottom} continue
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {$gap <= 2 * [dbu $macro_halo] || $gap > [dbu $routing_gap_limit]} continue
    # only the nearest macro to the right closes a gap
    set nearer 0
    foreach other $row_macros {
      if {[$other xMin] > [$left xMax] && [$other xMin] < [$right xMin] && [$other yMin] < $top && [$other yMax] > $bottom} {
        set nearer 1
      }
    }
    if {$nearer} continue
    set blockage [odb::dbBlockage_create $block \
      [expr {[$left xMax] + [dbu $macro_halo]}] [expr {$bottom - [dbu $macro_halo]}] \
      [expr {[$right xMin] - [dbu $macro_halo]}] [expr {$top + [dbu $macro_halo]}]]
    $blockage setSoft
    incr gap_count
    puts [format "floorplan: routing gap %.0f um wide from y %.0f to %.0f kept free of logic" \
      [microns $gap] [microns [expr {$bottom - $core_bottom}]] [microns [expr {$top - $core_bottom}]]]
  }
}

# channel ends at the core edge as soft placement blockages
# pads on the core edge pull their logic into the nearest free rows, which beside a pair of macros are
# the end of the channel between them, and that pocket then has no room for repair buffers and antenna
# diodes. The global placer leaves the end of each such channel free, and legalizing can use it.
set core_box [$block getCoreArea]
set edge_reach [dbu [expr {2 * $macro_halo}]]
foreach lower $row_macros {
  foreach upper $row_macros {
    if {[$upper yMin] <= [$lower yMax]} continue
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    if {$gap <= 2 * [dbu $macro_halo] || $gap > [dbu $routing_gap_limit]} continue
    set left [expr {max([$lower xMin], [$upper xMin])}]
    set right [expr {min([$lower xMax], [$upper xMax])}]
    if {$right <= $left} continue
    set bottom [expr {[$lower yMax] + [dbu $macro_halo]}]
    set top [expr {[$upper yMin] - [dbu $macro_halo]}]
    if {$left - [$core_box xMin] <= $edge_reach} {
      set blockage [odb::dbBlockage_create $block [$core_box xMin] $bottom \
        [expr {[$core_box xMin] + [dbu $channel_end_reserve]}] $top]
      $blockage setSoft
      puts [format "floorplan: west end of the channel at y %.0f kept free" [microns [expr {$bottom - $core_bottom}]]]
    }
    if {[$core_box xMax] - $right <= $edge_reach} {
      set blockage [odb::dbBlockage_create $block [expr {[$core_box xMax] - [dbu $channel_end_reserve]}] $bottom \
        [$core_box xMax] $top]
      $blockage setSoft
      puts [format "floorplan: east end of the channel at y %.0f kept free" [microns [expr {$bottom - $core_bottom}]]]
    }
  }
}

save_stage floorplan
