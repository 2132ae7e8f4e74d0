# ============================================================================
# check_procs.tcl
# Settings and verdicts shared by the own checks
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Each FAIL is counted in ::failed, which the check turns into an error
proc verdict {pass text} {
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

# Kit, macros and one corner's libraries, then a layout stage's DEF
proc read_design {corner_libs def_file} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
  }
  read_def $def_file
}
