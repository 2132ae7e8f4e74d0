# ============================================================================
# clock_balance.tcl
# Clock buffer sizes for even register arrivals
# ============================================================================

# Runs in OpenROAD on the routed DEF of the detailed routing stage, from the
# project root, and writes the resizes for that stage to apply. The router's
# own extraction put each register 0.4 to 7.7 ps earlier than the sign-off's
# on R23's layout, as much as the balance has to gain, while OpenROAD's
# gave the sign-off's parasitics to the byte.

set flow_dir [file dirname [info script]]
source $flow_dir/settings/views.tcl
source $flow_dir/settings/clock_tree.tcl
source $flow_dir/settings/routing.tcl

set def_file    $::env(BALANCE_DEF)
set spef_file   $::env(BALANCE_SPEF)
set resize_file $::env(BALANCE_OUT)
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $thread_count}]

# ----------------------------------------------------------------------------
# Design and extraction
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $fast_cell_libs $macro_libs] {
  read_liberty $lib
}
read_def $def_file
set started [clock seconds]

# The platform's layer values give the cuts the resistance that the
# sign-off's extraction takes
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules

# Only the clock nets are read back, because nothing else moves an arrival
# at a clock pin and the whole SPEF takes minutes to read. write_spef -nets
# crashes on a list of this length. The SPEF escapes the dots in names, so
# names are compared without their backslashes.
proc clock_spef {spef_file clock_file} {
  set wanted [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set wanted [string map {\\ {}} [$net getName]] 1
    }
  }
  set ids  [dict create]
  set keep 1
  set in   [open $spef_file]
  set out  [open $clock_file w]
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set keep [dict exists $ids [lindex [split $line] 1]]
    } elseif {[string match {\*[0-9]* *} $line] &&
              [dict exists $wanted [string map {\\ {}} [lindex [split $line] 1]]]} {
      dict set ids [lindex [split $line] 0] 1
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  if {[dict size $ids] != [dict size $wanted]} {
    error "clock_balance: [dict size $ids] of [dict size $wanted] clock nets found in $spef_file"
  }
}
write_spef $spef_file
clock_spef $spef_file $spef_file.clock
read_spef -name clock_wires $spef_file.clock
puts "clock_balance: clock wires extracted and read after [expr {[clock seconds] - $started}] s"

# Port delays play no part in clock arrivals, so the SDC takes them against
# the ideal edge, as the clock report does
set ::clock_tree_built 0
read_sdc $::env(LAYOUT_SDC)
define_scene slow -mode default -liberty [concat $cell_libs $macro_libs] -spef clock_wires
define_scene fast -mode default -liberty [concat $fast_cell_libs $macro_libs] -spef clock_wires
set_propagated_clock [all_clocks]

# Only clock arrivals are read, so the arcs of the registers and macros are
# disabled, and a resize is timed again in the clock network alone
set_disable_timing [all_registers -edge_triggered]
sta::find_timing

set balance_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree of clk
# ----------------------------------------------------------------------------

# Mean of the early and late arrival of the rising edge of clk at a pin in
# one scene, in ps, so that the derates cancel
proc balance_arrival {pin scene} {
  set vertex [lindex [$pin vertices] end]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $scene && [regexp "\\^$side clk \\^ \\(clock prop" $tag]} {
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

proc balance_pin {inst_name pin_name} {
  sta::find_pin "$inst_name/$pin_name"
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
  dict set balance_cells [$inst getName] [list [balance_pin [$inst getName] $in_name] \
    [balance_pin [$inst getName] $out_name]]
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

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# For each leaf driver and scene, the earliest and latest register behind
# its output pin, counted from that pin, and the register with the slowest
# edge. Reading every register takes minutes, so the offsets are read once
# and again only for the leaves whose own driver has been resized.
proc balance_leaf_offsets {names} {
  foreach name $names {
    if {![dict exists $::balance_cells $name] || ![dict exists $::balance_registers $name]} {
      continue
    }
    set registers [dict get $::balance_registers $name]
    set out [lindex [dict get $::balance_cells $name] 1]
    set offsets {}
    foreach scene {slow fast} {
      set out_time [balance_arrival $out $scene]
      if {$out_time eq ""} {
        break
      }
      set low ""
      set high ""
      foreach pin $registers {
        set time [balance_arrival $pin $scene]
        if {$time eq ""} {
          continue
        }
        set offset [expr {$time - $out_time}]
        if {$low eq "" || $offset < $low} {
          set low $offset
        }
        if {$high eq "" || $offset > $high} {
          set high $offset
        }
      }
      if {$low eq ""} {
        break
      }
      lappend offsets $low $high
    }
    if {[llength $offsets] != 4} {
      continue
    }
    set slowest ""
    set slowest_slew 0
    foreach pin $registers {
      set slew [get_property $pin slew_max]
      if {$slowest eq "" || $slew > $slowest_slew} {
        set slowest $pin
        set slowest_slew $slew
      }
    }
    if {[dict exists $::balance_leaves $name]} {
      set limit [lindex [dict get $::balance_leaves $name] 5]
      dict set ::balance_leaves $name [lreplace [dict get $::balance_leaves $name] 0 4 {*}$offsets $slowest]
      continue
    }
    set limit [expr {max($::clock_max_slew, $slowest_slew)}]
    set ancestors [balance_ancestors $name]
    dict set ::balance_leaves $name [list {*}$offsets $slowest $limit $ancestors]
    foreach cell $ancestors {
      dict lappend ::balance_below $cell $name
    }
  }
}

# Earliest and latest register of a leaf at SS and at FF
proc balance_leaf_times {leaf} {
  lassign [dict get $::balance_leaves $leaf] slow_low slow_high fast_low fast_high
  set out [lindex [dict get $::balance_cells $leaf] 1]
  set slow [balance_arrival $out slow]
  set fast [balance_arrival $out fast]
  list [expr {$slow + $slow_low}] [expr {$slow + $slow_high}] [expr {$fast + $fast_low}] [expr {$fast + $fast_high}]
}

# The times of all leaves are kept, and a resize reads again those below
# the parent of the resized cell, whose load it changes
proc balance_read_times {} {
  set ::balance_times [dict create]
  foreach leaf [dict keys $::balance_leaves] {
    dict set ::balance_times $leaf [balance_leaf_times $leaf]
  }
}

proc balance_all_times {} {
  return $::balance_times
}

# Spread of register arrivals at SS and at FF
proc balance_spread {} {
  set rows [dict values [balance_all_times]]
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
    lassign [dict get $::balance_leaves $leaf] slow_low slow_high fast_low fast_high slowest limit
    if {[get_property $slowest slew_max] > $limit} {
      return 0
    }
  }
  return 1
}

# With both corners loaded a name matches a cell of each, and the first,
# the slow one, stands for both
proc balance_resize {name master {read_times 1}} {
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
  sta::find_timing
  if {!$read_times} {
    return
  }
  set top $name
  if {[dict exists $::balance_parent $name]} {
    set top [dict get $::balance_parent $name]
  }
  if {[dict exists $::balance_below $top]} {
    foreach leaf [dict get $::balance_below $top] {
      dict set ::balance_times $leaf [balance_leaf_times $leaf]
    }
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Every leaf is held to a window of balance_window around the median
# arrival at each corner, and what lies outside the windows, summed over
# the leaves, is the measure that each step must lower. Long wires put some
# leaves late at FF alone, where cell delays count less, so both corners
# are summed.
proc balance_targets {} {
  set slow_centres {}
  set fast_centres {}
  dict for {leaf row} [balance_all_times] {
    lassign $row slow_low slow_high fast_low fast_high
    lappend slow_centres [expr {($slow_low + $slow_high) / 2}]
    lappend fast_centres [expr {($fast_low + $fast_high) / 2}]
  }
  set middle [expr {[llength $slow_centres] / 2}]
  set ::balance_slow_target [lindex [lsort -real $slow_centres] $middle]
  set ::balance_fast_target [lindex [lsort -real $fast_centres] $middle]
}

proc balance_excess_of {row} {
  set half [expr {$::balance_window / 2.0}]
  lassign $row slow_low slow_high fast_low fast_high
  set early [expr {max(0.0, $::balance_slow_target - $half - $slow_low) +
    max(0.0, $::balance_fast_target - $half - $fast_low)}]
  set late  [expr {max(0.0, $slow_high - $::balance_slow_target - $half) +
    max(0.0, $fast_high - $::balance_fast_target - $half)}]
  list $early $late
}

# Total excess and the leaves with the most, each with the way its cells
# should go: up a size when it is late, down when it is early
proc balance_excess {} {
  set total 0.0
  set worst {}
  dict for {leaf row} [balance_all_times] {
    lassign [balance_excess_of $row] early late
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

# Each leaf driver outside its window tries up to two sizes up when it is
# late, or down when it is early, and keeps the one with the least excess.
# Only the leaf itself is read during the trials, and all leaves after.
proc balance_leaf_drivers {} {
  set resized 0
  foreach leaf [dict keys $::balance_leaves] {
    set from [get_property [sta::find_instance $leaf] ref_name]
    set index [lsearch -exact $::balance_buffers $from]
    if {$index < 0} {
      continue
    }
    lassign [balance_excess_of [balance_leaf_times $leaf]] early late
    set best $from
    set best_excess [expr {$early + $late}]
    if {$best_excess == 0} {
      continue
    }
    set way [expr {$late > $early ? 1 : -1}]
    foreach steps {1 2} {
      set to_index [expr {$index + $way * $steps}]
      if {$to_index < 0 || $to_index >= [llength $::balance_buffers]} {
        continue
      }
      set to [lindex $::balance_buffers $to_index]
      balance_resize $leaf $to 0
      if {[balance_slews_hold $leaf]} {
        set excess [tcl::mathop::+ {*}[balance_excess_of [balance_leaf_times $leaf]]]
        if {$excess < $best_excess - 0.1} {
          set best $to
          set best_excess $excess
        }
      }
    }
    balance_resize $leaf $best 0
    if {$best ne $from} {
      dict set ::balance_sizes $leaf $best
      incr resized
    }
  }
  balance_read_times
  return $resized
}

# ----------------------------------------------------------------------------
# Cells on the way to the worst leaves
# ----------------------------------------------------------------------------

# One cell at a time, one or two sizes, among the cells on the way to the
# leaves with the most excess. A shared cell moves its whole branch, and
# the next pass over the leaf drivers puts back the leaves that it
# overshoots. Clock gates are sized too, because synthesis leaves each at
# the smallest drive, and a gated branch that is late behind a buffer of
# the largest size can gain only at its gate.
proc balance_branches {} {
  set moves 0
  lassign [balance_excess] total worst
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set best ""
    set best_total $total
    set tried [dict create]
    foreach item $worst {
      lassign $item leaf excess way
      foreach name [lrange [lindex [dict get $::balance_leaves $leaf] 6] 0 3] {
        if {[dict exists $tried $name,$way]} {
          continue
        }
        dict set tried $name,$way 1
        set from  [get_property [sta::find_instance $name] ref_name]
        set sizes $::balance_buffers
        if {[string match ICG* $from]} {
          set sizes $::balance_gates
        }
        set index [lsearch -exact $sizes $from]
        if {$index < 0} {
          continue
        }
        foreach steps {1 2} {
          set to_index [expr {$index + $way * $steps}]
          if {$to_index < 0 || $to_index >= [llength $sizes]} {
            continue
          }
          balance_resize $name [lindex $sizes $to_index]
          set slews_hold [expr {$way > 0 || [balance_slews_hold $name]}]
          set trial [lindex [balance_excess] 0]
          balance_resize $name $from
          if {$slews_hold && $trial < $best_total - 0.1} {
            set best_total $trial
            set best [list $name [lindex $sizes $to_index]]
          }
        }
      }
    }
    if {$best eq ""} {
      break
    }
    balance_resize {*}$best
    dict set ::balance_sizes {*}$best
    incr moves
    lassign [balance_excess] total worst
  }
  return $moves
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

set balance_sizes [dict create]
set original [dict create]
foreach name [dict keys $balance_cells] {
  dict set original $name [get_property [sta::find_instance $name] ref_name]
}

set balance_leaves [dict create]
set balance_below  [dict create]
balance_leaf_offsets [dict keys $balance_registers]
balance_read_times
set balance_start [balance_spread]
puts [format "clock_balance: %d leaves, clk spread %.1f ps at SS and %.1f ps at FF, after %d s" \
  [dict size $balance_leaves] {*}$balance_start [expr {[clock seconds] - $started}]]
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  if {$pass > 0} {
    balance_leaf_offsets [dict keys $balance_sizes]
    balance_read_times
  }
  balance_targets
  set drivers [balance_leaf_drivers]
  set branches [balance_branches]
  puts [format "clock_balance: pass %d, %d leaf drivers and %d branch cells resized, after %d s" \
    $pass $drivers $branches [expr {[clock seconds] - $started}]]
  if {$drivers + $branches == 0} {
    break
  }
}
balance_leaf_offsets [dict keys $balance_sizes]
balance_read_times
set balance_now [balance_spread]

# Cells that came back to their own size are left out
set resizes {}
dict for {name master} $balance_sizes {
  if {$master ne [dict get $original $name]} {
    lappend resizes "$name $master"
  }
}
set channel [open $resize_file w]
puts $channel [join $resizes \n]
close $channel

puts [format "clock_balance: %d resizes in %d passes, clk spread %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
  [llength $resizes] $balance_passes [lindex $balance_start 0] [lindex $balance_now 0] [lindex $balance_start 1] \
  [lindex $balance_now 1]]
