# ============================================================================
# scan_swap.tcl
# Plain flops replaced by scan flops
# ============================================================================

# The scan flop of the kit has QN only, like the plain flop it replaces, so
# D, CLK and QN keep their nets. Each new flop takes the old name, its scan
# enable goes to scan_en, and its scan input waits for the stitching.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set plain   0

foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $old_master]} {
    if {[string match DFF* $old_master]} {
      incr plain
    }
    continue
  }
  set name   [$inst getName]
  set master [$db findMaster [dict get $scan_swap $old_master]]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

if {$plain > 0} {
  error "scan_swap: $plain flops have no scan twin"
}
puts "scan_swap: $swapped flops now scan flops"
global_connect
