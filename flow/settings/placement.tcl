# ============================================================================
# placement.tcl
# Global placement, detailed placement and repair
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density  0.62

# Most nets of the transform end on the pin edges of the four transpose
# macros, and the routes in front of them overflowed. Its gates keep a free
# site on each side, so that it spreads over a larger area. Its registers
# get none, because the slice script packs many of them by site.
set padded_cells   u_itx.*
set padding_sites  1
set padded {}
foreach cell [get_cells $padded_cells] {
  if {![regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]]} {
    lappend padded $cell
  }
}
set_placement_padding -instances $padded -left $padding_sites -right $padding_sites

# The predictor's selection of held rows and columns is a dense field of
# AND-OR cells with four to eight inputs each, and M2 overflowed over it at
# global route (run R29). Those cells get the same free site.
set padded_selection {}
foreach cell [get_cells u_apred.*] {
  if {[regexp {^(AO|OA)} [get_property $cell ref_name]]} {
    lappend padded_selection $cell
  }
}
set_placement_padding -instances $padded_selection -left $padding_sites -right $padding_sites

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set max_fanout       24
set max_wire_length  30     ;# um, for nets that later repairs do not see
set slew_margin      20     ;# %, for the same nets
set port_buffer      BUFx4_ASAP7_75t_L
set setup_margin     0
