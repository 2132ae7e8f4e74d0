# ============================================================================
# faults.tcl
# One fault for each floorplan and scan check
# ============================================================================

# Sourced by scripts/check_floorplan.tcl after the DEF is read, with
# CHECK_FAULTS naming this file. Every check must then fail.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

# outline: the top eight rows go, so the core holds the cells at a higher
# utilization than the outline was sized for
set rows [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= [lindex $rows end-7]} {
    odb::dbRow_destroy $row
  }
}

# keepouts: a tap cell is moved against the first macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [$macro xMax] [$macro yMin]
    $inst setPlacementStatus FIRM
    break
  }
}

# orientation: a north bank is turned to face the middle band, in the same
# place
foreach inst [$block getInsts] {
  if {[string match *rbank* [$inst getName]] && [[$inst getBBox] yMin] > [$die yMax] / 2} {
    set before [$inst getBBox]
    set x [$before xMin]
    set y [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    set after [$inst getBBox]
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $x - [$after xMin]}] [expr {$ly + $y - [$after yMin]}]
    $inst setPlacementStatus FIRM
    break
  }
}

# pin_sides: a coefficient pin is moved to the east edge
set bterm [$block findBTerm "coef_data\[0\]"]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set width [$box getDX]
    set layer [$box getTechLayer]
    set y [$box yMin]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $width}]
$bpin setPlacementStatus PLACED

# scan_chains: the scan input of the flop after scan_in[0] is cut
set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal]} {
        set net [$out getNet]
      }
    }
    break
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    break
  }
}

# vt_mix: every inverter becomes SLVT
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match INV*_ASAP7_75t_L $name] || [string match BUF*_ASAP7_75t_L $name] ||
      [string match NAND*_ASAP7_75t_L $name] || [string match NOR*_ASAP7_75t_L $name]} {
    $inst swapMaster [$db findMaster [string range $name 0 end-1]SL]
    incr swapped
  }
}

# routing_layers and reserved_tracks: a VDD strap on M7 over the first
# reserved track
set vdd   [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
set m7    [$tech findLayer M7]
set x     [expr {round(0.016 * $dbu)}]
odb::dbSBox_create $swire $m7 [expr {$x - 16}] [$die yMin] [expr {$x + 16}] [$die yMax] STRIPE

# reserved_tracks, routed: a signal wire on M7 along the second reserved
# track, which the check must name apart from the strap
set net [$block findNet scan_en]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m7 ROUTED
set x [expr {$x + $m7_reserved_every * round(0.064 * $dbu)}]
$encoder addPoint $x [expr {[$die yMin] + 2 * $dbu}]
$encoder addPoint $x [expr {[$die yMin] + 6 * $dbu}]
$encoder end
