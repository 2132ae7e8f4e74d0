# ============================================================================
# func.sdc
# Functional mode of ipred
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test inputs are held off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# Coefficients, west
set coef_in  [get_ports {coef_valid coef_data[*]}]
set coef_out [get_ports coef_ready]
set_input_delay  {*}$core_edge -max 380 $coef_in
set_input_delay  {*}$core_edge -min 0   $coef_in
set_output_delay {*}$core_edge -max 380 $coef_out
set_output_delay {*}$core_edge -min 0   $coef_out

# Samples, east
set smp_in  [get_ports smp_ready]
set smp_out [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core_edge -max 425 $smp_in
set_input_delay  {*}$core_edge -min 0   $smp_in
set_output_delay {*}$core_edge -max 425 $smp_out
set_output_delay {*}$core_edge -min 0   $smp_out

# Line buffer, north
set lb_in  [get_ports {lb_req_ready lb_rsp_valid lb_rsp_data[*]}]
set lb_out [get_ports {lb_req_valid lb_req_data[*] lb_rsp_ready}]
set_input_delay  {*}$core_edge -max 470 $lb_in
set_input_delay  {*}$core_edge -min 0   $lb_in
set_output_delay {*}$core_edge -max 470 $lb_out
set_output_delay {*}$core_edge -min 0   $lb_out

# APB, south
set apb_in  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$apb_edge -max 4000 $apb_in
set_input_delay  {*}$apb_edge -min 0    $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0    $apb_out

# Scan, south. The chains reach these ports in functional mode too, since
# a scan flop keeps its scan input timed whatever the enable holds.
set scan_in_ports  [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]
set_input_delay  {*}$core_edge -max 380 $scan_in_ports
set_input_delay  {*}$core_edge -min 0   $scan_in_ports
set_output_delay {*}$core_edge -max 380 $scan_out_ports
set_output_delay {*}$core_edge -min 0   $scan_out_ports

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The register handshake holds its data until the other side acknowledges
# through a two-flop synchronizer, so a crossing path need only settle
# within one core period. Hold has no meaning between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

source constraints/resets.sdc
