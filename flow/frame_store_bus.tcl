# ============================================================================
# frame_store_bus.tcl
# Top's frame-store bus on the reserved M7 tracks
# ============================================================================

# Reserved tracks, from their obstructions over the die height
proc reserved_track_centres {} {
  set block [ord::get_db_block]
  set m7    [[ord::get_db_tech] findLayer M7]
  set die   [$block getDieArea]
  set tracks {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend tracks [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return $tracks
}

# One net with a wire over the die height on each reserved track. A port on
# the first track gives the bus a connection, since the timer reads no SPEF
# net without one.
proc add_frame_store_bus {tracks} {
  set block [ord::get_db_block]
  set m7    [[ord::get_db_tech] findLayer M7]
  set die   [$block getDieArea]

  set bus [odb::dbNet_create $block frame_store_fill]
  $bus setSigType SIGNAL
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $bus]
  foreach x $tracks {
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [$die yMin]
    $encoder addPoint $x [$die yMax]
  }
  $encoder end

  set port [odb::dbBTerm_create $bus frame_store_fill]
  $port setIoType INPUT
  set pin [odb::dbBPin_create $port]
  set x [lindex $tracks 0]
  set half [expr {[$m7 getWidth] / 2}]
  odb::dbBox_create $pin $m7 [expr {$x - $half}] [expr {[$die yMax] - 2 * $half}] [expr {$x + $half}] [$die yMax]
  $pin setPlacementStatus FIRM
  return $bus
}

# Copy of a SPEF in which every coupling to the bus is taken to ground on
# the victim's node, scaled by factor, and the bus itself is left out. The
# timer has no crosstalk analysis, so this stands for a bus that switches
# against the victim (2) or with it (0), while the block's own couplings
# stay as extracted. A bus node is named by its index or by its port.
# Returns the number of couplings folded.
proc bus_node {node names} {
  foreach name $names {
    if {$node eq $name || [string first "$name:" $node] == 0} {
      return 1
    }
  }
  return 0
}

proc fold_bus_coupling {in_file out_file bus_name factor} {
  set in  [open $in_file]
  set out [open $out_file w]
  set names [list $bus_name]
  set section ""
  set skip 0
  set folded 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*[A-Z]} $line]} {
      set section [lindex [split $line] 0]
      if {$section eq "*D_NET"} {
        set skip [bus_node [lindex [split $line] 1] $names]
      }
    }
    if {$skip} {
      if {$section eq "*END"} {
        set skip 0
      }
      continue
    }

    # Bus name and port
    if {$section eq "*NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line -> index name] && $name eq $bus_name} {
      lappend names $index
      continue
    }
    if {[bus_node [lindex [split $line] 0] $names]} {
      continue
    }

    # Couplings to the bus
    if {$section eq "*CAP" && [string first $bus_name $line] + [string first [lindex $names end] $line] > -2} {
      lassign [regexp -all -inline {\S+} $line] id node1 node2 value
      if {[bus_node $node1 $names] || [bus_node $node2 $names]} {
        if {$value eq ""} {
          error "fold_bus_coupling: unread line '$line'"
        }
        set victim [expr {[bus_node $node1 $names] ? $node2 : $node1}]
        set line "$id $victim [expr {$value * $factor}]"
        incr folded
      }
    }
    puts $out $line
  }
  close $in
  close $out
  return $folded
}
