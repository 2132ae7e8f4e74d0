# ============================================================================
# trace_table.tcl
# Tables from the loop and port latency monitors
# ============================================================================

# tclsh scripts/trace_table.tcl loop|latency LOG... reads the logs of runs
# with loop_trace.sv or port_latency_trace.sv bound into the bench. A log
# without the monitor's total line, or with a line of it that does not
# parse, ends the script with an error.

proc grouped {number} {
  regsub -all {(\d)(?=(\d{3})+$)} $number {\1,} number
  return $number
}

proc row {cells widths} {
  set line ""
  foreach cell $cells width $widths {
    append line [format "%-*s  " $width $cell]
  }
  return [string trimright $line]
}

proc rule {widths} {
  set cells {}
  foreach width $widths {
    lappend cells [string repeat = $width]
  }
  return [row $cells $widths]
}

# Lines of one monitor in a log. Its total line is printed with the run's
# name, and a log without it, or with an error of a monitor, fails the table.
proc monitor_lines {log prefix} {
  upvar failed failed
  set run [file rootname [file tail $log]]
  set file [open $log]
  set total ""
  set lines {}
  set errors 0
  while {[gets $file line] >= 0} {
    if {[string match "*Assertion failed in ipred_tb.u_*" $line]} {
      if {[incr errors] == 1} {
        puts "$run: $line"
      }
      set failed 1
    } elseif {[string match "$prefix total *" $line] && [regexp {^\w+ total( [a-z]+ \d+)+$} $line]} {
      set total $line
    } elseif {[string match "$prefix *" $line]} {
      lappend lines $line
    }
  }
  close $file
  if {$errors > 1} {
    puts "$run: [expr {$errors - 1}] more monitor errors"
  }
  if {$total eq ""} {
    puts "$run: no summary"
    set failed 1
  } else {
    puts "$run: [string range $total [string length "$prefix total "] end]"
  }
  return [list $total $lines]
}

proc unread {log line} {
  upvar failed failed
  puts "[file rootname [file tail $log]]: cannot read '$line'"
  set failed 1
}

# ----------------------------------------------------------------------------
# Loop lengths
# ----------------------------------------------------------------------------

# SPs over 64 samples get a row each, by size and then width from the
# widest, as in the specification's sub-partition loop table
proc loop_row {w h} {
  if {$w * $h > 64} {
    return [list [expr {$w * $h * 100 + 99 - $w}] "${w}x$h"]
  } elseif {$w * $h == 64 && ($w == 16 || $h == 16)} {
    return [list 100000 "16x4, 4x16"]
  }
  return [list 100001 Others]
}

proc loop_table {logs} {
  set failed 0
  set rows [dict create]
  foreach log $logs {
    lassign [monitor_lines $log LOOP] total lines
    foreach line $lines {
      if {[regexp {^LOOP (\d+)x(\d+) loops (\d+) over (\d+) worst (\d+)$} $line -> w h loops over worst]} {
        set key [loop_row $w $h]
        if {![dict exists $rows $key]} {
          dict set rows $key {0 0 0}
        }
        lassign [dict get $rows $key] all_loops all_over all_worst
        dict set rows $key [list [expr {$all_loops + $loops}] [expr {$all_over + $over}] \
                                 [expr {max($all_worst, $worst)}]]
      } else {
        unread $log $line
      }
    }
  }

  set widths {13 6 11 11}
  puts ""
  puts [rule $widths]
  puts [row {"SP shape" Loops "Over 28" Worst} $widths]
  puts [rule $widths]
  foreach key [lsort -integer -index 0 [dict keys $rows]] {
    lassign [dict get $rows $key] loops over worst
    puts [row [list [lindex $key 1] [grouped $loops] [grouped $over] $worst] $widths]
  }
  puts [rule $widths]
  return $failed
}

# ----------------------------------------------------------------------------
# Port latency
# ----------------------------------------------------------------------------

# The mode is the most frequent latency, the smallest of a tie
proc latency_table {logs} {
  set failed 0
  set counts [dict create]
  foreach log $logs {
    lassign [monitor_lines $log LATENCY] total lines
    if {[regexp {stalled (\d+)$} $total -> stalled] && $stalled > 0} {
      set failed 1
    }
    foreach line $lines {
      if {[regexp {^LATENCY (\d+x\d+) cycles (-?\d+) count (\d+)$} $line -> shape cycles count]} {
        if {![dict exists $counts $shape $cycles]} {
          dict set counts $shape $cycles 0
        }
        dict set counts $shape $cycles [expr {[dict get $counts $shape $cycles] + $count}]
      } else {
        unread $log $line
      }
    }
  }

  foreach shape [lsort -dictionary [dict keys $counts]] {
    set histogram [dict get $counts $shape]
    set values [lsort -integer [dict keys $histogram]]
    set mode [lindex $values 0]
    set total 0
    foreach value $values {
      set count [dict get $histogram $value]
      incr total $count
      if {$count > [dict get $histogram $mode]} {
        set mode $value
      }
    }
    puts "LATENCY $shape min [lindex $values 0] mode $mode max [lindex $values end] count $total"
  }
  return $failed
}

lassign $argv kind
set logs [lrange $argv 1 end]
if {$kind ni {loop latency} || [llength $logs] == 0} {
  puts "usage: trace_table.tcl loop|latency LOG..."
  exit 2
}
exit [${kind}_table $logs]
