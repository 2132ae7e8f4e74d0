# ============================================================================
# eco.tcl
# Timing and electrical ECO on the routed database
# ============================================================================

# It runs once in each mode, with that mode's constraints. The scan inputs
# meet the APB registers in shift mode alone, where the clock multiplexer
# puts those registers on clk, so their hold is repaired only there.

# Port budgets count from the mean arrival of the tree built before
set ::clock_tree_built 1

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/placement.tcl
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/routing.tcl
source $::env(LAYOUT_HOOKS)

if {[info exists ::env(LAYOUT_THREADS)]} {
  set_thread_count $::env(LAYOUT_THREADS)
}

set block   [ord::get_db_block]
set stage   [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "eco"}]
set reports $build/$stage
file mkdir $reports

# The shift-mode round times the functional constraints beside its own
if {[info exists ::env(LAYOUT_FUNC_SDC)]} {
  define_mode_scenes $::env(LAYOUT_FUNC_SDC) $::env(LAYOUT_SDC)
  set hold_scenes {fast shift_fast}
} else {
  define_slow_fast_scenes
  set hold_scenes {fast}
}
set_extraction_rules_file $rc_rules

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The fillers make way for the new and resized cells, and come back after
# the last round. Each round is routed and extracted again, and a round
# that loses is taken back.
remove_fillers
set cells_routed [llength [$block getInsts]]
extract_parasitics -for_timing -ext_model_file $rc_rules
report_worst_slack -max
report_worst_slack -min
unset_dont_use $hold_delay_cells
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin [list -ext_model_file $rc_rules] 1
set_dont_use $hold_delay_cells

# Shift mode has slack to spare on nearly every path, and giving it back
# there took SLVT from 26.5% to 0.3% of the cells (run R12), so the share is
# held in func mode alone
if {$stage eq "eco"} {
  limit_slvt_routed $rc_rules
} else {
  puts [format "slvt_share %.1f%%" [expr {100.0 * [slvt_share]}]]
}

# Both modes hold the scan enable constant, which hides its nets from every
# repair. The routed clock repair moves clock gates, and one enable net
# then reached 21 pins at up to 477 ps against 320 ps at SS (run R12), so
# the enable is freed here for a slew repair on the extracted wires, and
# the nets that change are routed again.
if {$stage eq "eco"} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7

  extract_parasitics -for_timing -ext_model_file $rc_rules
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -violators > $reports/scan_enable_slew.txt
  set_case_analysis 0 [get_ports scan_en]
}
set cells_eco [expr {[llength [$block getInsts]] - $cells_routed}]

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_macros
check_supplies
tee -variable antenna_messages [list check_antennas -report_file $reports/antenna.rpt]
if {![regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets]} {
  error "antennas: no count in the checker's output"
}
puts "antenna_nets $antenna_nets"
tee -variable check_messages [list detailed_route -check_only -output_drc $reports/final_drc.rpt]
set counts [regexp -all -inline {Number of violations = (\d+)} $check_messages]
if {[llength $counts] == 0} {
  error "routing: no violation count in the router's check"
}
puts "route_violations [lindex $counts end]"

extract_parasitics -for_timing -ext_model_file $rc_rules
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end > $reports/setup_ends.txt
report_checks -path_delay min -scenes $hold_scenes -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_checks -path_delay min -scenes $hold_scenes -group_path_count 500 -format end > $reports/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
puts "eco_cells $cells_eco"

save_stage $stage
