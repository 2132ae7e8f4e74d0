# ============================================================================
# floorplan.tcl
# Outline, macros, pins, power grid and scan
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set start_utilization  0.54
set aspect_ratio       1.6
set die_width          279.072    ;# um, fixed at RTL freeze (R43's RTL)
set die_height         174.420
set core_margin        1.08       ;# 4 rows and 20 sites
set row_height         0.27
set site_width         0.054

# Macro keep-outs. Rows are cut for a ring around each macro, and a soft
# blockage in front of the pin edge keeps placement out of the room that
# the hold buffers of the macro inputs will need.
set macro_halo         2.16
set macro_pin_room     2.16

set tap_distance       25

# Macro rows and channels, from the data flow. A row piece left beside a
# macro is either cut away by the gaps of 4.32 um or kept at 14 um or more,
# so that each one gets its taps.
set row_piece_min      14.0
set coef_band          16.2       ;# coefficient input registers at the west edge
set xpose_channel      19.44      ;# least width of the transform's bit-slice channel
set xpose_slices       u_itx.*slice_*
set slice_flop_area    0.44       ;# one scan flop and its gap, um2
set slice_fill         0.4        ;# share of the channel that the slices take
set xpose_gap          16.2       ;# between the two macros of a transpose column
set template_channel   17.28      ;# port registers between the two template macros
set template_to_banks  4.32       ;# between the templates and the north banks
set bank_channel       17.28      ;# port registers of the east bank of a pair
set bank_south_lift    8.64       ;# rows under the south banks, for their supply
set m4_track_pitch     0.048      ;# macro pins on the M4 tracks, offset as the pins

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_vertical_edge    M4
set pin_layer_horizontal_edge  M5
set pin_corner_keepout         10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count  16
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
