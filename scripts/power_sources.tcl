# ============================================================================
# power_sources.tcl
# Supply feed points under the top's bumps
# ============================================================================

# Run in OpenROAD with SOURCES_DEF (a stage's DEF), SOURCES_OUT and
# PLATFORM_DIR set. The top feeds the block from bumps of 16 um on a 50 um
# checkerboard, VDD and VSS alternating, the first at (25, 25) um. Each
# bump becomes feed points on the M9 straps of its net under it, one at its
# centre line and one at each of its edges. A bump whose pad reaches over
# the block's edge feeds the straps under the part inside, so the edge
# rows and columns count wherever the pad overlaps the die, not only where
# its centre lies inside. The output is a TOML file that the sign-off
# configuration includes.

set here [file dirname [info script]]
source [file join $here .. flow settings views.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SOURCES_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

set bump_pitch 50.0
set bump_size  16.0
set first      25.0

# Centres of the M9 straps of each net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" && [$sbox getDY] > [$sbox getDX]} {
        lappend straps($net) [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  if {[llength $straps($net)] == 0} {
    error "power_sources: $net has no M9 straps"
  }
}

set points(VDD) {}
set points(VSS) {}
set column 0
set reach [expr {$bump_size / 2}]
for {set x $first} {$x - $reach < $die_w} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $first} {$y - $reach < $die_h} {set y [expr {$y + $bump_pitch}]} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach strap $straps($net) {
      if {abs($strap - $x) > $reach} {
        continue
      }
      foreach dy [list [expr {-$reach}] 0 $reach] {
        set py [expr {min(max($y + $dy, 0.0), $die_h)}]
        set point [format {["M9", %.3f, %.3f]} $strap $py]
        if {$point ni $points($net)} {
          lappend points($net) $point
        }
      }
    }
    incr row
  }
  incr column
}

set out [open $::env(SOURCES_OUT) w]
puts $out "# =============================================================================="
puts $out "# [file tail $::env(SOURCES_OUT)]"
puts $out "# Supply feed points, written by scripts/power_sources.tcl"
puts $out "# =============================================================================="
puts $out ""
puts $out "# Generated from the floorplan's M9 straps; make power_sources writes it anew"
puts $out "# when the outline or the grid changes."
puts $out ""
puts $out "\[power\]"
foreach net {VDD VSS} {
  if {[llength $points($net)] == 0} {
    error "power_sources: no bump of $net meets a strap"
  }
  puts $out "sources.$net = \["
  foreach point $points($net) {
    puts $out "  $point,"
  }
  puts $out "\]"
}
close $out
puts "power_sources: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points"
