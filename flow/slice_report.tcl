# ============================================================================
# slice_report.tcl
# Distance of each sliced register from its site
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/slices.tcl

set block [ord::get_db_block]
set dbu   [ord::microns_to_dbu 1]
set sites_file $::env(SLICE_SITES)
set limit [expr {[info exists ::env(SLICE_LIMIT)] ? $::env(SLICE_LIMIT) : $slice_limit}]

set lines {}
set worst 0.0
set over 0
set missing 0
set input [open $sites_file]
while {[gets $input line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name site_x site_y macro stage
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend lines [format "%-60s  %s" $name missing]
    incr missing
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x / double($dbu) - $site_x, $y / double($dbu) - $site_y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    incr over
  }
  lappend lines [format "%-60s  %8.3f %8.3f  %8.3f" $name $site_x $site_y $distance]
}
close $input

set output [open $::env(SLICE_REPORT) w]
puts $output "# register  site_x_um site_y_um  distance_um"
foreach line $lines {
  puts $output $line
}
close $output

puts [format "slice_report: %d registers, worst %.3f um from its site, %d over %.1f um, %d missing" \
  [llength $lines] $worst $over $limit $missing]
if {$over > 0 || $missing > 0 || [llength $lines] == 0} {
  error "slice_report: registers are off their sites"
}
