# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

# The flops are cut by x into as many stripes as chains, each stripe holding
# the same number within one. A chain runs north through the west half of
# its stripe and back south through the east half, so that it starts and
# ends at its pins on the south edge. Each synchronizer's first stage is
# followed at once by its second, so that its output feeds nothing else.
# The kit's scan flop has QN only, so the shifted data inverts at each flop.

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]

# Scan flops, with each synchronizer pair kept as one item
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set items {}
set taken {}
foreach name [lsort -dictionary [dict keys $flops]] {
  if {[dict exists $taken $name]} {
    continue
  }
  set members [list [dict get $flops $name]]
  if {[string match *stage1_q* $name]} {
    set second [string map {stage1_q stage2_q} $name]
    if {![dict exists $flops $second]} {
      error "scan_stitch: $name has no second stage"
    }
    lappend members [dict get $flops $second]
    dict set taken $second 1
  }
  if {[string match *stage2_q* $name] && [dict exists $flops [string map {stage2_q stage1_q} $name]]} {
    continue
  }
  dict set taken $name 1
  lassign [centre_of [lindex $members 0]] x y
  lappend items [list $x $y $members]
}

# Stripe sizes of q or q + 1 flops, never cutting a pair. A stripe closes
# at q flops as soon as the flops left still fit the chains left.
set total [dict size $flops]
set q [expr {$total / $scan_chain_count}]
set items [lsort -integer -index 0 $items]
set stripes {}
set stripe {}
set count 0
set placed 0
set chain 0
foreach item $items {
  set size [llength [lindex $item 2]]
  if {$chain < $scan_chain_count - 1 && $count >= $q} {
    set remaining [expr {$total - $placed - $count}]
    set left [expr {$scan_chain_count - $chain - 1}]
    if {($remaining >= $left * $q && $remaining <= $left * ($q + 1)) || $count + $size > $q + 1} {
      lappend stripes $stripe
      incr placed $count
      set stripe {}
      set count 0
      incr chain
    }
  }
  lappend stripe $item
  incr count $size
}
lappend stripes $stripe

# Order within each stripe and connect
proc connect_iterm {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set report [open $build/scan_chains.txt w]
set lengths {}
set chain 0
foreach stripe $stripes {
  set xs [lsort -integer [lmap item $stripe {lindex $item 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach item $stripe {
    if {[lindex $item 0] < $middle} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  set order [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]
  set chain_flops {}
  foreach item $order {
    lappend chain_flops {*}[lindex $item 2]
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  foreach flop $chain_flops {
    connect_iterm $flop SI $in_net
    set in_net [[$flop findITerm QN] getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $in_net
    }
  }

  # The RTL ties each scan output low; the last flop takes its place
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$out_port getNet]
  set drivers  {}
  foreach iterm [$old_net getITerms] {
    lappend drivers [$iterm getInst]
    $iterm disconnect
  }
  $out_port disconnect
  $out_port connect $in_net
  odb::dbNet_destroy $old_net
  foreach driver $drivers {
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] was driven by [$driver getName]"
    }
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }

  puts $report "chain $chain [llength $chain_flops] scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $chain_flops {
    puts $report "  [$flop getName]"
  }
  lappend lengths [llength $chain_flops]
  incr chain
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $chain chains of $shortest to $longest flops"
if {$chain != $scan_chain_count || $longest - $shortest > 1} {
  error "scan_stitch: chains are not balanced"
}
