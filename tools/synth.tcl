# ============================================================================
# synth.tcl
# Synthesis of ipred at the slow corner
# ============================================================================

# Inputs from tools/flow.mk: SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_MACRO_LIBS,
# SYNTH_DONT_USE, SYNTH_SDC, SYNTH_UNITS, SYNTH_THREADS and SYNTH_OUT.
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros' ns views go last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Layout buffers every port once the scan outputs are stitched
set_port_buffer -none

# ----------------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------------

read_rtl -top $env(SYNTH_TOP) -unit_per_file -no_translate_off $env(SYNTH_RTL)

# Each unit keeps its border, so that cells can be counted by unit
set_keep_hierarchy $env(SYNTH_UNITS)

# Stored values keep their polarity and registers keep their names, so
# that equivalence and the sign-off's RTL check pair every register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# At high effort the netlist of R38's RTL came out of the medium build with
# 152,968 cells, over the sign-off's bar of 150,000, and four seeds of the
# high build rated worse. The longer search of max gave 142,201.
synthesize -effort max -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/hier.v
write_netlist -flat -paths $out/synth.v
write_register_record -flat $out/registers.tsv
write_reference -findings $out/ref.findings $out/ref.v
