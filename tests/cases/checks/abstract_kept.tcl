# ============================================================================
# abstract_kept.tcl
# Abstract written with the reserved-track obstructions kept
# ============================================================================

# Run by the layout tool with LAYOUT_FROM (the routed database) and
# ABSTRACT_OUT set. The abstract is written as the views write it, but from
# the database as routed, so every reserved track keeps its obstruction.

source [file join [file dirname [info script]] .. .. .. flow settings views.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(LAYOUT_FROM)
write_abstract_lef -bloat_factor 0 $::env(ABSTRACT_OUT)
