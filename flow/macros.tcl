# ============================================================================
# macros.tcl
# Macro placement from the data flow
# ============================================================================

# Every fakeram has its data pins on the west edge of its master, as small
# M4 squares inside an M4 obstruction over the whole macro, so a pin can be
# reached only by a horizontal M4 track. The macros therefore stand upright,
# R0 with the pins west or MY with the pins east, and each one sits on a
# multiple of the M4 track pitch, which puts every pin on a track.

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

# Lower left corner at x and at y rounded to the M4 track pitch, kept
# inside the core
proc place_at {inst x y orientation} {
  global m4_track_pitch core_ly core_uy
  set height [lindex [master_size $inst] 1]
  set y [expr {round($y / $m4_track_pitch) * $m4_track_pitch}]
  if {$y < $core_ly} {
    set y [expr {$y + $m4_track_pitch}]
  }
  if {$y + $height > $core_uy} {
    set y [expr {$y - $m4_track_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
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

# A pair at the north edge and a pair at the south edge, all with their
# pins west, towards the middle band between the pairs that holds the
# adders and the output logic. The channel between the two banks of a pair
# holds the port registers of the east one.
#
# The south pair stands bank_south_lift above the core edge. No M8 strap
# crosses a macro edge, so a bank is fed only down the M9 straps over it.
# Flush with the edge, the south-east bank, far from the VDD bumps, drew
# its whole current from the north and dropped 2.01% (run R14). The rows
# below the pair carry M8 under both banks and feed them from the south
# as well.
set banks [macros_matching fakeram_256x64 *rbank*]
expect_macros $banks 4 "reconstruction banks"
lassign [master_size [lindex $banks 0]] bank_w bank_h

set bank_east_x  [expr {$core_ux - $bank_w}]
set bank_west_x  [expr {$bank_east_x - $bank_channel - $bank_w}]
set bank_north_y [expr {$core_uy - $bank_h}]

place_at [lindex $banks 0] $bank_west_x $bank_north_y R0
place_at [lindex $banks 1] $bank_east_x $bank_north_y R0
place_at [lindex $banks 2] $bank_west_x [expr {$core_ly + $bank_south_lift}] R0
place_at [lindex $banks 3] $bank_east_x [expr {$core_ly + $bank_south_lift}] R0

# ----------------------------------------------------------------------------
# Template lines, north centre
# ----------------------------------------------------------------------------

# At the north edge, centred on the die where the banks leave room, else
# against the banks, with a channel between them above the reference array.
# Both face east: the left-template macro's read data feeds the reference
# array's multiplexers east of it, and facing west it sent those wires over
# or around the macro (the floorplan check's orientation step, run R12). A
# row piece left between them and the banks must be long enough for its
# taps.
set above [macros_matching fakeram7_128x64 *tmpl_above*]
set left  [macros_matching fakeram7_128x64 *tmpl_left*]
expect_macros $above 1 "above-template macro"
expect_macros $left  1 "left-template macro"
lassign [master_size $above] template_w template_h

set pair_w  [expr {2 * $template_w + $template_channel}]
set centred [expr {($core_lx + $core_ux - $pair_w) / 2.0}]
set against [expr {$bank_west_x - $template_to_banks - $pair_w}]
if {$centred + $pair_w + 2 * $macro_halo + $row_piece_min <= $bank_west_x} {
  set above_x $centred
} else {
  set above_x $against
}
set above_x [expr {round($above_x / $site_width) * $site_width}]
set left_x  [expr {$above_x + $template_w + $template_channel}]
set template_north_y [expr {$core_uy - $template_h}]

place_at $above $above_x $template_north_y MY
place_at $left  $left_x  $template_north_y MY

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
  }
  create_blockage -region $room -soft
}
