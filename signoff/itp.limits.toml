# ============================================================================
# itp.limits.toml
# Sign-off limits of the indirect target predictor
# ============================================================================

kind  = "block"
kit   = "asap7"
# Ceiling on synthesized cells: twice the planned size of 28,000 cells at
# synthesis, corrected from the first estimate of 50,000 at the largest
# accepted update queue depth
cells = 56000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------------
# Power for static IR drop
# ----------------------------------------------------------------------------

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x64  = 4.0
fakeram7_256x32 = 2.5
fakeram7_128x64 = 2.5

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ----------------------------------------------------------------------------
# Port budgets by interface
# ----------------------------------------------------------------------------

# Lookup, north edge
[[timing.port]]
name      = "lu_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Redirect, south edge
[[timing.port]]
name      = "redir_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Retire, south edge
[[timing.port]]
name      = "rt_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Control port, west edge
[[timing.port]]
name      = "cfg_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Throughput, latency and BIST goals from the testbench
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_update_rate_pct"
min    = 50

[[goal]]
figure = "bench_lookup_stall_cycles"
max    = 0

[[goal]]
figure = "bench_max_lookup_latency_cycles"
max    = 6

[[goal]]
figure = "bench_max_redirect_restore_cycles"
max    = 3

[[goal]]
figure = "bench_max_mbist_cycles"
max    = 8000

# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ----------------------------------------------------------------------------

# 227.88 x 115.02 um die around a 2:1 core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 26210
max    = 26212
