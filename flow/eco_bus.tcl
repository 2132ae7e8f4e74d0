# ============================================================================
# eco_bus.tcl
# Setup repair with the reserved M7 tracks filled
# ============================================================================

# The top's frame-store bus couples to the block's wires beside the
# reserved tracks, which the block's own extraction leaves open. Setup is
# repaired once more at the slow corner on the parasitics with the bus
# drawn in and its coupling at twice its value, as the filled-track check
# times the block (design review, S3). Cells keep their threshold, so that
# the SLVT share holds, and hold is repaired after on the plain extraction.

set ::clock_tree_built 1

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/placement.tcl
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/routing.tcl
source $flow_dir/frame_store_bus.tcl
source $::env(LAYOUT_HOOKS)

if {[info exists ::env(LAYOUT_THREADS)]} {
  set_thread_count $::env(LAYOUT_THREADS)
}

set block   [ord::get_db_block]
set reports $build/eco_bus
file mkdir $reports

define_slow_fast_scenes
set_extraction_rules_file $rc_rules

# ----------------------------------------------------------------------------
# Setup with the bus
# ----------------------------------------------------------------------------

# Each round draws the bus, extracts, takes the bus out again and folds its
# coupling to ground at twice its value on the slow corner's parasitics.
# The nets that a round changes are routed again before the next.
remove_fillers
set cells_routed [llength [$block getInsts]]
set tracks [reserved_track_centres]
if {[llength $tracks] == 0} {
  error "eco_bus: no reserved M7 track found"
}
for {set round 1} {$round <= $bus_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
  puts "open_setup_round_$round [format %.1f [worst_slack -max]]"
  set bus [add_frame_store_bus $tracks]
  extract_with_bus $rc_rules
  write_spef $reports/bus.spef
  odb::dbBTerm_destroy [$bus get1stBTerm]
  odb::dbNet_destroy $bus
  set coupled [fold_bus_coupling $reports/bus.spef $reports/bus_folded.spef frame_store_fill 2.0]
  if {$coupled == 0} {
    error "eco_bus: the bus coupled to no wire of the block"
  }
  read_spef -corner slow $reports/bus_folded.spef
  file delete $reports/bus.spef $reports/bus_folded.spef
  puts "bus_setup_round_$round [format %.1f [worst_slack -max]]"

  # The repair stops where a further step costs more area than the price
  # allows; the slack that it reached is logged for the run record
  global_route -start_incremental
  repair_setup_kept_vt $bus_setup_margin $bus_repair_price
  puts "bus_repaired_round_$round [format %.1f [worst_slack -max]]"
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}

# ----------------------------------------------------------------------------
# Hold on the plain extraction
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rc_rules
unset_dont_use $hold_delay_cells
repair_routed 1 $eco_setup_margin $eco_hold_margin [list -ext_model_file $rc_rules]
set_dont_use $hold_delay_cells
limit_slvt_by_slack
set cells_eco [expr {[llength [$block getInsts]] - $cells_routed}]

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_macros
check_supplies
tee -variable check_messages [list detailed_route -check_only -output_drc $reports/final_drc.rpt]
set counts [regexp -all -inline {Number of violations = (\d+)} $check_messages]
if {[llength $counts] == 0} {
  error "routing: no violation count in the router's check"
}
puts "route_violations [lindex $counts end]"

extract_parasitics -for_timing -ext_model_file $rc_rules
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco_cells $cells_eco"

save_stage eco_bus
