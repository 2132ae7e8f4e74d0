# ============================================================================
# clock_tree.tcl
# Clock trees, post-tree timing and hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/placement.tcl
source $flow_dir/settings/clock_tree.tcl
source $::env(LAYOUT_HOOKS)

if {[info exists ::env(LAYOUT_THREADS)]} {
  set_thread_count $::env(LAYOUT_THREADS)
}

set block [ord::get_db_block]
set cells_placed [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_slow_fast_scenes

set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Port at the head of a clock net through its buffers, or "gated" where
# another cell drives it first. With through_gates set, the clock gates are
# passed as well.
proc clock_source {net {through_gates 0}} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set master ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
      }
    }
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return gated
    }
  }
}

# The tree builder would put the ten macros on a tree of their own, which
# reaches them well ahead of the registers and costs hold buffers on every
# macro input. They are taken off while the trees are built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_pins $iterm [clock_source [$iterm getNet]]
    $iterm disconnect
  }
}

# A clock gate whose registers spread wider than clock_gate_span gets a copy
# for each cluster of them, at the cluster's centroid. The vertical result
# gate's far registers hung 41 to 87 um from its root buffer, and that hop
# made them the latest at FF by 8 ps on the extracted wires (run R19).
# Clusters come from k-means seeded on a grid of that span, and a cluster
# of fewer than clock_gate_cluster_min registers gives up its seed.
set span_dbu [ord::microns_to_dbu $clock_gate_span]
set gate_copies 0
set gates_split 0
foreach gate [$block getInsts] {
  set gate_master [$gate getMaster]
  if {![string match ICG* [$gate_master getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 2 * $clock_gate_cluster_min} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $span_dbu)))}]
  set rows    [expr {max(1, int(ceil(double($y1 - $y0) / $span_dbu)))}]
  if {$columns * $rows == 1} {
    continue
  }

  set centres {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend centres [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  for {set round 0} {$round <= 20} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set nearest 0
      set nearest_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lset members $nearest [concat [lindex $members $nearest] [list $sink]]
    }
    if {$round == 20} {
      break
    }
    set moved {}
    foreach members_of $members {
      if {[llength $members_of] >= $clock_gate_cluster_min} {
        set sx [tcl::mathop::+ 0.0 {*}[lmap sink $members_of {lindex $sink 1}]]
        set sy [tcl::mathop::+ 0.0 {*}[lmap sink $members_of {lindex $sink 2}]]
        lappend moved [list [expr {$sx / [llength $members_of]}] [expr {$sy / [llength $members_of]}]]
      }
    }
    if {[llength $moved] == 0} {
      set moved [list [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  if {[llength $centres] < 2} {
    continue
  }

  # The gate keeps the first cluster
  set width  [[$gate getBBox] getDX]
  set height [[$gate getBBox] getDY]
  set index 0
  foreach centre $centres members_of $members {
    lassign $centre cx cy
    set inst $gate
    if {$index > 0} {
      set inst [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $copy_net setSigType [$gated_net getSigType]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$inst findITerm GCLK] connect $copy_net
      foreach sink $members_of {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      incr gate_copies
    }
    $inst setLocation [expr {int($cx - $width / 2)}] [expr {int($cy - $height / 2)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  incr gates_split
}
puts "clock_tree: $gates_split clock gates split into $gate_copies more copies"
detailed_placement

build_clock_trees $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew
set cells_tree [expr {[llength [$block getInsts]] - $cells_placed}]

# Leaf nets of the tree: driven by a buffer, loaded by register clock pins
# alone, and with the macros' own clock port at their head. Nets into the
# clock gates sit a gate's delay earlier than the registers.
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    continue
  }
  set out [$inst findITerm Y]
  set net [$out getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr gates
      }
    }
  }
  if {$sinks == 0 || $gates > 0} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $net $x $y $inst]
}

# Each macro takes a buffer of its own beside the leaf driver nearest its
# clock pin, fed from that driver's input. On the leaf net itself the 25 fF
# pin and its long wire slowed the leaf's flops to 93 ps at TT (run R11).
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_index 0
foreach {iterm name} $macro_pins {
  set box [$iterm getBBox]
  set px  [expr {([$box xMin] + [$box xMax]) / 2}]
  set py  [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y driver
    if {[clock_source $net] ne $name} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock_tree: no ungated leaf of $name for [[$iterm getInst] getName]"
  }
  lassign $best leaf_net x y driver

  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_index]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_index
  puts [format "clock_tree: %s on %s beside %s, %.1f um from its pin" [[$iterm getInst] getName] \
    [$macro_net getName] [$leaf_net getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

set reports $build/clock_tree
file mkdir $reports
source $flow_dir/scan_reorder.tcl

# Port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
estimate_parasitics -placement

report_clock_skew -setup > $reports/skew_before_repair.txt
report_checks -path_delay min -group_path_count 2000 -format end > $reports/hold_ends_before_repair.txt
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
limit_slvt
detailed_placement
check_placement
set cells_repair [expr {[llength [$block getInsts]] - $cells_placed - $cells_tree}]

check_macros
check_supplies

# Input bits that the logic never reads have no loads. Once the port delays
# refer to a register clock pin, the timer lists these ports as
# unconstrained endpoints, so they alone are let through.
if {[catch {check_constraints} message]} {
  foreach line [split [string trim $::setup_messages] \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {![string match "  *" $line] || $bterm eq "NULL" || [$bterm getIoType] ne "INPUT" ||
        [llength [[$bterm getNet] getITerms]] > 0} {
      error $message
    }
  }
  puts "unread_inputs [llength [lsearch -all [split $::setup_messages \n] {  *}]]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $reports/cts.txt
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene > $reports/skew_setup_$scene.txt
  report_clock_skew -hold -scenes $scene > $reports/skew_hold_$scene.txt
  report_clock_latency -scenes $scene > $reports/latency_$scene.txt
  puts [format "clock_arrival %s clk %.1f pclk %.1f" $scene \
    [mean_clock_arrival clk $scene] [mean_clock_arrival pclk $scene]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_checks -path_delay min -group_path_count 500 -format end > $reports/hold_ends.txt
report_checks -from [all_inputs] -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  > $reports/input_paths.txt
report_checks -to [all_outputs] -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  > $reports/output_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
puts "clock_tree_cells $cells_tree"
puts "repair_cells $cells_repair"

save_stage clock_tree
