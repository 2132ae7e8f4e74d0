# ============================================================================
# mutate.tcl
# Copies of RTL modules with one drawn mutant applied
# ============================================================================

# Usage: tclsh mutate.tcl NUMBER OUT_DIR
#
# Each mutant is the sign-off draw's change, written as edits of whole
# source lines. The copy's module is renamed with the suffix _mNUMBER. An
# edit whose line does not hold the expected text stops the script, so a
# moved line can never give a copy without its mutant.

set mutants {
  5 {
    rtl/apred_array.sv apred_array {
      100
      {        assign subst = (d != 2) && subst_row_write && subst_row_en[g] && (subst_line == (d == 3));}
      {        assign subst = (d != 2) && subst_row_write && (subst_row_en[g] || ((g == 15) && (d == 3))) && (subst_line == (d == 3));}
    }
  }
  93 {
    rtl/apred_loader.sv apred_loader {
      800
      {      if (accept && sp_desc.unit_first) begin}
      {      if (!(accept && sp_desc.unit_first)) begin}
    }
  }
  94 {
    rtl/apred_loader.sv apred_loader {
      240
      {      if (accept) begin}
      "      have_sp <= 1'b1;\n      if (accept) begin"
      244
      {        have_sp        <= 1'b1;}
      {}
    }
  }
  104 {
    rtl/seq_bank_rd.sv seq_bank_rd {
      74
      {      prefer_wb   <= 1'b0;}
      {      prefer_wb   <= 1'b1;}
    }
  }
}

lassign $argv number out_dir
if {![dict exists $mutants $number]} {
  puts stderr "mutate: no mutant $number"
  exit 1
}
lassign [dict get $mutants $number] source module edits

set file [open $source r]
set lines [split [read $file] "\n"]
close $file

# Line edits
foreach {line_number old new} $edits {
  set index [expr {$line_number - 1}]
  if {[lindex $lines $index] ne $old} {
    puts stderr "mutate: $source line $line_number is not '$old'"
    exit 1
  }
  lset lines $index $new
}

# Module name
set header_index [lsearch -regexp $lines "^module ${module}( |\$)"]
if {$header_index < 0} {
  puts stderr "mutate: no header of module $module in $source"
  exit 1
}
lset lines $header_index [regsub "^module $module" [lindex $lines $header_index] "module ${module}_m$number"]

file mkdir $out_dir
set target [file join $out_dir "${module}_m$number.sv"]
set file [open $target w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "mutate: mutant $number of $module in $target"
