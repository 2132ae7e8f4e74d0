# ============================================================================
# filled_tracks.tcl
# Timing with the reserved M7 tracks filled
# ============================================================================

# Runs in OpenROAD from the project root, one corner a run, with the
# extraction that the sign-off uses. The layout tool's extraction takes the
# bus, whose wires share one port, for an open. With FILL_TRACKS set to 1,
# each reserved M7 track gets a wire of the top's frame-store bus over the
# whole die height, on the obstruction that keeps it free, and the routed
# design is extracted with it. The timer has no crosstalk analysis, so the
# coupling to the bus is taken to ground at twice its value at SS for
# setup, as for a bus switching against the victim, and left out at FF for
# hold, as for one switching with it. The block's own couplings stay as
# extracted. Any FAIL ends the run with an error.

set here [file dirname [info script]]
source [file join $here .. flow settings views.tcl]
source [file join $here .. flow settings clock_tree.tcl]
source [file join $here .. flow settings routing.tcl]
source [file join $here check_procs.tcl]
source [file join $here .. flow frame_store_bus.tcl]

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

set tracks [reserved_track_centres]
verdict [expr {[llength $tracks] > 0}] "reserved M7 tracks found: [llength $tracks]"
if {$failed > 0} {
  error "filled_tracks: nothing to fill"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The flow leaves the scan controls free so that shift paths get hold
# repair. Functional timing holds them low, as the sign-off's func mode does.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Frame-store bus
# ----------------------------------------------------------------------------

# The bus is extracted with the block and then taken out again, with its
# couplings folded onto the block's nets at the corner's factor
set name [expr {$filled ? "filled" : "open"}]_[string tolower $corner]
set spef $out/$name.spef
if {$filled} {
  set bus [add_frame_store_bus $tracks]
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  odb::dbBTerm_destroy [$bus get1stBTerm]
  odb::dbNet_destroy $bus
  set coupled [fold_bus_coupling $spef $out/${name}_folded.spef frame_store_fill $coupling]
  set spef $out/${name}_folded.spef
} else {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_worst_slack -$check > $out/${name}_slack.txt
report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded > $out/${name}_paths.txt
set slack [worst_slack -$check]
puts [format "filled_tracks: corner %s, %s slack %.1f ps with %s" $corner $check $slack \
  [expr {$filled ? "[llength $tracks] reserved tracks filled" : "the reserved tracks open"}]]
if {!$filled} {
  exit
}

# The bus must have coupled to the block's wires, else it was not extracted
verdict [expr {$coupled > 0}] "frame-store bus coupled to the block's wires at $coupled points"
verdict [expr {$slack >= 0}] [format "%s slack with the tracks filled %.1f ps" $check $slack]

if {$failed > 0} {
  error "filled_tracks: $failed bars failed at corner $corner"
}
