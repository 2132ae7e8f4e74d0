# ============================================================================
# cell_table.tcl
# Cell table by unit from the counts reports
# ============================================================================

# tclsh tools/cell_table.tcl OUTPUT UNIT=COUNTS_FILE ..
# Each file is the counts report of one unit's module. Logic cells leave out
# buffers and ties, as the sign-off's logic_cells figure does.

set output [lindex $argv 0]
set rows {}
set total_cells 0
foreach pair [lrange $argv 1 end] {
  lassign [split $pair =] unit path
  set cells 0
  set logic 0
  set flops 0
  set slvt  0
  set macros 0
  set area 0.0
  set seen 0
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s+(\d+)\s+([\d.]+)\s+cells$} $line -> count total]} {
      set area $total
      set seen 1
      continue
    }
    if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> count master]} {
      continue
    }
    if {[string match fakeram* $master]} {
      incr macros $count
      continue
    }
    incr cells $count
    if {![regexp {^(BUF|HB|TIE)} $master]} {
      incr logic $count
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      incr flops $count
    }
    if {[string match *_SL $master]} {
      incr slvt $count
    }
  }
  close $input
  if {!$seen} {
    error "cell_table: no cell total in $path"
  }
  lappend rows [list $unit $cells $logic $flops $slvt $macros $area]
}

set channel [open $output w]
puts $channel [format "%-10s %8s %8s %8s %8s %6s %10s" unit cells logic flops slvt macros area_um2]
foreach row $rows {
  lassign $row unit cells logic flops slvt macros area
  puts $channel [format "%-10s %8d %8d %8d %8d %6d %10.1f" $unit $cells $logic $flops $slvt $macros $area]
}
close $channel
