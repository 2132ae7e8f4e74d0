# ============================================================================
# slices.tcl
# Bit-slice placement of the datapath registers
# ============================================================================

set slice_units    {u_itx u_apred u_recon}
set slice_pattern  *slice_*
set slice_gap      0.216     ;# four sites between flops of a slice
set slice_stage    1.62      ;# room for each unsliced register stage nearer the pins
set slice_depth    5         ;# register steps searched towards the macros
set slice_cone     4000      ;# cells searched in one register's cone
set slice_limit    2.0       ;# distance from its site, after routing

# Registers that reach their pins through shared logic stand further apart,
# so that this logic is placed among them. At four sites the transform's
# bands were full of flops, and global routing overflowed there (run R18).
set slice_spread   1.08      ;# 20 sites between flops spread along shared logic
