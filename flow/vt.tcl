# ============================================================================
# vt.tcl
# SLVT share of the standard cells
# ============================================================================

# Standard cells counted, and the SLVT ones among them
proc slvt_cells {} {
  set cells 0
  set slvt  {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  list $cells $slvt
}

proc slvt_share {} {
  lassign [slvt_cells] cells slvt
  expr {double([llength $slvt]) / $cells}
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

# On a routed design, where repair leaves SLVT over its share, the SLVT
# cells with the most setup slack at their outputs go back to LVT. The
# flavours share a footprint, so the wires stand as they are.
proc limit_slvt_by_slack {} {
  lassign [slvt_cells] cells slvt
  set excess [expr {[llength $slvt] - int(floor($::slvt_limit * $cells))}]
  if {$excess > 0} {
    set ranked {}
    foreach inst $slvt {
      set slack 1e30
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          set pin_slack [get_property $pin slack_max]
          if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
          }
        }
      }
      lappend ranked [list $slack $inst]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
      set inst [lindex $entry 1]
      set name [[$inst getMaster] getName]
      replace_cell [$inst getName] [string range $name 0 end-3]_L
    }
    puts "slvt_returned $excess"
  }
  puts [format "slvt_share %.1f%%" [expr {100.0 * [slvt_share]}]]
}
