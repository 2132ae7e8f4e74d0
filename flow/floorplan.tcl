# ============================================================================
# floorplan.tcl
# Outline, tracks, macros, taps, grid, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell and macro area of the synthesized netlist, before scan and repair
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized at RTL freeze so that the die is aspect_ratio times
# as wide as high and its core, one margin inside it, holds the synthesized
# area at the starting utilization, (a h - 2 m)(h - 2 m) = A / u. It is held
# since, so that a later netlist keeps the frozen floorplan.
set m      $core_margin
set die_w  $die_width
set die_h  $die_height
set core_w [expr {round(($die_w - 2 * $m) / $site_width) * $site_width}]
set core_h [expr {round(($die_h - 2 * $m) / $row_height) * $row_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]]
source $platform/openRoad/make_tracks.tcl
source $flow_dir/reserved_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set sizes [open $build/floorplan_sizes.txt w]
puts $sizes "cell_area_um2      [format %.3f $cell_area]"
puts $sizes "macro_area_um2     [format %.3f $macro_area]"
puts $sizes "die_um             [format %.3f $die_w] [format %.3f $die_h]"
puts $sizes "core_um            [format %.3f $core_w] [format %.3f $core_h]"
puts $sizes "aspect             [format %.4f [expr {$die_w / $die_h}]]"
puts $sizes "start_utilization  [format %.4f [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]]"
close $sizes

# ----------------------------------------------------------------------------
# Macros, taps and grid
# ----------------------------------------------------------------------------

source $flow_dir/macros.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/power_grid.tcl
obstruct_reserved_tracks

# ----------------------------------------------------------------------------
# Pins and scan flops
# ----------------------------------------------------------------------------

source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Endpoints are checked once the chains are stitched, since the scan inputs
# of the new flops are open until then
check_macros
check_supplies 0

save_stage floorplan
