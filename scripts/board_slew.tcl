set check_name "BOARD SLEW"
source [file join [pwd] scripts/check_common.tcl]

set modes {func shift}
set corners {slow typical fast}
set database [setting SLEW_DB build/flow/final.odb]
set spef_pattern [setting SLEW_SPEF ""]
set extra_sdc [setting SLEW_EXTRA_SDC ""]
set board_pad_pattern {sg13g2_IOPadOut*}
set board_pad_pin pad

# one session for each mode and corner
if {![info exists ::env(SLEW_MODE)]} {
  if {[catch {
    require_files [concat $database $extra_sdc]
    if {$spef_pattern eq ""} {
      verdict FAIL "no SPEF given (SLEW_SPEF)"
    }
    set lines {}
    set misses {}
    foreach mode $modes {
      foreach corner $corners {
        set output [slew_session $mode $corner]
        set summary ""
        set over 0
        foreach line [split $output \n] {
          set words [split $line " "]
          switch [lindex $words 0] {
            summary { set summary [lrange $words 1 end] }
            over {
              incr over
              if {$over <= 20} { lappend misses "$mode $corner [join [lrange $words 1 end]]" }
            }
          }
        }
        if {$summary eq ""} {
          puts $output
          verdict FAIL "the $mode $corner session gave no summary"
        }
        lassign $summary violations board others
        if {$others != $over} {
          verdict FAIL "the $mode $corner session counted $others misses but listed $over"
        }
        lappend lines [format "%-6s %-8s %5d pins over their limit: %5d on the board side of output pads, %5d elsewhere" \
          $mode $corner $violations $board $others]
      }
    }
    puts [join $lines \n]
    foreach miss $misses {
      puts "over: $miss"
    }
    if {[llength $misses]} {
      verdict FAIL "pins over their slew limit away from the board side of the output pads"
    }
    verdict PASS "no pin over its slew limit but the board side of the output pads, in [llength $modes] modes at [llength $corners] corners"
  } message]} {
    verdict FAIL "stopped: $message"
  }
}

set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
read_corner_design $corner $database
read_sdc $root/flow/constraints/$mode.sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]
read_spef -corner $corner [string map [list CORNER $corner] $spef_pattern]

# nets on the board side of an output pad
# their pad pin, bond pad and chip pin drive the board's 10 pF, where the pads' Liberty limit of 1 ns cannot
# hold, so they are let off; the sign-off command lets off only the pad pin
set block [ord::get_db_block]
set board_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match $board_pad_pattern [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm $board_pad_pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$board_pad_pin is not connected"
  }
  dict set board_nets [$net getName] 1
}
if {[dict size $board_nets] == 0} {
  error "no output pad found"
}

set report [file join [file dirname $database] board_slew_${mode}_$corner.rpt]
report_check_types -max_slew -violators > $report
set stream [open $report]
set violations 0
set board 0
set others 0
set in_table 0
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] || [string match -* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
    error "unread line in $report: $line"
  }
  incr violations
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net eq "" ? "" : [get_full_name $net]}]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "$name in $report is neither a pin nor a connected chip pin"
    }
    set net_name [[$bterm getNet] getName]
  }
  if {[dict exists $board_nets $net_name]} {
    incr board
    continue
  }
  incr others
  puts [format "over %s %s ns of %s" $name $slew $limit]
}
close $stream
puts "summary $violations $board $others"
