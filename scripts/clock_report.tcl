set check_name "CLOCK REPORT"
source [file join [pwd] scripts/check_common.tcl]

set insertion_limit 3.5
set skew_limit 0.6
set clock_to_out_limit 12.0
set output_load 10.0

# a Tcl error anywhere below is a failed check, not a silent stop
if {[catch {
  set database [setting CLOCK_DB build/flow/final.odb]
  set spef [setting CLOCK_SPEF ""]
  set fault [setting CLOCK_FAULT 0]
  set report [setting CLOCK_OUT build/checks/clock_report.rpt]
  require_files [concat $database $spef]

  # slow corner
  read_corner_design slow $database
  read_sdc $root/flow/constraints/func.sdc
  set_cmd_units -capacitance pF
  set link_outputs [get_ports {link_*_out_*}]
  set_load $output_load $link_outputs
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef -corner slow $spef
    set parasitics "from $spef"
  } else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # a two-port SRAM lists both of its clock pins under each of its clocks, so every pin is kept only under
  # its own clock (the link buffers' A ports are on link_clk)
  set core_sinks {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {"core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      lappend core_sinks $pin
    }
  }
  if {[llength $core_sinks] == 0} {
    verdict FAIL "no register is clocked by core_clk"
  }
  set built 0
  foreach pin $core_sinks {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver ne "" && [string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr built
    }
  }
  if {$built < [llength $core_sinks] / 2} {
    verdict FAIL "$database has no clock tree on core_clk"
  }

  # fault case: 4 ns more wire into one core_clk register and into the register behind one link output
  if {$fault} {
    set launch [get_cells -of_objects [get_property [lindex [find_timing_paths -to [lindex $link_outputs 0]] 0] startpoint]]
    foreach pin [list [lindex $core_sinks 0] [get_pins -of_objects $launch -filter "is_register_clock==1"]] {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction==output"]
      set_assigned_delay -net -from $driver -to $pin 4.0
      puts "fault: 4 ns added from [get_full_name $driver] to [get_full_name $pin]"
    }
  }

  set lines {}
  lappend lines "database $database, slow corner, late arrivals with the SDC's derates, parasitics $parasitics"

  # core_clk insertion and skew
  set origin [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]
  set earliest ""
  set latest ""
  foreach pin $core_sinks {
    set insertion [expr {[get_property $pin arrival_max_rise] - $origin}]
    if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
      set earliest [list $insertion [get_full_name $pin]]
    }
    if {$latest eq "" || $insertion > [lindex $latest 0]} {
      set latest [list $insertion [get_full_name $pin]]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set sram_count [llength [lsearch -all -glob [lmap pin $core_sinks { get_full_name $pin }] *u_macro/*]]
  lappend lines [format "core_clk sinks: %d register and SRAM clock pins (%d on SRAMs)" [llength $core_sinks] $sram_count]
  lappend lines [format "core_clk insertion from u_pad_core_clk/pad: %.3f to %.3f ns, limit %.1f ns" \
    [lindex $earliest 0] [lindex $latest 0] $insertion_limit]
  lappend lines [format "  earliest %s" [lindex $earliest 1]]
  lappend lines [format "  latest   %s" [lindex $latest 1]]
  lappend lines [format "core_clk skew: %.3f ns, limit %.1f ns" $skew $skew_limit]

  set misses {}
  if {[lindex $latest 0] > $insertion_limit} {
    lappend misses [format "core_clk insertion %.3f ns" [lindex $latest 0]]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "core_clk skew %.3f ns" $skew]
  }

  # link clock to output
  set link_origin [get_property [get_pins u_pad_link_clk/pad] arrival_max_rise]
  lappend lines [format "link clock to output from u_pad_link_clk/pad into %.0f pF, limit %.1f ns:" $output_load $clock_to_out_limit]
  set worst 0.0
  foreach port $link_outputs {
    set ends [find_timing_paths -to $port -path_delay max]
    if {[llength $ends] != 1 || [get_name [get_property [lindex $ends 0] startpoint_clock]] ne "link_clk"} {
      verdict FAIL "no link_clk path to [get_full_name $port]"
    }
    set points [get_property [lindex $ends 0] points]
    set clock_to_out [expr {[get_property [lindex $points end] arrival] - $link_origin}]
    set worst [expr {max($worst, $clock_to_out)}]
    lappend lines [format "  %-22s %6.3f ns from %s" [get_full_name $port] $clock_to_out \
      [get_full_name [get_property [lindex $ends 0] startpoint]]]
    if {$clock_to_out > $clock_to_out_limit} {
      lappend misses [format "%s %.3f ns" [get_full_name $port] $clock_to_out]
    }
  }
  lappend lines [format "worst link clock to output: %.3f ns" $worst]

  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]

  set note [expr {$spef eq "" ? " (parasitics estimated)" : ""}]
  if {[llength $misses]} {
    verdict FAIL "[join $misses {, }]$note"
  }
  verdict PASS [format "insertion %.3f ns, skew %.3f ns, clock to output %.3f ns%s" [lindex $latest 0] $skew $worst $note]
} message]} {
  verdict FAIL "stopped: $message"
}
