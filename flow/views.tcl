# ============================================================================
# views.tcl
# Hand-off views of the routed block, one corner a run
# ============================================================================

# Port budgets count from the mean arrival of the tree built before
set ::clock_tree_built 1

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/routing.tcl
source $flow_dir/frame_store_bus.tcl
source $::env(LAYOUT_HOOKS)

set corner $::env(LAYOUT_CORNER)
set view   $::env(LAYOUT_VIEW)
set views  $build/views
file mkdir $views

# The timing model would count the driving cell of the clock port into
# every arc, so the ports are driven ideally here
set_drive 0 [all_inputs]

# ----------------------------------------------------------------------------
# Parasitics, netlist, abstract and constraints, tracks open
# ----------------------------------------------------------------------------

if {$view eq "spef"} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $views/ipred_$corner.spef
  if {$corner eq "slow"} {
    write_verilog $views/ipred.v
    write_abstract_lef $views/ipred.lef
    write_sdc $views/ipred_func.sdc
  }
  exit
}

# ----------------------------------------------------------------------------
# Timing model, reserved tracks filled
# ----------------------------------------------------------------------------

# The top's frame-store bus runs on the reserved M7 tracks, so the model is
# timed as the filled-track check times the block, with the coupling to the
# bus at twice its value in the slow view and left out in the fast one
switch -- $corner {
  slow    { set coupling 2.0 }
  fast    { set coupling 0.0 }
  default { error "views: corner $corner is neither slow nor fast" }
}
set tracks [reserved_track_centres]
if {[llength $tracks] == 0} {
  error "views: no reserved M7 track found"
}
set bus [add_frame_store_bus $tracks]
extract_with_bus $rc_rules
write_spef $views/filled_$corner.spef
odb::dbBTerm_destroy [$bus get1stBTerm]
odb::dbNet_destroy $bus
set coupled [fold_bus_coupling $views/filled_$corner.spef $views/folded_$corner.spef frame_store_fill $coupling]
if {$coupled == 0} {
  error "views: the frame-store bus coupled to no wire of the block"
}
read_spef $views/folded_$corner.spef
file delete $views/filled_$corner.spef $views/folded_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ipred_$corner $views/ipred_$corner.lib
