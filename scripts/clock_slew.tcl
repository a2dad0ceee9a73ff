set check_name "CLOCK SLEW"
source [file join [pwd] scripts/check_common.tcl]

set modes {func shift}
set corners {slow typical fast}
set database [setting SLEW_DB build/flow/final.odb]
# a SPEF path with CORNER where slow, typical or fast belongs
set spef_pattern [setting SLEW_SPEF ""]
set extra_sdc [setting SLEW_EXTRA_SDC ""]

# one session for each mode and corner
if {![info exists ::env(SLEW_MODE)]} {
  if {[catch {
    require_files [concat $database $extra_sdc]
    set lines {}
    set misses {}
    set unlimited {}
    foreach mode $modes {
      foreach corner $corners {
        set output [slew_session $mode $corner]
        set limits {}
        set none 0
        set pins ""
        set worst ""
        set over 0
        foreach line [split $output \n] {
          set words [split $line " "]
          switch [lindex $words 0] {
            none { set none 1 }
            limit { lappend limits "[lindex $words 1] [lindex $words 2] ns" }
            pins { set pins [lindex $words 1] }
            worst { set worst [lrange $words 1 end] }
            over {
              incr over
              if {$over <= 20} { lappend misses "$mode $corner [join [lrange $words 1 end]]" }
            }
          }
        }
        if {$none} {
          lappend unlimited flow/constraints/$mode.sdc
          break
        }
        if {![llength $limits]} {
          puts $output
          verdict FAIL "the $mode $corner session reported neither a limit nor its absence"
        }
        if {$pins eq "" || $worst eq ""} {
          puts $output
          verdict FAIL "the $mode $corner session reported no clock pins"
        }
        lassign $worst clock pin slew limit
        lappend lines [format "%-6s %-8s %6d pins  worst %.3f ns of %.3f (%s, %s)  over %d  limits: %s" \
          $mode $corner $pins $slew $limit $clock $pin $over [join $limits {, }]]
      }
    }
    if {[llength $unlimited]} {
      verdict FAIL "[join $unlimited { and }] set no set_max_transition -clock_path, so there is no clock slew limit to check"
    }
    puts [join $lines \n]
    foreach miss $misses {
      puts "over: $miss"
    }
    if {[llength $misses]} {
      verdict FAIL "clock pins over their slew limit (first 20 of each session listed)"
    }
    set note [expr {$spef_pattern eq "" ? " (parasitics estimated)" : ""}]
    verdict PASS "every clock tree pin within its limit in [llength $modes] modes at [llength $corners] corners$note"
  } message]} {
    verdict FAIL "stopped: $message"
  }
}

set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
read_corner_design $corner $database

# record each -clock_path limit as the SDC sets it
set clock_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  uplevel 1 [list sdc_set_max_transition {*}$args]
  if {"-clock_path" ni $args} {
    return
  }
  set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
  set objects [lindex $args end]
  foreach clock $objects {
    dict set ::clock_limits [get_name $clock] [lindex $values 0]
  }
}
read_sdc $root/flow/constraints/$mode.sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
if {[dict size $clock_limits] == 0} {
  puts "none"
  exit 0
}
dict for {clock limit} $clock_limits {
  puts "limit $clock $limit"
}

set_propagated_clock [all_clocks]
if {$spef_pattern ne ""} {
  read_spef -corner $corner [string map [list CORNER $corner] $spef_pattern]
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# every pin that carries a clock: tree buffers, gates, muxes and clock pins
set count 0
set worst ""
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set slew [get_property $pin slew_max]
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $clock_limits $name]} continue
    set limit [dict get $clock_limits $name]
    incr count
    if {$worst eq "" || $slew / $limit > [lindex $worst 2] / [lindex $worst 3]} {
      set worst [list $name [get_full_name $pin] $slew $limit]
    }
    if {$slew > $limit} {
      puts [format "over %s %s %.3f %.3f" $name [get_full_name $pin] $slew $limit]
    }
  }
}
puts "pins $count"
if {$worst ne ""} {
  puts [format "worst %s %s %.3f %.3f" {*}$worst]
}
