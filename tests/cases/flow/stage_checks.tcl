# ============================================================================
# stage_checks.tcl
# Faults that each stage check of the flow must stop
# ============================================================================

# Run by the layout tool on a placed stage (LAYOUT_FROM), like a stage
# script. Each fault is made, its check must raise an error, and the fault
# is taken back before the next one.

source [file join [file dirname [info script]] .. .. .. flow setup.tcl]

set block  [ord::get_db_block]
set missed 0

proc expect_stop {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "stopped $name: [lindex [split $message \n] 0]"
  } else {
    puts "NOT STOPPED $name"
    incr ::missed
  }
}

# A constraint that matches nothing
set bad_sdc $build/stage_checks_bad.sdc
set channel [open $bad_sdc w]
puts $channel "set_false_path -hold -to \[get_cells no_such_register*\]"
close $channel
expect_stop "constraint matching nothing" {read_constraints $bad_sdc}

# An input without a delay
unset_input_delay -clock clk [get_ports coef_valid]
expect_stop "unconstrained input" {check_constraints}
read_constraints $::env(LAYOUT_SDC)

# Two macros on top of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign $macros first second
lassign [$second getLocation] x y
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
expect_stop "overlapping macros" {check_macros}
$second setPlacementStatus PLACED
$second setLocation $x $y
$second setPlacementStatus FIRM

# A cell whose supply pin is on no net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      break
    }
  }
}
expect_stop "unconnected supply" {check_supplies 0}
$iterm connect $net

if {$missed > 0} {
  error "stage_checks: $missed faults were not stopped"
}
puts "stage_checks: every fault was stopped"
