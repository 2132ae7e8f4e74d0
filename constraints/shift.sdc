# ============================================================================
# shift.sdc
# Scan shift mode of ipred
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts on clk at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# The clock multiplexer moves the APB registers onto clk and stops pclk.
# It is declared only so that its port is not taken for an untimed input.
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects clk for the APB registers and holds both synchronized
# resets inactive, and the scan enable selects the scan inputs
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  $core_edge

# The tester drives and samples every port at 40% of the shift period
set tester_in  [all_inputs -no_clocks]
set tester_in  [delete_from_list $tester_in [get_ports {rst_n presetn scan_mode scan_en}]]
set tester_out [all_outputs]
set_input_delay  {*}$core_edge -max 2000 $tester_in
set_input_delay  {*}$core_edge -min 0    $tester_in
set_output_delay {*}$core_edge -max 2000 $tester_out
set_output_delay {*}$core_edge -min 0    $tester_out

source constraints/resets.sdc
