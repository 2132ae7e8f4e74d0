# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

# Run in OpenROAD: openroad -exit scripts/check_floorplan.tcl, with
# CHECK_DEF (a placed DEF), CHECK_NETLIST (the synthesized netlist) and
# PLATFORM_DIR set. Every check prints PASS or FAIL; any FAIL, or a check
# that cannot run, ends the script with an error. CHECK_FAULTS may name a
# script that damages the layout before the checks, to see them fail.

set here [file dirname [info script]]
source [file join $here .. flow settings views.tcl]
source [file join $here .. flow settings floorplan.tcl]
source [file join $here .. flow settings power_grid.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
  source $::env(CHECK_FAULTS)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set failed {}

# The core is what the rows cover, as a DEF gives it
set core_box {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$core_box eq ""} {
    set core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $core_box lx ly ux uy
    set core_box [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                       [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
  }
}
set core [odb::new_Rect {*}$core_box]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  puts "FAIL $name"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
  if {[llength $problems] > 10} {
    puts "  ... and [expr {[llength $problems] - 10}] more"
  }
  lappend ::failed $name
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

proc pin_side {inst} {
  dict get {R0 west MX west MY east R180 east R90 south MXR90 south R270 north MYR90 north} [$inst getOrient]
}

# ----------------------------------------------------------------------------
# Outline and starting utilization
# ----------------------------------------------------------------------------

# The synthesized netlist gives the area that the outline was sized for
set cell_area 0.0
set macro_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $netlist

set problems {}
set die_w  [um [expr {[$die xMax] - [$die xMin]}]]
set die_h  [um [expr {[$die yMax] - [$die yMin]}]]
set core_w [um [expr {[$core xMax] - [$core xMin]}]]
set core_h [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$die_w / $die_h}]
set start  [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "  die %.3f x %.3f um, aspect %.4f, start utilization %.4f" $die_w $die_h $aspect $start]
if {$cell_area == 0.0 || $macro_area == 0.0} {
  lappend problems "no cells or macros found in the netlist"
}
if {abs($aspect - $aspect_ratio) > 0.005 * $aspect_ratio} {
  lappend problems [format "aspect %.4f, not %.2f" $aspect $aspect_ratio]
}
if {abs($die_w - $die_width) > 0.001 || abs($die_h - $die_height) > 0.001} {
  lappend problems [format "die %.3f x %.3f um, not the frozen %.3f x %.3f" $die_w $die_h $die_width $die_height]
}
if {abs($start - $start_utilization) > 0.005} {
  lappend problems [format "start utilization %.4f, not %.2f" $start $start_utilization]
}
verdict outline $problems

# ----------------------------------------------------------------------------
# Macro keep-outs
# ----------------------------------------------------------------------------

# No row reaches into the ring around a macro, and no fixed cell lies in it.
# Movable cells are checked too once CHECK_LEGAL says they are legalized.
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  lappend problems "expected 10 macros, found [llength $macros]"
}

proc in_ring {box macro} {
  set keep [$macro getBBox]
  set halo $::halo
  expr {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]}
}

foreach row [$block getRows] {
  foreach macro $macros {
    if {[in_ring [$row getBBox] $macro]} {
      lappend problems "row [$row getName] reaches within $macro_halo um of [$macro getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[is_macro $inst] || ![$inst isPlaced] || (!$legal && ![$inst isFixed])} {
    continue
  }
  foreach macro $macros {
    if {[in_ring [$inst getBBox] $macro]} {
      lappend problems "[$inst getName] lies within $macro_halo um of [$macro getName]"
    }
  }
}
verdict keepouts $problems

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# The pins of each macro face the cells that its data pins connect to. The
# kit's SRAM pins are reached only along horizontal M4 tracks, so every
# macro stands upright with its pins west or east, and its pins lie on the
# M4 track grid.
set problems {}
foreach macro $macros {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {![regexp {^(rd_out|wd_in)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} {
        continue
      }
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set box  [$macro getBBox]
  set side [pin_side $macro]
  if {$count == 0} {
    lappend problems "[$macro getName] has no connected data pins"
    continue
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  set toward [dict get [list west [expr {-$dx}] east $dx south [expr {-$dy}] north $dy] $side]
  if {$toward <= 0} {
    lappend problems "[$macro getName] has its pins $side, away from its logic"
  }
  if {$side ni {west east}} {
    lappend problems "[$macro getName] has its pins $side, off the M4 tracks"
  }
  if {[$box yMin] % round($m4_track_pitch * $dbu) != 0} {
    lappend problems "[$macro getName] stands off the M4 track grid"
  }
}
verdict orientation $problems

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set problems {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    coef_*  { set want west }
    smp_*   { set want east }
    lb_*    { set want north }
    default { set want south }
  }
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {$want ni $edges} {
    lappend problems "$name is on [expr {$edges eq {} ? {no edge} : $edges}], not $want"
  }
  incr placed_pins
}
if {$placed_pins == 0} {
  lappend problems "no signal pins"
}
verdict pin_sides $problems

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a net through buffers and inverters and returns the pins it
# reaches on other cells
proc reached_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend found $iterm
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found $bterm
        }
      }
    }
    set nets $next
  }
  return $found
}

set problems {}
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
if {$plain > 0} {
  lappend problems "$plain flops are not scan flops"
}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended ""
  while {$ended eq ""} {
    set si {}
    foreach pin [reached_pins $net] {
      if {[string match *dbBTerm* $pin]} {
        if {[string match scan_out* [$pin getName]]} {
          set ended [$pin getName]
        }
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        lappend si $pin
      }
    }
    if {$ended ne ""} {
      break
    }
    if {[llength $si] != 1} {
      lappend problems "chain $chain forks or stops after $length flops"
      break
    }
    set flop [[lindex $si 0] getInst]
    if {[dict get $scan_flops [$flop getName]] != 0} {
      lappend problems "[$flop getName] is in two chains"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $ended"
  }
  lappend lengths $length
}
set stranded [llength [dict keys [dict filter $scan_flops value 0]]]
if {$stranded > 0} {
  lappend problems "$stranded scan flops are in no chain"
}
if {[llength $lengths] == $scan_chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  puts "  chains of $shortest to $longest flops"
  if {$longest - $shortest > 1} {
    lappend problems "chains differ by [expr {$longest - $shortest}] flops"
  }
}
verdict scan_chains $problems

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signal pins and layers lie in M2 to M7 of the flow's settings, and supply
# straps only on M8 and M9. Below them are M1 rails and the landings of via
# stacks, which are under a micron in both directions.
set problems {}
if {$signal_layers ne "M2-M7"} {
  lappend problems "signal layers are $signal_layers, not M2-M7"
}
set lowest  [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
set rail [expr {round($rail_width * $dbu)}]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer  [[$sbox getTechLayer] getName]
      set narrow [expr {min([$sbox getDX], [$sbox getDY])}]
      set long   [expr {max([$sbox getDX], [$sbox getDY])}]
      if {$layer in {M8 M9} || ($layer eq "M1" && $narrow <= $rail) || $long < $dbu} {
        continue
      }
      lappend problems "[$net getName] has a strap on $layer at ([um [$sbox xMin]], [um [$sbox yMin]])"
    }
  }
}
verdict routing_layers $problems

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------

# No M7 shape of the block, wire, via landing or pin, comes within one
# spacing of a reserved track, each of which is obstructed over the die
set problems {}
set m7      [$tech findLayer M7]
set width   [$m7 getWidth]
set spacing [$m7 getSpacing]
set pitch   [expr {round(0.064 * $dbu)}]
set first   [expr {round(0.016 * $dbu)}]
set period  [expr {$pitch * $m7_reserved_every}]
set origin  [expr {$first + $m7_reserved_phase * $pitch}]

proc on_reserved {lo hi} {
  global origin period width spacing
  set reach [expr {$width / 2 + $spacing}]
  set k [expr {int(floor(double($lo - $origin - $reach) / $period))}]
  for {} {$origin + $k * $period - $reach < $hi} {incr k} {
    set centre [expr {$origin + $k * $period}]
    if {$centre - $reach < $hi && $lo < $centre + $reach} {
      return 1
    }
  }
  return 0
}

# M7 boxes of one routed shape, as {x_lo x_hi y}. A via's boxes are relative
# to its origin, which lies off the shape's box by the lowest box corner.
proc shape_m7_boxes {shape} {
  if {![$shape isVia]} {
    if {[[$shape getTechLayer] getName] eq "M7"} {
      return [list [list [$shape xMin] [$shape xMax] [$shape yMin]]]
    }
    return {}
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set boxes [$via getBoxes]
  set low_x {}
  set low_y {}
  foreach box $boxes {
    if {$low_x eq "" || [$box xMin] < $low_x} {
      set low_x [$box xMin]
    }
    if {$low_y eq "" || [$box yMin] < $low_y} {
      set low_y [$box yMin]
    }
  }
  set origin_x [expr {[$shape xMin] - $low_x}]
  set origin_y [expr {[$shape yMin] - $low_y}]
  set result {}
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      lappend result [list [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}] \
        [expr {$origin_y + [$box yMin]}]]
    }
  }
  return $result
}

set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set m7_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] vx vy
        set via [$sbox getBlockVia]
        set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$sbox getTechVia] getBoxes]}]
        foreach box $boxes {
          if {[[$box getTechLayer] getName] eq "M7"} {
            lappend m7_shapes [list [$net getName] [expr {$vx + [$box xMin]}] [expr {$vx + [$box xMax]}] $vy]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
        lappend m7_shapes [list [$net getName] [$sbox xMin] [$sbox xMax] [$sbox yMin]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        foreach box [shape_m7_boxes [$path_shape cget -shape]] {
          lappend m7_shapes [concat [list [$net getName]] $box]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend m7_shapes [list [$bterm getName] [$box xMin] [$box xMax] [$box yMin]]
      }
    }
  }
}
foreach shape $m7_shapes {
  lassign $shape owner lo hi y
  if {[on_reserved $lo $hi]} {
    lappend problems "$owner has M7 metal on a reserved track at ([um $lo], [um $y])"
  }
}

# Every reserved track is obstructed from the bottom of the die to the top,
# and no M7 obstruction reaches a free track
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box getDX] > $width || ($centre - $origin) % $period != 0} {
    lappend problems "an M7 obstruction at ([um [$box xMin]], [um [$box yMin]]) reaches beyond its reserved track"
  } elseif {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set covered $centre 1
  }
}
set missing 0
for {set x $origin} {$x + $width / 2 <= [$die xMax]} {incr x $period} {
  if {![dict exists $covered $x]} {
    incr missing
  }
}
if {$missing > 0} {
  lappend problems "$missing reserved tracks have no obstruction"
}
puts "  [llength $m7_shapes] M7 shapes checked, [dict size $covered] reserved tracks obstructed"
verdict reserved_tracks $problems

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# SLVT cells make at most slvt_limit of the standard cells, LVT the rest
set problems {}
set cells 0
set slvt  0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  switch -glob [$master getName] {
    *_SL    { incr slvt }
    *_L     { }
    default { lappend other [$master getName] }
  }
}
set share [expr {$cells > 0 ? double($slvt) / $cells : 1.0}]
puts [format "  %d cells, %.1f%% SLVT" $cells [expr {100.0 * $share}]]
if {$share > $slvt_limit} {
  lappend problems [format "SLVT is %.1f%% of the cells, over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
}
foreach master [lsort -unique $other] {
  lappend problems "$master is neither LVT nor SLVT"
}
verdict vt_mix $problems

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failed] > 0} {
  error "check_floorplan: failed [join $failed {, }]"
}
puts "check_floorplan: all checks pass"
