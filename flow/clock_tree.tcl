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
