# ============================================================================
# routing.tcl
# Global routing capacity and repair
# ============================================================================

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing for the
# detailed router. The reserved M7 tracks are obstructions already, so M7
# takes only the usual share on top. M2 was held back by half, for the cell
# pins and the vias down to the M1 rails, until the routed wires of run R34
# were counted at the congested edges of its global route: detailed routing
# carried a mean of 6.6 M2 wires and at most 13 across edges where half of
# the 15 tracks had been allowed, and 19.2 wires on M2, M4 and M6 together
# against an adjusted capacity of 15.5 (scripts/route_crossings.py). M2 now
# takes the platform's share of a quarter.
set layer_adjustments {
  M2  0.25
  M3  0.30
  M4  0.20
  M5  0.20
  M6  0.20
  M7  0.20
}

set congestion_iterations  50

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup repair on global routes is skipped when the miss is larger than
# this, since such a miss needs a change of placement or logic
set route_repair_limit     -300   ;# ps, about a third of the period

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_iterations   64
set rc_rules           $::env(PLATFORM_DIR)/rcx_patterns.rules
set routed_rounds      3

# Decaps first, then plain fillers in what is left, of both thresholds so
# that each gap takes the implant of its neighbours
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The sign-off extracts and times each corner on its own, so the last
# repair aims a few picoseconds past zero setup slack. Hold aims at 15 ps,
# since the filled tracks took 6 ps of hold at FF in run R31, and a top's
# flat timing can read a block's hold a few picoseconds worse. The bus
# rounds aim at 10 ps, so that the slow view, timed on the flow's
# extraction with the bus coupling doubled, keeps positive setup slack.
set eco_rounds         3
set eco_setup_margin   5
set eco_hold_margin    15
set bus_setup_margin   10
set bus_rounds         2

# The bus rounds' setup repair weighs each step's area against its gain,
# a period priced at this many times its share of the area. At 20 the
# second bus round of R44 stopped about 12 ps short of its aim and left
# -4.5 ps at SS with the tracks filled; 40 took the same database to
# +6.9 ps (trial T44a). On that database a first round that ended at
# +2.5 ps with the bus at 40 gained 1.7 ps more at 80 by sizing alone, and
# the repair takes no price over 100 (run R45, first attempt).
set bus_repair_price   40
