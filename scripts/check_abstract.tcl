# ============================================================================
# check_abstract.tcl
# Reserved M7 tracks open in the block abstract
# ============================================================================

# Runs in OpenROAD with ABSTRACT_LEF set. The reserved tracks are derived
# from the track rule and the abstract's own width, not from the layout, so
# a database that lost its obstructions cannot hide a blocked track. A
# track is open when no M7 shape of the macro, obstruction or pin, comes
# within one spacing of a wire on it. Any FAIL ends the run with an error.

set here [file dirname [info script]]
source [file join $here .. flow settings views.tcl]
source [file join $here check_procs.tcl]

set lef_file [setting ABSTRACT_LEF ""]
set failed   0

if {$lef_file eq "" || ![file readable $lef_file]} {
  error "check_abstract: cannot read abstract '$lef_file'"
}

read_lef $tech_lef
read_lef $lef_file

set db     [ord::get_db]
set tech   [$db getTech]
set dbu    [$tech getDbUnitsPerMicron]
set m7     [$tech findLayer M7]
set master [$db findMaster ipred]
if {$master eq "NULL"} {
  error "check_abstract: $lef_file has no macro ipred"
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

set width   [$m7 getWidth]
set spacing [$m7 getSpacing]
set pitch   [expr {round(0.064 * $dbu)}]
set first   [expr {round(0.016 * $dbu)}]
set period  [expr {$pitch * $m7_reserved_every}]
set reach   [expr {$width / 2 + $spacing}]

set tracks {}
for {set x [expr {$first + $m7_reserved_phase * $pitch}]} {$x + $width / 2 <= [$master getWidth]} {incr x $period} {
  lappend tracks $x
}
verdict [expr {[llength $tracks] > 0}] \
  "reserved M7 tracks over the abstract's width of [um [$master getWidth]] um: [llength $tracks]"

# ----------------------------------------------------------------------------
# M7 shapes of the macro
# ----------------------------------------------------------------------------

set shapes {}
set obstructions 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m7} {
    lappend shapes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr obstructions
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m7} {
        lappend shapes [list "pin [$mterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# The block routes signals on M7, so an abstract without any M7 obstruction
# has lost the block's own wires and would let the top route over them
verdict [expr {$obstructions > 0}] "M7 obstructions in the abstract: $obstructions"

# ----------------------------------------------------------------------------
# Blocked tracks
# ----------------------------------------------------------------------------

set blocked [dict create]
foreach shape $shapes {
  lassign $shape kind x_lo y_lo x_hi y_hi
  set k [expr {max(0, int(floor(double($x_lo - $reach - [lindex $tracks 0]) / $period)))}]
  for {} {$k < [llength $tracks]} {incr k} {
    set centre [lindex $tracks $k]
    if {$centre - $reach >= $x_hi} {
      break
    }
    if {$x_lo < $centre + $reach && ![dict exists $blocked $centre]} {
      dict set blocked $centre "$kind at ([um $x_lo], [um $y_lo]) to ([um $x_hi], [um $y_hi])"
    }
  }
}

set open [expr {[llength $tracks] - [dict size $blocked]}]
verdict [expr {[dict size $blocked] == 0}] "reserved M7 tracks left open: $open of [llength $tracks]"
set shown 0
dict for {centre shape} $blocked {
  if {[incr shown] > 5} {
    puts "  and [expr {[dict size $blocked] - 5}] more"
    break
  }
  puts "  track at x = [um $centre] um blocked by the $shape"
}

if {$failed > 0} {
  error "check_abstract: $failed checks failed"
}
