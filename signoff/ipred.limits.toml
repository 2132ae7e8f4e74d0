# ==============================================================================
# ipred.limits.toml
# Sign-off limits of the Karaka-IPRED specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[routing]
top_layer        = "M7"             # signal on M1 to M7
top_supply_layer = "M9"             # power on M8 and M9

[power]
macro_mw.fakeram_256x64  = 3.0      # reconstruction banks
macro_mw.fakeram7_128x64 = 2.0      # template lines and transpose buffer

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943              # 1.06 GHz core clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0               # 100 MHz APB clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0                # 200 MHz scan shift
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["coef_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]            # decoder adjacent, west
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["smp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]            # loop filter across a channel, east
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["lb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]            # shared line buffer, north
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 4.0]              # APB3, south
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# A 16x16 CU split into four 16x4 sub-partitions, from the workload's
# FIGURE lines 'lanes' and 'isp_unit_cycles'
[[goal]]
figure = "isp_unit_margin_cycles"
value  = "4 * (28 + 64 / bench_lanes) - bench_isp_unit_cycles"
min    = 0
