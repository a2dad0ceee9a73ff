set root [pwd]
source $root/flow/config.tcl
set_thread_count 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the check's last line and its exit status; each script names itself in check_name
proc verdict {word message} {
  puts "$::check_name $word: $message"
  exit [expr {$word eq "PASS" ? 0 : 1}]
}

proc require_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      verdict FAIL "no file $file"
    }
  }
}

# typical Liberty, named after the slow set
set corner_lib(typical) [lmap lib $corner_lib(slow) {
  string map {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C} $lib
}]

# one corner's libraries and the database
proc read_corner_design {corner database} {
  define_corners $corner
  foreach lib $::corner_lib($corner) {
    if {![file isfile $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty -corner $corner $lib
  }
  read_db $database
}

# the calling script again in a session of its own for one mode and corner, so that no corner's slews leak
# into another's
proc slew_session {mode corner} {
  set ::env(SLEW_MODE) $mode
  set ::env(SLEW_CORNER) $corner
  if {[catch {exec openroad -exit -no_init -threads 4 [info script] 2>@1} output]} {
    puts $output
    verdict FAIL "the $mode $corner session stopped"
  }
  return $output
}
