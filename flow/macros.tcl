# ============================================================================
# macros.tcl
# Macro placement from the data flow
# ============================================================================

# Every fakeram has its pins on the west edge of its master. R0 keeps them
# west, MY turns them east, R90 south and R270 north.

proc macros_matching {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc expect_macros {insts count what} {
  if {[llength $insts] != $count} {
    error "macros: expected $count $what, found [llength $insts]"
  }
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Places a macro with its lower left corner at x y. A turned macro is moved
# west by under one reserved-track period, so that its vertical supply pins
# and the via stacks on them fall between the reserved M7 tracks.
proc place_at {inst x y orientation} {
  if {$orientation in {R90 R270}} {
    set x [expr {$x + [reserved_track_shift $inst $x $orientation]}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

proc reserved_track_shift {inst x orientation} {
  global m7_reserved_phase m7_reserved_every
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
      }
    }
  }
  set first [lindex [lsort -real $pin_y] 0]
  if {$orientation eq "R90"} {
    set pin_x [expr {$x + $height - $first}]
  } else {
    set pin_x [expr {$x + $first}]
  }
  set period [expr {0.064 * $m7_reserved_every}]
  set target [expr {0.016 + 0.064 * $m7_reserved_phase + $period / 2.0}]
  set shift  [expr {fmod($target - $pin_x, $period)}]
  if {$shift > 0} {
    set shift [expr {$shift - $period}]
  }
  return [format %.3f $shift]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_cy [expr {($core_ly + $core_uy) / 2.0}]

# ----------------------------------------------------------------------------
# Transpose buffer, west third
# ----------------------------------------------------------------------------

# Two columns of two, pins facing each other across the transform's bit
# slices. The channel is wide enough for the transform's sliced registers
# to fill the given share of it beside the columns. The coefficient
# registers keep a band along the west edge.
set xpose [macros_matching fakeram7_128x64 *xpose*]
expect_macros $xpose 4 "transpose macros"
lassign [master_size [lindex $xpose 0]] xpose_w xpose_h

set sliced 0
foreach inst [$block getInsts] {
  if {[string match $xpose_slices [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    incr sliced
  }
}
set column_h [expr {2 * $xpose_h + $xpose_gap}]
set channel  [expr {$sliced * $slice_flop_area / ($column_h * $slice_fill) + 2 * ($macro_halo + $macro_pin_room)}]
set channel  [expr {max($xpose_channel, ceil($channel / $site_width) * $site_width)}]
puts [format "macros: %d transform slice flops, channel %.2f um" $sliced $channel]

set west_x  [expr {$core_lx + $coef_band}]
set east_x  [expr {$west_x + $xpose_w + $channel}]
set lower_y [expr {$core_cy - $xpose_gap / 2.0 - $xpose_h}]
set upper_y [expr {$core_cy + $xpose_gap / 2.0}]

place_at [lindex $xpose 0] $west_x $upper_y MY
place_at [lindex $xpose 1] $west_x $lower_y MY
place_at [lindex $xpose 2] $east_x $upper_y R0
place_at [lindex $xpose 3] $east_x $lower_y R0

# ----------------------------------------------------------------------------
# Reconstruction banks, east
# ----------------------------------------------------------------------------

# Two along the north edge and two along the south edge, pins facing the
# middle band that holds the adders and the output logic
set banks [macros_matching fakeram_256x64 *rbank*]
expect_macros $banks 4 "reconstruction banks"
lassign [master_size [lindex $banks 0]] bank_w bank_h

set bank_east_x [expr {$core_ux - $bank_h}]
set bank_west_x [expr {$bank_east_x - $bank_gap - $bank_h}]
set bank_north_y [expr {$core_uy - $bank_w}]

place_at [lindex $banks 0] $bank_west_x $bank_north_y R90
place_at [lindex $banks 1] $bank_east_x $bank_north_y R90
place_at [lindex $banks 2] $bank_west_x $core_ly R270
place_at [lindex $banks 3] $bank_east_x $core_ly R270

# ----------------------------------------------------------------------------
# Template lines, north centre
# ----------------------------------------------------------------------------

# At the north edge, centred on the die where the banks leave room, else
# against the banks, pins facing south into the reference array. A row
# piece left between them and the banks must be long enough for its taps.
set above [macros_matching fakeram7_128x64 *tmpl_above*]
set left  [macros_matching fakeram7_128x64 *tmpl_left*]
expect_macros $above 1 "above-template macro"
expect_macros $left  1 "left-template macro"
lassign [master_size $above] template_w template_h

set pair_w  [expr {2 * $template_h + $template_gap}]
set centred [expr {($core_lx + $core_ux - $pair_w) / 2.0}]
set against [expr {$bank_west_x - $template_to_banks - $pair_w}]
if {$centred + $pair_w + 2 * $macro_halo + $row_piece_min <= $bank_west_x} {
  set above_x $centred
} else {
  set above_x $against
}
set above_x [expr {round($above_x / $site_width) * $site_width}]
set left_x  [expr {$above_x + $template_h + $template_gap}]
set template_north_y [expr {$core_uy - $template_w}]

place_at $above $above_x $template_north_y R90
place_at $left  $left_x  $template_north_y R90

# ----------------------------------------------------------------------------
# Room in front of the pins
# ----------------------------------------------------------------------------

foreach inst [concat $xpose $banks $above $left] {
  set box [$inst getBBox]
  set lx [microns [$box xMin]]
  set ly [microns [$box yMin]]
  set ux [microns [$box xMax]]
  set uy [microns [$box yMax]]
  set near $macro_halo
  set far  [expr {$macro_halo + $macro_pin_room}]
  switch [$inst getOrient] {
    R0   { set room [list [expr {$lx - $far}] $ly [expr {$lx - $near}] $uy] }
    MY   { set room [list [expr {$ux + $near}] $ly [expr {$ux + $far}] $uy] }
    R90  { set room [list $lx [expr {$ly - $far}] $ux [expr {$ly - $near}]] }
    R270 { set room [list $lx [expr {$uy + $near}] $ux [expr {$uy + $far}]] }
  }
  create_blockage -region $room -soft
}
