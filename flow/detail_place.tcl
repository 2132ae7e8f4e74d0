# ============================================================================
# detail_place.tcl
# Legal placement and setup repair under ideal clocks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/placement.tcl

detailed_placement
estimate_parasitics -placement

# The slice placement moved thousands of flops after the scan enable tree
# was built. Both modes hold the enable by case analysis, which hides the
# tree's slew from every repair, so it is repaired here with the enable
# free. The routed repair's extraction gave its nets no wire load, and the
# sign-off found its pins up to 527 ps slow at SS (run R10), so its wires
# are also kept short. With 30 um wires three pins still reached 330 ps
# against 320 (run R11), so slews are also repaired with a margin.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

repair_timing -setup -setup_margin $setup_margin
limit_slvt
detailed_placement
check_placement

check_macros
check_supplies
check_constraints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Clocks are still ideal, since the tree comes in a later stage
estimate_parasitics -placement
set reports $build/detail_place
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 500 -format end > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 > $reports/hold_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage detail_place
