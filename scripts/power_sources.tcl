# ============================================================================
# power_sources.tcl
# Supply feed points under the top's bumps
# ============================================================================

# Run in OpenROAD with SOURCES_DEF (a stage's DEF), SOURCES_OUT and
# PLATFORM_DIR set. The top feeds the block from bumps of 16 um on a 50 um
# checkerboard, VDD and VSS alternating, the first VDD bump at (25, 25) um.
# Each bump becomes feed points on the M9 straps of its net under it, one
# at its centre line and one at each of its edges. A bump whose pad
# reaches over the block's edge feeds the straps under the part inside, so
# the edge rows and columns count wherever the pad overlaps the die, not
# only where its centre lies inside. The output is a TOML file that the
# sign-off configuration includes.
#
# SOURCES_SHIFT_X and SOURCES_SHIFT_Y move the grid against the block (um,
# default 0), and SOURCES_SWAP=1 exchanges VDD and VSS, so that other
# placements of the block under the bumps can be judged.

set here [file dirname [info script]]
source [file join $here .. flow settings views.tcl]
source [file join $here check_procs.tcl]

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
set shift_x    [expr {double([setting SOURCES_SHIFT_X 0])}]
set shift_y    [expr {double([setting SOURCES_SHIFT_Y 0])}]
set swap       [setting SOURCES_SWAP 0]
if {$swap ni {0 1}} {
  error "power_sources: SOURCES_SWAP is $swap, not 0 or 1"
}
set first_x    [expr {25.0 + $shift_x}]
set first_y    [expr {25.0 + $shift_y}]
set reach      [expr {$bump_size / 2}]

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

# Bump indices from the first column and row whose pads reach the die. A
# bump's net follows its indices from the first VDD bump, so a shift keeps
# the checkerboard.
set column_lo [expr {int(floor((-$reach - $first_x) / $bump_pitch)) + 1}]
set row_lo    [expr {int(floor((-$reach - $first_y) / $bump_pitch)) + 1}]
set points(VDD) {}
set points(VSS) {}
for {set column $column_lo} {$first_x + $column * $bump_pitch - $reach < $die_w} {incr column} {
  set x [expr {$first_x + $column * $bump_pitch}]
  for {set row $row_lo} {$first_y + $row * $bump_pitch - $reach < $die_h} {incr row} {
    set y [expr {$first_y + $row * $bump_pitch}]
    set net [expr {($column + $row + $swap) % 2 == 0 ? "VDD" : "VSS"}]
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
  }
}

set out [open $::env(SOURCES_OUT) w]
puts $out "# =============================================================================="
puts $out "# [file tail $::env(SOURCES_OUT)]"
puts $out "# Supply feed points, written by scripts/power_sources.tcl"
puts $out "# =============================================================================="
puts $out ""
set vdd_bump [format {(%.3f, %.3f)} [expr {$first_x + $swap * $bump_pitch}] $first_y]
puts $out "# Generated from the M9 straps of [file tail $::env(SOURCES_DEF)], for bumps of $bump_size um"
puts $out "# on a $bump_pitch um checkerboard with a VDD bump at $vdd_bump um."
puts $out "# make signoff writes it anew before each run."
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
