# ============================================================================
# setup.tcl
# Views, design and constraints for a layout stage
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings/views.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/checks.tcl
source $flow_dir/vt.tcl

set build $::env(LAYOUT_BUILD)
set_thread_count $thread_count

# A hand-off view is written with one corner's cells alone, because with
# both corners loaded the fast view takes the slow clock-to-output
if {[info exists ::env(LAYOUT_CORNER)] && $::env(LAYOUT_CORNER) eq "fast"} {
  set cell_libs [string map {_SS_ _FF_} $cell_libs]
}

# Technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# Design, from the netlist or the previous stage
if {[info exists ::env(LAYOUT_FROM)]} {
  read_db $::env(LAYOUT_FROM)
} else {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design ipred
}

read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(LAYOUT_FROM)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Layout stages write a database and a DEF of the same name
proc save_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}

# Setup is repaired at the slow corner and hold at both, each a scene of
# its own cells and the macros' typical view
proc define_slow_fast_scenes {} {
  global cell_libs fast_cell_libs macro_libs
  foreach lib $fast_cell_libs {
    read_liberty $lib
  }
  define_scene slow -liberty [concat $cell_libs $macro_libs]
  define_scene fast -liberty [concat $fast_cell_libs $macro_libs]
}

# The shift-mode repair times both modes at once: func in scenes slow and
# fast, shift in shift_slow and shift_fast. A hold cell that the shift
# constraints call for is then refused where it would take setup slack that
# a functional path needs. Alone, shift-mode hold repair put two hold cells
# on a path that then missed functional setup by 7.5 ps at SS (run R29).
proc define_mode_scenes {func_sdc shift_sdc} {
  global cell_libs fast_cell_libs macro_libs
  foreach lib $fast_cell_libs {
    read_liberty $lib
  }
  set slow [concat $cell_libs $macro_libs]
  set fast [concat $fast_cell_libs $macro_libs]
  set_mode shift
  define_scene shift_slow -mode shift -liberty $slow
  define_scene shift_fast -mode shift -liberty $fast
  set_mode func
  define_scene slow -mode func -liberty $slow
  define_scene fast -mode func -liberty $fast
  read_constraints $func_sdc func
  read_constraints $shift_sdc shift
}
