# ============================================================================
# detail_route.tcl
# Detailed routing, repair on extracted wires and fill
# ============================================================================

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

set block [ord::get_db_block]
set cells_routed [llength [$block getInsts]]
set reports $build/detail_route
file mkdir $reports

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_slow_fast_scenes
set_extraction_rules_file $rc_rules

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The guides of the global route are in the database
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $route_iterations -output_drc $reports/route_drc.rpt -verbose 1

extract_parasitics -for_timing -ext_model_file $rc_rules
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The tree was built for its slew on estimated wires. On the routed ones
# it is evened out again for slew and skew before the data paths are
# repaired, since the sign-off found clock pins at up to 93 ps against 60 ps
# at TT (run R11).
even_routed_clock_trees $clock_max_slew $clock_max_skew [list -ext_model_file $rc_rules]

# Clock buffers are resized for an even spread of register arrivals at SS
# and FF. OpenROAD judges them on its own extraction, which is the
# sign-off's, and the changed cells are placed and routed again here.
set ::env(BALANCE_DEF)  $build/clock_balance.def
set ::env(BALANCE_SPEF) $build/clock_balance.spef
set ::env(BALANCE_OUT)  $reports/clock_resizes.txt
write_def $::env(BALANCE_DEF)
exec openroad -exit -no_splash $flow_dir/clock_balance.tcl > $build/clock_balance.log 2>@1
puts [exec grep {^clock_balance:} $build/clock_balance.log]

global_route -start_incremental
set channel [open $::env(BALANCE_OUT)]
foreach line [split [string trim [read $channel]] \n] {
  if {$line ne ""} {
    replace_cell {*}$line
  }
}
close $channel
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
extract_parasitics -for_timing -ext_model_file $rc_rules

# Setup and hold are repaired on the routed wires, and each round is routed
# and extracted again. The kit's delay cells serve hold here too.
unset_dont_use $hold_delay_cells
repair_routed $routed_rounds $setup_margin $hold_margin [list -ext_model_file $rc_rules]
set_dont_use $hold_delay_cells
limit_slvt_routed $rc_rules
set cells_repair [expr {[llength [$block getInsts]] - $cells_routed}]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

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
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene > $reports/skew_setup_$scene.txt
  report_clock_skew -hold -scenes $scene > $reports/skew_hold_$scene.txt
  report_clock_latency -scenes $scene > $reports/latency_$scene.txt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end > $reports/setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 500 -format end > $reports/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
puts "repair_cells $cells_repair"

save_stage detail_route
