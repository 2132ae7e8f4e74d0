# ============================================================================
# checks.tcl
# Stage checks that stop the flow
# ============================================================================

# Reads a constraint file and stops on any message it raises, such as a
# name that matches nothing. Read into a mode of several scenes, each query
# of the clock's mean arrival is told that it takes the mode's first scene
# (STA-1556), the slow one, as a single-scene read does; that note alone
# is let pass.
proc read_constraints {path {mode ""}} {
  set command [list read_sdc $path]
  if {$mode ne ""} {
    set command [list read_sdc -mode $mode $path]
  }
  tee -quiet -variable ::constraint_messages $command
  if {$mode ne ""} {
    set kept {}
    foreach line [split $::constraint_messages "\n"] {
      if {[string match {*STA-1556*several scenes*take the first*} $line]} {
        puts $line
      } else {
        lappend kept $line
      }
    }
    set ::constraint_messages [join $kept "\n"]
  }
  if {[string trim $::constraint_messages] ne ""} {
    puts $::constraint_messages
    error "constraints: $path is not clean"
  }
}

# Every input and output has a delay and every endpoint is timed
proc check_constraints {} {
  tee -quiet -variable ::setup_messages {check_setup -verbose}
  if {[string trim $::setup_messages] ne ""} {
    puts $::setup_messages
    error "constraints: unconstrained ports or endpoints"
  }
}

# Macros are placed, fixed, on the manufacturing grid, inside the core and
# apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macros: $name is not fixed"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} {
        error "macros: $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 20} {
    error "macros: expected 10 macros, found [expr {[llength $boxes] / 2}]"
  }
}

# Every supply pin is on its net, and each net is one connected grid. Until
# detailed placement puts the cells on their rails, only the grid is checked.
proc check_supplies {{cells_legal 1}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$cells_legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}
