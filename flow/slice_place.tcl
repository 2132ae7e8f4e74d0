# ============================================================================
# slice_place.tcl
# Bit-slice placement of the datapath registers
# ============================================================================

# The registers named slice_* in the transform, the predictor and the
# reconstruction are placed in bit slices in front of the macro data pins
# that they feed or are fed from. Every macro data pin is registered, and
# those port registers form the first stage, each in line with its pin.
# For a sliced register the search steps from register to register until
# it meets data pins (rd_out or wd_in), and the number of steps is its
# stage. Bits of an array that each reach their own pins line up with them.
# Bits that all reach the same pins through shared logic are spread lane by
# lane, bit by bit, along the pin edges of those macros. Each stage then
# fills the free places nearest its line, outwards from the room kept for
# hold buffers, and the rest of the logic is placed around the fixed
# slices.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/placement.tcl
source $flow_dir/settings/slices.tcl

set block [ord::get_db_block]
set dbu   [ord::microns_to_dbu 1]

proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]}
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# ----------------------------------------------------------------------------
# Sliced registers and macro pin edges
# ----------------------------------------------------------------------------

set sliced [dict create]
foreach inst [$block getInsts] {
  if {![is_sequential $inst]} {
    continue
  }
  foreach unit $slice_units {
    if {[string match "$unit.$slice_pattern" [$inst getName]]} {
      dict set sliced [$inst getName] $inst
    }
  }
}
if {[dict size $sliced] == 0} {
  error "slice_place: no register matches $slice_pattern in $slice_units"
}

# Side of each macro that holds its pins, from its orientation
set pin_side [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set pin_side [$inst getName] \
      [dict get {R0 west MX west MY east R180 east R90 south MXR90 south R270 north MYR90 north} [$inst getOrient]]
  }
}

# Position of a pin along its macro's pin edge, and the extent of that edge
proc along_edge {macro iterm} {
  set box [$iterm getBBox]
  if {[dict get $::pin_side $macro] in {west east}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc edge_span {macro} {
  set box [[$::block findInst $macro] getBBox]
  if {[dict get $::pin_side $macro] in {west east}} {
    return [list [$box yMin] [$box yMax]]
  }
  list [$box xMin] [$box xMax]
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# The registers and macro data pins that one register's logic cone meets,
# backwards from D (way in) or forwards from QN (way out), without passing
# another register: a list of {register name} and {pin macro along}
set cones [dict create]
proc cone {inst way} {
  global cones slice_cone
  set key "$way [$inst getName]"
  if {[dict exists $cones $key]} {
    return [dict get $cones $key]
  }
  set found {}
  set nets [list [[$inst findITerm [expr {$way eq "in" ? "D" : "QN"}]] getNet]]
  set seen [dict create]
  set cells 0
  while {[llength $nets] > 0 && $cells < $slice_cone} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {($way eq "in" && ![$iterm isOutputSignal]) || ($way eq "out" && ![$iterm isInputSignal])} {
        continue
      }
      set other [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      if {[[$other getMaster] isBlock]} {
        if {[string match [expr {$way eq "in" ? "rd_out*" : "wd_in*"}] $mterm]} {
          lappend found [list pin [$other getName] [along_edge [$other getName] $iterm]]
        }
      } elseif {[is_sequential $other]} {
        if {$other ne $inst && $mterm in {D QN}} {
          lappend found [list register [$other getName]]
        }
      } else {
        incr cells
        foreach next [$other getITerms] {
          if {($way eq "in" && [$next isInputSignal]) || ($way eq "out" && [$next isOutputSignal])} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set cones $key $found
  return $found
}

# The nearest macro data pins of a register, stepping from register to
# register up to slice_depth steps each way: {steps {{macro along} ..}}
proc nearest_pins {inst} {
  global block slice_depth
  set hits [dict create]
  foreach way {in out} {
    set frontier [list $inst]
    set visited  [dict create [$inst getName] 1]
    for {set steps 1} {$steps <= $slice_depth && [llength $frontier] > 0} {incr steps} {
      set pins {}
      set next {}
      foreach current $frontier {
        foreach item [cone $current $way] {
          if {[lindex $item 0] eq "pin"} {
            lappend pins [lrange $item 1 2]
          } elseif {![dict exists $visited [lindex $item 1]]} {
            dict set visited [lindex $item 1] 1
            lappend next [$block findInst [lindex $item 1]]
          }
        }
      }
      if {[llength $pins] > 0} {
        dict lappend hits $steps {*}$pins
        break
      }
      set frontier $next
    }
  }
  if {[dict size $hits] == 0} {
    return [list 0 {}]
  }
  set steps [tcl::mathfunc::min {*}[dict keys $hits]]
  list $steps [dict get $hits $steps]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Registers that a data pin reaches through buffers and inverters alone
proc port_registers {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  set output [$iterm isOutputSignal]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq [$iterm getInst] || ($output && ![$other isInputSignal]) || (!$output && ![$other isOutputSignal])} {
          continue
        }
        if {[is_sequential $inst]} {
          if {[[$other getMTerm] getName] in {D QN}} {
            lappend found $inst
          }
        } elseif {[is_buffer $inst]} {
          foreach pin [$inst getITerms] {
            if {($output && [$pin isOutputSignal]) || (!$output && [$pin isInputSignal])} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set target [dict create]
set ports  0
foreach macro [dict keys $pin_side] {
  foreach iterm [[$block findInst $macro] getITerms] {
    if {![regexp {^(rd_out|wd_in)} [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach inst [port_registers $iterm] {
      if {![dict exists $sliced [$inst getName]] && ![dict exists $target [$inst getName]]} {
        dict set target [$inst getName] [list $macro [along_edge $macro $iterm] 1 $slice_gap]
        dict set sliced [$inst getName] $inst
        incr ports
      }
    }
  }
}
puts "slice_place: $ports port registers in line with their pins, stage 1"

# ----------------------------------------------------------------------------
# Lines and stages, array by array
# ----------------------------------------------------------------------------

# An array is a register name without its bit index and cell tag. Packed
# arrays are flattened lane by lane, then bit by bit, so the index orders
# the bits as the slices need them.
proc array_of {name} {
  regsub {\$.*$} $name {} base
  set order 0
  foreach {match index} [regexp -all -inline {\[(\d+)\\?\]} $base] {
    set order [expr {$order * 4096 + $index}]
  }
  regsub {(\\?\[\d+\\?\])+$} $base {} base
  list $base $order
}

set arrays [dict create]
dict for {name inst} $sliced {
  if {[dict exists $target $name]} {
    continue
  }
  lassign [array_of $name] base order
  lassign [nearest_pins $inst] steps pins
  dict lappend arrays $base [list $name $order $steps $pins]
}

# target: register -> {macro along stage gap}
dict for {base bits} $arrays {
  set counts [dict create]
  set depths {}
  foreach bit $bits {
    lassign $bit name order steps pins
    foreach pin $pins {
      dict incr counts [lindex $pin 0]
    }
    if {$steps > 0} {
      lappend depths $steps
    }
  }
  if {[dict size $counts] == 0} {
    puts "slice_place: $base reaches no macro within $slice_depth registers"
    continue
  }
  set stage [expr {int([median $depths])}]

  # The macros that the array reaches most, south to north, west to east
  set most  [tcl::mathfunc::max {*}[dict values $counts]]
  set group {}
  foreach macro [dict keys $counts] {
    if {[dict get $counts $macro] >= 0.9 * $most} {
      set box [[$block findInst $macro] getBBox]
      lappend group [list $macro [$box yMin] [$box xMin]]
    }
  }
  set group [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $group]] {lindex $entry 0}]
  set bits  [lsort -integer -index 1 $bits]

  # Bits with pins of their own follow them
  set lines [dict create]
  foreach bit $bits {
    lassign $bit name order steps pins
    set own {}
    foreach pin $pins {
      if {[lindex $pin 0] eq [lindex $group 0]} {
        lappend own [lindex $pin 1]
      }
    }
    if {[llength $own] > 0} {
      dict set lines $name [expr {round([median $own])}]
    }
  }
  set distinct [llength [lsort -unique [dict values $lines]]]
  if {[llength $group] == 1 && $distinct >= [llength $bits] / 2} {
    dict for {name along} $lines {
      dict set target $name [list [lindex $group 0] $along $stage $slice_gap]
    }
    puts "slice_place: $base, [llength $bits] bits in line with their pins on [lindex $group 0], stage $stage"
    continue
  }

  # Bits behind shared logic are spread evenly along the group's edges.
  # Their flops stand further apart than those of a port or pin line, so
  # that the logic between them and the pins fits in beside them.
  set share [expr {int(ceil(double([llength $bits]) / [llength $group]))}]
  set index 0
  foreach bit $bits {
    set macro [lindex $group [expr {$index / $share}]]
    lassign [edge_span $macro] lo hi
    set place [expr {($index % $share + 0.5) / $share}]
    dict set target [lindex $bit 0] [list $macro [expr {round($lo + $place * ($hi - $lo))}] $stage $slice_spread]
    incr index
  }
  puts "slice_place: $base, [llength $bits] bits spread along [llength $group] macros, stage $stage"
}

# ----------------------------------------------------------------------------
# Free places in the rows
# ----------------------------------------------------------------------------

# blocked: row y -> sorted intervals {x_lo x_hi} where no flop may go, which
# are the gaps between row pieces and the fixed cells already there
set core  [$block getCoreArea]
set site_step [ord::microns_to_dbu $site_width]
set row   [ord::microns_to_dbu $row_height]
set rows    [dict create]
set blocked [dict create]
foreach piece [$block getRows] {
  set box [$piece getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$piece getOrient]]
}
dict for {y pieces} $rows {
  set edge [$core xMin]
  set gaps {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece lo hi
    if {$lo > $edge} {
      lappend gaps [list $edge $lo]
    }
    set edge $hi
  }
  lappend gaps [list $edge [$core xMax]]
  dict set blocked $y $gaps
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[dict exists $blocked [$box yMin]]} {
      dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc mark_blocked {y lo hi} {
  dict lappend ::blocked $y [list $lo $hi]
}

# First place in row y, from x eastwards (way 1) or westwards (way -1), for
# a cell of width w; returns {} if the row has none
proc first_free {y x w way} {
  global blocked core site_step
  if {![dict exists $blocked $y]} {
    return {}
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $w)}]
  set origin [$core xMin]
  if {$way > 0} {
    set x [expr {$origin + int(ceil(double($x - $origin) / $site_step)) * $site_step}]
  } else {
    set x [expr {$origin + int(floor(double($x - $origin) / $site_step)) * $site_step}]
  }
  while {$x >= [$core xMin] && $x + $w <= [$core xMax]} {
    set moved 0
    foreach interval [dict get $blocked $y] {
      lassign $interval lo hi
      if {$x < $hi && $lo < $x + $w} {
        if {$way > 0} {
          set x [expr {$origin + int(ceil(double($hi - $origin) / $site_step)) * $site_step}]
        } else {
          set x [expr {$origin + int(floor(double($lo - $w - $origin) / $site_step)) * $site_step}]
        }
        set moved 1
        break
      }
    }
    if {!$moved} {
      return $x
    }
  }
  return {}
}

proc row_orient {y} {
  lindex [lindex [dict get $::rows $y] 0] 2
}

proc snap_row {y} {
  global row core
  expr {[$core yMin] + round(double($y - [$core yMin]) / $row) * $row}
}

# ----------------------------------------------------------------------------
# Packing, macro by macro and stage by stage
# ----------------------------------------------------------------------------

# Stages are packed in order outwards from the room kept for hold buffers,
# so each one takes the first free places beyond the one before it. Each
# stage starts one more flop's room out, which keeps the registers between
# the slices and the pins, such as the macro's own read and write
# registers, near the pins. A flop takes the place nearest its line,
# counting a row of offset like its height.
set halo   [ord::microns_to_dbu [expr {$macro_halo + $macro_pin_room}]]
set step   [ord::microns_to_dbu $slice_stage]
set rows_y [lsort -integer [dict keys $rows]]
set sites  [dict create]
set unplaced {}

foreach macro [lsort [dict keys $pin_side]] {
  set side [dict get $pin_side $macro]
  set box  [[$block findInst $macro] getBBox]
  set members [dict filter $target script {name entry} {expr {[lindex $entry 0] eq $macro}}]
  set stages [lsort -integer -unique [lmap entry [dict values $members] {lindex $entry 2}]]
  foreach stage $stages {
    set flops [dict filter $members script {name entry} {expr {[lindex $entry 2] == $stage}}]
    set order [lsort -integer -index 1 [lmap {name entry} $flops {list $name [lindex $entry 1] [lindex $entry 3]}]]
    set start [expr {$halo + ($stage - 1) * $step}]
    foreach item $order {
      lassign $item name along gap
      set inst  [dict get $sliced $name]
      set width [expr {[[$inst getMaster] getWidth] + [ord::microns_to_dbu $gap]}]
      switch $side {
        east  { set x [expr {[$box xMax] + $start}];          set y [snap_row [expr {$along - $row / 2}]] }
        west  { set x [expr {[$box xMin] - $start - $width}]; set y [snap_row [expr {$along - $row / 2}]] }
        north { set x [expr {$along - $width / 2}];           set y [snap_row [expr {[$box yMax] + $start}]] }
        south { set x [expr {$along - $width / 2}];           set y [snap_row [expr {[$box yMin] - $start - $row}]] }
      }
      set best {}
      set best_cost {}
      foreach ty $rows_y {
        set offset [expr {abs($ty - $y)}]
        if {$best_cost ne "" && $offset >= $best_cost} {
          continue
        }
        switch $side {
          east  { set ways {1} }
          west  { set ways {-1} }
          north { set ways [expr {$ty >= $y ? {1 -1} : {}}] }
          south { set ways [expr {$ty <= $y ? {1 -1} : {}}] }
        }
        foreach way $ways {
          set tx [first_free $ty $x $width $way]
          if {$tx eq ""} {
            continue
          }
          set cost [expr {abs($tx - $x) + $offset}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $tx $ty]
            set best_cost $cost
          }
        }
      }
      if {$best eq ""} {
        lappend unplaced $name
        continue
      }
      lassign $best tx ty
      mark_blocked $ty $tx [expr {$tx + $width}]
      dict set sites $name [list $tx $ty $macro $stage]
    }
  }
}

# ----------------------------------------------------------------------------
# Place, fix and record
# ----------------------------------------------------------------------------

set record [open $build/slice_sites.txt w]
puts $record "# register  site_x_um  site_y_um  macro  stage"
dict for {name site} $sites {
  lassign $site x y macro stage
  set inst [dict get $sliced $name]
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts $record [format "%s  %.3f  %.3f  %s  %d" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $macro $stage]
}
close $record

set free [expr {[dict size $sliced] - [dict size $target]}]
puts "slice_place: [dict size $sites] of [dict size $sliced] registers in slices,\
  $free reach no macro, [llength $unplaced] found no room"
foreach name $unplaced {
  puts "  no room: $name"
}
if {[dict size $sites] != [dict size $sliced]} {
  error "slice_place: some sliced registers have no site"
}

# The rest of the logic is placed afresh around the fixed slices. An
# incremental run from the first placement left much of the transform's
# logic north and south of the slice columns, and its long wires into the
# western column overflowed global routing there (run R25).
global_placement -timing_driven -routability_driven -density $place_density

check_macros
check_supplies 0

save_stage slice_place
