# ============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# A scan hop between flops on different leaves of the tree carries the skew
# between them, and most hold buffers of the block sat on such hops. Each
# chain keeps its flops and its ends, and its flops are regrouped so that
# those of one leaf net follow each other, at the place in the chain where
# the leaf was first met. Leaves are compact, so no hop grows much. A
# synchronizer's second stage stays right behind its first. Each hop is
# joined to the flop's own QN net, and buffers that served only the old
# hops are removed.

set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# The flop whose SI, or the scan output, a scan net reaches through
# buffers and inverters
proc scan_reach {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[is_repeater $inst] && [$current getSigType] ne "CLOCK"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return {}
}

# The pin where the way to a scan output leaves the shared logic: from the
# port back through the repeaters that serve it alone. A repeater on the
# way that also drives functional loads stays where it is, since moving
# it would move those loads with it.
proc scan_out_pin {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq "" || ![is_repeater $driver] || $loads != 1} {
      return $pin
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
}

proc join_pin {pin net} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

set report [open $build/clock_tree/scan_chains.txt w]
set hops_before 0
set hops_after 0
set moved_ends 0
set moved_heads 0
set chain 0
while {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {

  # Chain as stitched, each synchronizer pair as one item
  set reach [scan_reach [$in_port getNet]]
  if {[lindex $reach 0] ne "flop"} {
    error "scan_reorder: scan_in\[$chain\] reaches no flop"
  }
  set first_net [[[lindex $reach 1] findITerm SI] getNet]
  set items {}
  while {[lindex $reach 0] eq "flop"} {
    set flop [lindex $reach 1]
    set name [$flop getName]
    if {[string match *stage2_q* $name] && [llength $items] > 0 &&
        [string map {stage2_q stage1_q} $name] eq [[lindex $items end 0] getName]} {
      lset items end [concat [lindex $items end] [list $flop]]
    } else {
      lappend items [list $flop]
    }
    set reach [scan_reach [[$flop findITerm QN] getNet]]
  }
  if {[lindex $reach 0] ne "port" || [[lindex $reach 1] getName] ne "scan_out\[$chain\]"} {
    error "scan_reorder: chain $chain does not end at scan_out\[$chain\]"
  }
  set end_pin [scan_out_pin [lindex $reach 1]]

  # Leaf groups in the order first met
  set groups [dict create]
  set previous ""
  foreach item $items {
    set leaf [[[lindex $item 0] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] $item
    if {$leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }
  # The last flop drives scan_out, which is timed on clk. A chain that
  # ended on a flop of the APB domain would add a crossing to the port, so
  # the last leaf of clk's own tree goes to the end.
  set leaves [dict keys $groups]
  set last_clk ""
  foreach leaf $leaves {
    if {[clock_source [$block findNet $leaf] 1] eq "clk"} {
      set last_clk $leaf
    }
  }
  if {$last_clk eq ""} {
    error "scan_reorder: chain $chain has no flop on the clk tree"
  }
  if {$last_clk ne [lindex $leaves end]} {
    set members [dict get $groups $last_clk]
    dict unset groups $last_clk
    dict set groups $last_clk $members
    incr moved_ends
  }

  # The first flop takes scan_in, whose input delay is counted from clk's
  # registers. A flop of the APB domain there met the crossing's one-period
  # limit in functional mode with the hold buffers of shift mode on the
  # same wire, and missed it by 10 ps (run R29), so the first clk leaf
  # other than the last goes to the head.
  set leaves [dict keys $groups]
  set first_clk ""
  foreach leaf [lrange $leaves 0 end-1] {
    if {[clock_source [$block findNet $leaf] 1] eq "clk"} {
      set first_clk $leaf
      break
    }
  }
  if {$first_clk ne "" && $first_clk ne [lindex $leaves 0]} {
    set head [dict create $first_clk [dict get $groups $first_clk]]
    dict unset groups $first_clk
    set groups [dict merge $head $groups]
    incr moved_heads
  }

  set order {}
  dict for {leaf members} $groups {
    foreach item $members {
      lappend order {*}$item
    }
  }
  incr hops_after [dict size $groups]

  # Stitched anew, each hop on the flop's own QN net
  set net $first_net
  foreach flop $order {
    join_pin [$flop findITerm SI] $net
    set net [[$flop findITerm QN] getNet]
  }
  join_pin $end_pin $net

  puts $report "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  incr chain
}
close $report

# Buffers and inverters left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] eq "CLOCK"} {
      continue
    }
    set loads [llength [$out getBTerms]]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set found 1
    }
  }
}
puts "scan_reorder: $chain chains, $hops_before hops between leaves before and $hops_after after, $moved_ends ends and $moved_heads heads moved to the clk tree, $removed repeaters removed"
