# ============================================================================
# reserved_tracks.tcl
# M7 tracks kept for the frame-store bus
# ============================================================================

# Every third M7 track belongs to the top's frame-store bus. The reserved
# tracks are taken out of the M7 track grid before the power grid, whose
# via stacks then land on the free tracks. After the grid each reserved
# track gets a wire-wide obstruction over the whole die height, so that
# neither router uses it. The abstract must drop these obstructions to
# leave the tracks open.

set block  [ord::get_db_block]
set die    [$block getDieArea]
set tech   [ord::get_db_tech]
set m7     [$tech findLayer M7]
set pitch  [ord::microns_to_dbu 0.064]
set first  [ord::microns_to_dbu 0.016]
set half   [expr {[$m7 getWidth] / 2}]
set period [expr {$pitch * $m7_reserved_every}]

# Free tracks: the two of each period after the reserved one
set grid [$block findTrackGrid $m7]
if {$grid ne "NULL"} {
  odb::dbTrackGrid_destroy $grid
}
set grid [odb::dbTrackGrid_create $block $m7]
for {set step 1} {$step < $m7_reserved_every} {incr step} {
  set origin [expr {$first + ($m7_reserved_phase + $step) * $pitch}]
  set count  [expr {([$die xMax] - $origin) / $period + 1}]
  $grid addGridPatternX $origin $count $period
}
set origin [expr {$first + $m7_reserved_phase * $pitch}]
$grid addGridPatternY $origin [expr {([$die yMax] - $origin) / $pitch + 1}] $pitch

proc obstruct_reserved_tracks {} {
  global m7_reserved_phase m7_reserved_every
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set m7     [[ord::get_db_tech] findLayer M7]
  set pitch  [ord::microns_to_dbu 0.064]
  set first  [ord::microns_to_dbu 0.016]
  set half   [expr {[$m7 getWidth] / 2}]
  set period [expr {$pitch * $m7_reserved_every}]
  set reserved 0
  for {set x [expr {$first + $m7_reserved_phase * $pitch}]} {$x + $half <= [$die xMax]} {incr x $period} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  puts "reserved_tracks: $reserved M7 tracks kept free"
}
