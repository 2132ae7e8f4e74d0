# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew of a layout stage
# ============================================================================

# Runs in OpenROAD from the project root, one corner a run, because
# latencies mix when several are loaded. Any FAIL ends it with an error.

set here [file dirname [info script]]
source [file join $here .. flow settings views.tcl]
source [file join $here .. flow settings clock_tree.tcl]
source [file join $here check_procs.tcl]

set corner   [setting CLOCK_CORNER SS]
set def_file [setting CLOCK_DEF ""]
set spef     [setting CLOCK_SPEF ""]
set sdc      [setting CLOCK_SDC constraints/func.sdc]
set clocks   {clk pclk}
set failed   0

# Skew of the register stage budget (Karaka-IPRED specification, section 9)
set skew_bar [setting CLOCK_SKEW_PS 30]

# ----------------------------------------------------------------------------
# Design and one corner
# ----------------------------------------------------------------------------

switch -- $corner {
  SS      { set corner_libs $cell_libs }
  FF      { set corner_libs $fast_cell_libs }
  default { error "clock_report: corner $corner is neither SS nor FF" }
}
foreach file [concat [list $def_file $sdc] $corner_libs] {
  if {$file eq "" || ![file readable $file]} {
    error "clock_report: cannot read input '$file'"
  }
}

set_thread_count $thread_count
set started [clock seconds]
read_design $corner_libs $def_file

# Extracted wires when given, else the flow's estimate from the placement
if {$spef ne ""} {
  if {![file readable $spef]} {
    error "clock_report: cannot read input '$spef'"
  }
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The port delays play no part in clock arrivals, so the SDC takes them
# against the ideal edge. That spares the mean-arrival search over every
# register, which takes minutes at this size.
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::find_timing

puts "clock_report: corner $corner, [file tail $def_file], parasitics $parasitics,\
  timed after [expr {[clock seconds] - $started}] s"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The arrival of a register is the mean of its early and late arrival of the
# rising clock edge, so that the derates cancel. The unit is ps, as in the
# libraries.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "\\m[get_name $clock] \\^ \\(clock prop" [$path tag]]} {
        lappend times [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0 0}
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $low $mean $high [expr {$high - $low}]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A port register is a flop whose data input a data port reaches, or whose
# output reaches an output port, through combinational logic alone. Ports
# held by case analysis are static in the mode and left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ne "0" && $value ne "1"} {
    lappend inputs $port
  }
}
set port_instances {}
foreach pin [sta::get_fanout -from $inputs -endpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set port_instances [get_full_name [$pin instance]] 1
}
foreach pin [sta::get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set port_instances [get_full_name [$pin instance]] 1
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# A register pin may list both clocks where the test clock multiplexer
# joins them, and case analysis then stops one. Each pin counts under the
# clocks that arrive there, and a pin that none reaches fails.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set arrivals      {}
set register_pins {}
set unclocked     {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [$pin instance]
  set name     [get_full_name $instance]
  set kind     flop
  if {[get_property $instance ref_name] in $macro_masters} {
    set kind macro
  } elseif {[dict exists $port_instances $name]} {
    set kind port
  }
  set reached 0
  foreach clock_name $clocks {
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock] == 0} {
      continue
    }
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      dict lappend arrivals $clock_name $kind $time
      if {$kind ne "macro"} {
        dict lappend register_pins $clock_name [list $time [get_full_name $pin]]
      }
      set reached 1
    }
  }
  if {!$reached} {
    lappend unclocked [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

verdict [expr {[llength $unclocked] == 0}] \
  "every register clock pin has a clock arrival ([llength $unclocked] without [lrange $unclocked 0 2])"

puts [format "%-6s %-10s %7s %8s %8s %8s %8s" clock registers count min_ps mean_ps max_ps skew_ps]
foreach name $clocks {
  if {[llength [get_clocks -quiet $name]] == 0} {
    verdict 0 "$name is a clock of $sdc"
    continue
  }
  set times {flop {} port {} macro {}}
  if {[dict exists $arrivals $name]} {
    foreach {kind time} [dict get $arrivals $name] {
      dict lappend times $kind $time
    }
  }
  set registers [concat [dict get $times flop] [dict get $times port]]
  set rows [list all $registers port [dict get $times port] macros [dict get $times macro]]
  foreach {set values} $rows {
    puts [format "%-6s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $name $set {*}[summary $values]]
  }

  if {[dict exists $register_pins $name]} {
    set ranked [lsort -real -index 0 [dict get $register_pins $name]]
    puts [format "clock_report: %s earliest %.1f ps at %s, latest %.1f ps at %s" $name \
      {*}[lindex $ranked 0] {*}[lindex $ranked end]]
  }
  lassign [summary $registers] count low mean high skew
  lassign [summary [dict get $times port]] port_count port_low port_mean port_high port_skew
  verdict [expr {$count > 0}] "$name reaches $count registers"
  verdict [expr {$port_count > 0}] "$name reaches $port_count port registers"
  if {$count > 0} {
    verdict [expr {$skew <= $skew_bar}] \
      [format "%s skew over all registers %.1f ps, bar %s ps" $name $skew $skew_bar]
  }
  if {$port_count > 0} {
    set window [expr {max($port_high - $mean, $mean - $port_low)}]
    puts [format "clock_report: %s port registers at most %.1f ps from the mean of all registers" $name $window]
  }
}

if {$failed > 0} {
  error "clock_report: $failed bars failed at corner $corner"
}
puts "clock_report: every bar met at corner $corner"
