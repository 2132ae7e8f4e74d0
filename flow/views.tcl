# ============================================================================
# views.tcl
# Hand-off views of the routed block, one corner a run
# ============================================================================

# Port budgets count from the mean arrival of the tree built before
set ::clock_tree_built 1

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/routing.tcl
source $flow_dir/frame_store_bus.tcl
source $::env(LAYOUT_HOOKS)

set corner $::env(LAYOUT_CORNER)
set view   $::env(LAYOUT_VIEW)
set views  $build/views
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics, netlist and constraints, tracks open
# ----------------------------------------------------------------------------

if {$view eq "spef"} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $views/ipred_$corner.spef
  if {$corner eq "slow"} {
    write_verilog $views/ipred.v
    write_sdc $views/ipred_func.sdc
  }
  exit
}

# ----------------------------------------------------------------------------
# Abstract, tracks open
# ----------------------------------------------------------------------------

# The obstructions on the reserved tracks stay in the database, because the
# bus stage and the Liberty views find the tracks from them, but the
# abstract writer would copy them into OBS. They are removed here, in a run
# that saves nothing else. The abstract is written twice. Merged shapes
# join the block's M7 shapes on the free tracks across the reserved track
# between them, so M7 is taken from a copy with every shape as drawn, and
# the other layers stay merged, because drawn on every layer the abstract
# grew from 4 MB to 269 MB.
if {$view eq "abstract"} {
  set block  [ord::get_db_block]
  set m7     [[ord::get_db_tech] findLayer M7]
  set tracks [reserved_track_centres]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && ([$box xMin] + [$box xMax]) / 2 in $tracks} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed == 0} {
    error "views: no reserved M7 track found"
  }
  puts "abstract: $removed reserved M7 track obstructions left out"

  set merged $build/abstract_merged.lef
  set drawn  $build/abstract_drawn.lef
  write_abstract_lef $merged
  write_abstract_lef -bloat_factor 0 $drawn

  # M7 obstructions as drawn
  set m7_lines {}
  set in_obs   0
  set in_m7    0
  set input [open $drawn]
  while {[gets $input line] >= 0} {
    set word [string trim $line]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      break
    } elseif {$in_obs && [regexp {^LAYER\s+(\S+)\s*;} $word -> layer]} {
      set in_m7 [expr {$layer eq "M7"}]
    } elseif {$in_m7} {
      lappend m7_lines $line
    }
  }
  close $input
  if {[llength $m7_lines] == 0} {
    error "views: the drawn abstract has no M7 obstruction"
  }

  # Merged abstract with its M7 obstructions replaced
  set input    [open $merged]
  set output   [open $views/ipred.lef w]
  set in_obs   0
  set skip     0
  set replaced 0
  while {[gets $input line] >= 0} {
    set word [string trim $line]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set skip   0
    } elseif {$in_obs && [regexp {^LAYER\s+(\S+)\s*;} $word -> layer]} {
      set skip [expr {$layer eq "M7"}]
      if {$skip} {
        puts $output $line
        puts $output [join $m7_lines \n]
        incr replaced
        continue
      }
    }
    if {!$skip} {
      puts $output $line
    }
  }
  close $input
  close $output
  if {$replaced != 1} {
    error "views: the merged abstract has $replaced M7 obstruction sections, not 1"
  }
  file delete $merged $drawn
  puts "abstract: [llength $m7_lines] M7 obstruction shapes as drawn, other layers merged"
  exit
}

# ----------------------------------------------------------------------------
# Timing model, reserved tracks filled
# ----------------------------------------------------------------------------

# The top's frame-store bus runs on the reserved M7 tracks, so the model is
# timed as the filled-track check times the block, with the coupling to the
# bus at twice its value in the slow view and left out in the fast one
switch -- $corner {
  slow    { set coupling 2.0 }
  fast    { set coupling 0.0 }
  default { error "views: corner $corner is neither slow nor fast" }
}
set tracks [reserved_track_centres]
if {[llength $tracks] == 0} {
  error "views: no reserved M7 track found"
}
set bus [add_frame_store_bus $tracks]
extract_with_bus $rc_rules
write_spef $views/filled_$corner.spef
odb::dbBTerm_destroy [$bus get1stBTerm]
odb::dbNet_destroy $bus
set coupled [fold_bus_coupling $views/filled_$corner.spef $views/folded_$corner.spef frame_store_fill $coupling]
if {$coupled == 0} {
  error "views: the frame-store bus coupled to no wire of the block"
}
read_spef $views/folded_$corner.spef
file delete $views/filled_$corner.spef $views/folded_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ipred_$corner $views/ipred_$corner.lib
