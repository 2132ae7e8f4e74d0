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
