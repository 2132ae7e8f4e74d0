# ============================================================================
# views.tcl
# Libraries, cells and layers of the layout
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_128x64.lef]

set cell_libs {}
foreach vt {L SL} {
  lappend cell_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_libs [list \
  $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeram7_128x64.lib]

# Fractional drives are hard to reach on M1, and the flop kinds below have no
# scan twin. Scan flops stay free so that sizing can change them.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* DFFASR* DHL* DLL*
}

# LVT is the default threshold, and SLVT may make a quarter of the cells
set slvt_limit    0.25

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set thread_count  4

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Clock wires stay off M7. Every M7 wire lies beside a track of the top's
# bus, and with the tracks filled the bus delayed clk by up to 72 ps at SS
# where the tree ran on M6 and M7 (run R29). M6 crosses those tracks, and
# without it global route overflowed by 2,711 tracks instead of 1,210.
set signal_layers  M2-M7
set clock_layers   M4-M6

# Every third M7 track belongs to the frame-store bus of the top, counted
# from the first track at the block origin
set m7_reserved_phase  0
set m7_reserved_every  3
