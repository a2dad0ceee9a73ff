# common start of every OpenROAD stage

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
  # per-um values from the kit's extraction rules at the nominal corner
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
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
