# ============================================================================
# clock_tree.tcl
# Clock trees, corners and post-tree repair
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both. The macros have a
# typical view alone, which both corners share.
set fast_cell_libs [string map {_SS_ _FF_} $cell_libs]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew     30         ;# ps, the port registers' window at sign-off
set clock_max_slew     60         ;# ps at register clock pins

# Clock gates are copied where their registers spread wider than this. At
# 60 um the transform's lane gates took 14 copies, whose subtrees cross the
# slice columns, and overflow at global route rose from 6,019 to 10,212
# tracks there (run R24).
set clock_gate_span        90     ;# um
set clock_gate_cluster_min 8      ;# registers

# The platform prices clock wires at M2 values, about 51 ohm/um, while the
# trunks route on M5 at 19 ohm/um
set clock_wire_layer   M5

# Macro clock pins leave the tree while it is built, and then each is
# driven by a buffer in parallel with the nearest ungated leaf driver
set macro_clock_pin    clk
set macro_clock_buffer BUFx8_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Balance on extracted wires
# ----------------------------------------------------------------------------

# Sizes that a clock buffer may take, smallest first
set balance_buffers {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L
}
set balance_gates {
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
set balance_passes     3
set balance_rounds     30         ;# cell moves a pass
set balance_candidates 6          ;# leaves whose ways are tried in a round
set balance_window     24         ;# ps around the median arrival at each corner

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The macro inputs need 50 ps of hold at every corner, which the Liberty
# gives. The margin covers the change from estimated to extracted wires.
set hold_margin        10

# The kit's delay cells are barred with the other fractional drives and
# freed for hold repair alone, where one of them takes the place of a
# string of buffers
set hold_delay_cells   {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
