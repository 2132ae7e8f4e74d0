# ============================================================================
# filled_tracks.tcl
# Timing with the reserved M7 tracks filled
# ============================================================================

# Runs in OpenROAD from the project root, one corner a run. With FILL_TRACKS
# set to 1, each reserved M7 track gets a wire of the top's frame-store bus
# over the whole die height, on the obstruction that keeps it free, and the
# routed design is extracted and timed. Each run extracts once, because a
# second extraction in one session writes a SPEF that the timer cannot
# read. The timer has no
# crosstalk analysis, so coupling is taken to ground at twice its value at
# SS for setup, as against an aggressor switching the other way, and left
# out at FF for hold, as for one switching with the victim. Any FAIL ends
# the run with an error.

set here [file dirname [info script]]
source [file join $here .. flow settings views.tcl]
source [file join $here .. flow settings clock_tree.tcl]
source [file join $here .. flow settings routing.tcl]
source [file join $here check_procs.tcl]

set corner   [setting FILL_CORNER SS]
set def_file [setting FILL_DEF ""]
set sdc      [setting FILL_SDC constraints/func.sdc]
set out      [setting FILL_OUT build/ipred/checks/filled]
set filled   [setting FILL_TRACKS 1]
set failed   0

# ----------------------------------------------------------------------------
# Design and one corner
# ----------------------------------------------------------------------------

switch -- $corner {
  SS      { set corner_libs $cell_libs; set check max; set coupling 2.0 }
  FF      { set corner_libs $fast_cell_libs; set check min; set coupling 0.0 }
  default { error "filled_tracks: corner $corner is neither SS nor FF" }
}
foreach file [concat [list $def_file $sdc $rc_rules] $corner_libs] {
  if {$file eq "" || ![file readable $file]} {
    error "filled_tracks: cannot read input '$file'"
  }
}
file mkdir $out

set_thread_count $thread_count
read_design $corner_libs $def_file

# Reserved tracks, from their obstructions over the die height
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]
set tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend tracks [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
verdict [expr {[llength $tracks] > 0}] "reserved M7 tracks found: [llength $tracks]"
if {$failed > 0} {
  error "filled_tracks: nothing to fill"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Extracted, then timed at the corner's check with the coupling factor
proc extracted_slack {name} {
  global out rc_rules check coupling
  extract_parasitics -ext_model_file $rc_rules
  write_spef $out/$name.spef
  read_spef -coupling_reduction_factor $coupling $out/$name.spef
  sta::find_timing
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded \
    > $out/${name}_paths.txt
  return $slack
}

# ----------------------------------------------------------------------------
# Frame-store bus
# ----------------------------------------------------------------------------

set name [expr {$filled ? "filled" : "open"}]_[string tolower $corner]
if {$filled} {
  set bus [odb::dbNet_create $block frame_store_fill]
  $bus setSigType SIGNAL
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $bus]
  foreach x $tracks {
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [$die yMin]
    $encoder addPoint $x [$die yMax]
  }
  $encoder end

  # A port on the first track gives the bus a connection, since the timer
  # reads no SPEF net without one
  set port [odb::dbBTerm_create $bus frame_store_fill]
  $port setIoType INPUT
  set pin [odb::dbBPin_create $port]
  set x [lindex $tracks 0]
  set half [expr {[$m7 getWidth] / 2}]
  odb::dbBox_create $pin $m7 [expr {$x - $half}] [expr {[$die yMax] - 2 * $half}] [expr {$x + $half}] [$die yMax]
  $pin setPlacementStatus FIRM
}

set slack [extracted_slack $name]
puts [format "filled_tracks: corner %s, %s slack %.1f ps with %s" $corner $check $slack \
  [expr {$filled ? "[llength $tracks] reserved tracks filled" : "the reserved tracks open"}]]
if {!$filled} {
  exit
}

# The bus must have coupled to the block's wires, else it was not extracted
set coupled 0
set bus_name frame_store_fill
set spef [open $out/$name.spef]
while {[gets $spef line] >= 0} {
  if {[regexp {^(\*\d+) frame_store_fill$} $line -> index]} {
    set bus_name $index
  } elseif {[regexp {^\d+ (\S+) (\S+) \S+$} $line -> node1 node2] &&
            ([string match $bus_name:* $node1] || [string match $bus_name:* $node2])} {
    incr coupled
  }
}
close $spef
verdict [expr {$coupled > 0}] "frame-store bus coupled to the block's wires at $coupled points"
verdict [expr {$slack >= 0}] [format "%s slack with the tracks filled %.1f ps" $check $slack]

if {$failed > 0} {
  error "filled_tracks: $failed bars failed at corner $corner"
}
