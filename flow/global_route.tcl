# ============================================================================
# global_route.tcl
# Global routing, timing on its wires and light repair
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
set cells_tree [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_slow_fast_scenes

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7 and M1 carries the rails alone, as set up for
# every stage. Every third M7 track is an obstruction since the floorplan.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build/global_route
file mkdir $reports

# A route with overflow is kept, so that its congestion can be read. The
# overflow counts against the adjusted capacity, and detailed routing is
# the judge of whether it closes.
tee -variable route_messages [list global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -verbose -congestion_report_file $reports/congestion.rpt]

# Overflow by layer, from the router's table
set overflow_total ""
foreach line [split $route_messages \n] {
  if {[regexp {^(M\d+|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer tracks]} {
    puts "overflow $layer $tracks"
    if {$layer eq "Total"} {
      set overflow_total $tracks
    }
  }
}
if {$overflow_total eq ""} {
  error "global_route: no congestion table in the router's output"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired while the miss is small enough to close by sizing and
# buffering, and hold always
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set repair_setup [expr {$setup_slack < $setup_margin && $setup_slack > $route_repair_limit}]
if {$setup_slack <= $route_repair_limit} {
  puts [format "global_route: setup misses by %.0f ps, over the repair limit, left unrepaired" [expr {-$setup_slack}]]
}
if {$repair_setup || $hold_slack < $hold_margin} {
  global_route -start_incremental

  # Detours in the crowded transform stretch some clock branches, so the
  # trees are evened out on the routed wires first
  even_clock_trees $clock_max_skew
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
  }
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_delay_cells

  # Setup repair here sizes every cell together, and with threshold swaps it
  # took SLVT from 23.2% to 26.6% of the cells (run R12), which no later
  # stage could give back. Swaps are left to the tree's stage, and the share
  # is held here too.
  limit_slvt -global_routing
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  estimate_parasitics -global_routing
}
set cells_repair [expr {[llength [$block getInsts]] - $cells_tree}]

check_macros
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene > $reports/skew_setup_$scene.txt
  report_clock_skew -hold -scenes $scene > $reports/skew_hold_$scene.txt
  report_clock_latency -scenes $scene > $reports/latency_$scene.txt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_checks -path_delay min -group_path_count 500 -format end > $reports/hold_ends.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
puts "repair_cells $cells_repair"

save_stage global_route
write_guides $build/global_route.guide
