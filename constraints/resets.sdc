# ============================================================================
# resets.sdc
# Asynchronous reset inputs of every mode
# ============================================================================

# Both resets are asynchronous and enter only through their own two-flop
# synchronizers, rst_n in the core domain and presetn in the APB domain.
# The input delays only name the capturing clock. Each wire to its first
# stage is bounded by one core period, and hold is dropped because the
# input has no clock.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge  0 [get_ports presetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
