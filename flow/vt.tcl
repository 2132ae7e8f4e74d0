# ============================================================================
# vt.tcl
# SLVT share of the standard cells
# ============================================================================

proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  expr {double($slvt) / $cells}
}

# Repair takes SLVT cells freely, so slack to spare is given back to LVT
# while SLVT is over its share of the cells
proc limit_slvt {{wires -placement}} {
  if {[slvt_share] > $::slvt_limit} {
    estimate_parasitics $wires
    repair_timing -recover_power 100
  }
  puts [format "slvt_share %.1f%%" [expr {100.0 * [slvt_share]}]]
}

# On a routed design the swaps are made inside an incremental route, and
# the nets whose cells changed are routed again
proc limit_slvt_routed {rules} {
  if {[slvt_share] > $::slvt_limit} {
    extract_parasitics -for_timing -ext_model_file $rules
    global_route -start_incremental
    repair_timing -recover_power 100
    detailed_placement
    global_route -end_incremental
    detailed_route
  }
  puts [format "slvt_share %.1f%%" [expr {100.0 * [slvt_share]}]]
}
