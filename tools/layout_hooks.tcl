# ============================================================================
# layout_hooks.tcl
# Layout steps that use the router's own commands
# ============================================================================

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder's own skew and slew targets
proc build_clock_trees {root_buffer buffers max_skew max_slew} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew
}

proc even_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# On a routed design each round is rerouted and extracted. Rounds are
# judged by skew, because the hold misses that a round adds are repaired
# right after it, and a round judged by slack was taken back for 5 ps of
# hold while it halved the slew.
proc even_routed_clock_trees {max_slew max_skew extract_args} {
  repair_clock_tree -max_slew $max_slew -max_skew $max_skew -judge_by skew -extract_args $extract_args
}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Setup repair keeps each cell's threshold, so that the SLVT share stays
# within its limit without swaps that would need the wires again
proc repair_routed {rounds setup_margin hold_margin extract_args {more_rounds 0}} {
  set options [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -repair_args {-skip_vt_swap}]
  if {$more_rounds} {
    lappend options -more_rounds
  }
  repair_routed_timing {*}$options
}

# ----------------------------------------------------------------------------
# Extraction with the top's bus
# ----------------------------------------------------------------------------

# The frame-store bus drawn on the reserved tracks is many wires on one
# port, which the extraction takes for an open. The views run extracts the
# block's own nets without this allowance first.
proc extract_with_bus {rc_rules} {
  extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
}

# Setup repair by sizing and buffering alone, each cell keeping its threshold.
# The repair weighs each step's area against the slack that it gains, a
# period priced at area_per_period times its share of the area. At the
# default price it declined the steps that R40's predictor paths needed
# with the bus drawn in, with more than half the core free (RSZ-9933), and
# left -25.8 ps; 20 took the same database to +1.6 ps, and on R44's
# database the second bus round stopped about 12 ps short of its aim at 20.
# The bus rounds give the price (flow/settings/routing.tcl).
proc repair_setup_kept_vt {setup_margin {area_per_period 20}} {
  set_opt_config -area_per_period $area_per_period
  repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
}
