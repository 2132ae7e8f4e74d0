# ============================================================================
# clock_balance.tcl
# Clock buffers resized for even arrivals on extracted wires
# ============================================================================

# The tree is balanced on estimated wires, and on R15's routed layout the
# register arrivals spread over 47 ps at SS against 36 ps estimated (run
# R19). Only the slow scene's arrivals can be read in a session with both
# scenes, so the fast corner is judged by a model in which cell delays
# scale by balance_fast_cell_ratio and wire delays stay as they are.

set balance_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree of clk
# ----------------------------------------------------------------------------

# Mean of the early and late arrival of the rising edge of clk at a pin in
# the slow scene, in ps, so that the derates cancel
proc balance_arrival {pin} {
  set vertex [lindex [$pin vertices] end]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[regexp "\\^$side clk \\^ \\(clock prop" $tag] && [string first " $::balance_scene " " $tag "] >= 0} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# Register clock pins by the cell that drives them
set balance_registers [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      dict lappend balance_registers [[$other getInst] getName] $pin
    }
  }
}

# Clock cells with their input and output pins and the cell that drives them
set balance_cells  [dict create]
set balance_parent [dict create]
foreach inst [$balance_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lassign {CLK GCLK} in_name out_name
  } elseif {[string match BUF* $master]} {
    lassign {A Y} in_name out_name
  } else {
    continue
  }
  set out [$inst findITerm $out_name]
  if {[$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set in [$inst findITerm $in_name]
  dict set balance_cells [$inst getName] [list [sta::db_to_sta_pin $in] [sta::db_to_sta_pin $out]]
  foreach other [[$in getNet] getITerms] {
    if {[$other isOutputSignal]} {
      dict set balance_parent [$inst getName] [[$other getInst] getName]
    }
  }
}

proc balance_ancestors {name} {
  set path [list $name]
  while {[dict exists $::balance_parent $name]} {
    set name [dict get $::balance_parent $name]
    lappend path $name
  }
  return $path
}

# Leaves of clk: the spread of their registers behind the output pin, the
# register with the slowest edge, and the cells on the way from the root
set balance_leaves [dict create]
set balance_below  [dict create]
dict for {name registers} $balance_registers {
  if {![dict exists $balance_cells $name]} {
    continue
  }
  set out_time [balance_arrival [lindex [dict get $balance_cells $name] 1]]
  if {$out_time eq ""} {
    continue
  }
  set offsets {}
  set slowest ""
  set slowest_slew 0
  foreach pin $registers {
    set time [balance_arrival $pin]
    if {$time eq ""} {
      continue
    }
    lappend offsets [expr {$time - $out_time}]
    set slew [get_property $pin slew_max]
    if {$slowest eq "" || $slew > $slowest_slew} {
      set slowest $pin
      set slowest_slew $slew
    }
  }
  if {[llength $offsets] == 0} {
    continue
  }
  set limit [expr {max($clock_max_slew, $slowest_slew)}]
  set ancestors [balance_ancestors $name]
  dict set balance_leaves $name [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    $slowest $limit $ancestors]
  foreach cell $ancestors {
    dict lappend balance_below $cell $name
  }
}

# ----------------------------------------------------------------------------
# Spread
# ----------------------------------------------------------------------------

# Arrival of a leaf's earliest and latest register at SS and, by the
# model, at FF
proc balance_leaf_times {leaf delays} {
  lassign [dict get $::balance_leaves $leaf] low high slowest limit ancestors
  set out_time [lindex [dict get $delays $leaf] 1]
  set cell_delay 0.0
  foreach cell $ancestors {
    if {[dict exists $delays $cell]} {
      set cell_delay [expr {$cell_delay + [lindex [dict get $delays $cell] 0]}]
    }
  }
  set fast_time [expr {$out_time - (1.0 - $::balance_fast_cell_ratio) * $cell_delay}]
  list [expr {$out_time + $low}] [expr {$out_time + $high}] [expr {$fast_time + $low}] [expr {$fast_time + $high}]
}

# Delay and output arrival of clock cells
proc balance_delays {names} {
  set delays [dict create]
  foreach name $names {
    lassign [dict get $::balance_cells $name] in out
    set in_time  [balance_arrival $in]
    set out_time [balance_arrival $out]
    if {$in_time ne "" && $out_time ne ""} {
      dict set delays $name [list [expr {$out_time - $in_time}] $out_time]
    }
  }
  return $delays
}

# Spread of register arrivals at SS and, by the model, at FF
proc balance_spread {} {
  set delays [balance_delays [dict keys $::balance_cells]]
  set rows {}
  foreach leaf [dict keys $::balance_leaves] {
    lappend rows [balance_leaf_times $leaf $delays]
  }
  set result {}
  foreach {low_index high_index} {0 1 2 3} {
    set low  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row $low_index}]]
    set high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row $high_index}]]
    lappend result [expr {$high - $low}]
  }
  return $result
}

# Register edges below a cell stay within their leaf's slew limit
proc balance_slews_hold {cell} {
  foreach leaf [dict get $::balance_below $cell] {
    lassign [dict get $::balance_leaves $leaf] low high slowest limit
    if {[get_property $slowest slew_max] > $limit} {
      return 0
    }
  }
  return 1
}

proc balance_resize {name master} {
  replace_cell [sta::db_to_sta_inst [$::balance_block findInst $name]] $master
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Every leaf is held to a window of balance_window around the median
# arrival at each corner, and what lies outside the windows, summed over
# the leaves, is the measure that each step must lower. Long wires put some
# leaves late at FF alone, where cell delays count half, so both corners
# are summed.
proc balance_targets {} {
  set delays [balance_delays [dict keys $::balance_cells]]
  set centres {}
  foreach leaf [dict keys $::balance_leaves] {
    lassign [balance_leaf_times $leaf $delays] slow_low slow_high fast_low fast_high
    lappend centres [list [expr {($slow_low + $slow_high) / 2}] [expr {($fast_low + $fast_high) / 2}]]
  }
  set middle [expr {[llength $centres] / 2}]
  set ::balance_slow_target [lindex [lsort -real [lmap centre $centres {lindex $centre 0}]] $middle]
  set ::balance_fast_target [lindex [lsort -real [lmap centre $centres {lindex $centre 1}]] $middle]
}

proc balance_leaf_excess {leaf delays} {
  set half [expr {$::balance_window / 2.0}]
  lassign [balance_leaf_times $leaf $delays] slow_low slow_high fast_low fast_high
  set early [expr {max(0.0, $::balance_slow_target - $half - $slow_low) + max(0.0, $::balance_fast_target - $half - $fast_low)}]
  set late  [expr {max(0.0, $slow_high - $::balance_slow_target - $half) + max(0.0, $fast_high - $::balance_fast_target - $half)}]
  list $early $late
}

# Total excess and the leaves with the most, each with the way its cells
# should go: up a size when it is late, down when it is early
proc balance_excess {} {
  set delays [balance_delays [dict keys $::balance_cells]]
  set total 0.0
  set worst {}
  foreach leaf [dict keys $::balance_leaves] {
    lassign [balance_leaf_excess $leaf $delays] early late
    set total [expr {$total + $early + $late}]
    if {$late > $early && $late > 0} {
      lappend worst [list $leaf $late 1]
    } elseif {$early > 0} {
      lappend worst [list $leaf $early -1]
    }
  }
  list $total [lrange [lsort -real -decreasing -index 1 $worst] 0 [expr {$::balance_candidates - 1}]]
}

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------

# Each leaf driver outside its window tries the sizes up to two steps
# either way and keeps the one with the least excess
proc balance_leaf_drivers {} {
  set resized 0
  foreach leaf [dict keys $::balance_leaves] {
    set from [[[$::balance_block findInst $leaf] getMaster] getName]
    set index [lsearch -exact $::balance_buffers $from]
    if {$index < 0} {
      continue
    }
    set ancestors [lindex [dict get $::balance_leaves $leaf] 4]
    set best $from
    set best_excess [tcl::mathop::+ {*}[balance_leaf_excess $leaf [balance_delays $ancestors]]]
    if {$best_excess == 0} {
      continue
    }
    foreach to [lrange $::balance_buffers [expr {max(0, $index - 2)}] [expr {$index + 2}]] {
      if {$to eq $from} {
        continue
      }
      balance_resize $leaf $to
      if {[balance_slews_hold $leaf]} {
        set excess [tcl::mathop::+ {*}[balance_leaf_excess $leaf [balance_delays $ancestors]]]
        if {$excess < $best_excess - 0.1} {
          set best $to
          set best_excess $excess
        }
      }
    }
    balance_resize $leaf $best
    if {$best ne $from} {
      incr resized
    }
  }
  return $resized
}

# ----------------------------------------------------------------------------
# Cells on the way to the worst leaves
# ----------------------------------------------------------------------------

# One cell at a time, one or two sizes, among the cells on the way to the
# leaves with the most excess. A shared cell moves its whole branch, and
# the next pass over the leaf drivers puts back the leaves that it
# overshoots.
proc balance_branches {} {
  set moves 0
  lassign [balance_excess] total worst
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set best ""
    set best_total $total
    set tried [dict create]
    foreach item $worst {
      lassign $item leaf excess way
      foreach name [lrange [lindex [dict get $::balance_leaves $leaf] 4] 0 3] {
        if {[dict exists $tried $name,$way]} {
          continue
        }
        dict set tried $name,$way 1
        set from  [[[$::balance_block findInst $name] getMaster] getName]
        set index [lsearch -exact $::balance_buffers $from]
        if {$index < 0} {
          continue
        }
        foreach steps {1 2} {
          set to_index [expr {$index + $way * $steps}]
          if {$to_index < 0 || $to_index >= [llength $::balance_buffers]} {
            continue
          }
          balance_resize $name [lindex $::balance_buffers $to_index]
          set slews_hold [expr {$way > 0 || [balance_slews_hold $name]}]
          set trial [lindex [balance_excess] 0]
          balance_resize $name $from
          if {$slews_hold && $trial < $best_total - 0.1} {
            set best_total $trial
            set best [list $name [lindex $::balance_buffers $to_index]]
          }
        }
      }
    }
    if {$best eq ""} {
      break
    }
    balance_resize {*}$best
    incr moves
    lassign [balance_excess] total worst
  }
  return $moves
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

set balance_start [balance_spread]
set balance_resized 0
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  balance_targets
  incr balance_resized [balance_leaf_drivers]
  incr balance_resized [balance_branches]
}
set balance_now [balance_spread]
puts [format "clock_balance: %d resizes in %d passes, clk spread %.1f to %.1f ps at SS, %.1f to %.1f ps at FF by the model" \
  $balance_resized $balance_passes [lindex $balance_start 0] [lindex $balance_now 0] [lindex $balance_start 1] \
  [lindex $balance_now 1]]
