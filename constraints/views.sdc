# ============================================================================
# views.sdc
# Functional mode for the hand-off timing model
# ============================================================================

# The timing model counts the driving cell of an input into every arc from
# that input, the clock port's included, and the top drives the ports with
# its own cells. The functional constraints are therefore read here with
# set_driving_cell left out, which set_drive 0 would not undo.
rename set_driving_cell set_driving_cell_functional
proc set_driving_cell {args} {}

source constraints/func.sdc

rename set_driving_cell {}
rename set_driving_cell_functional set_driving_cell
