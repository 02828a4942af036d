# ============================================================================
# itp_20.limits.toml
# Sign-off limits of the square 1.0 GHz derivative
# ============================================================================

kind  = "block"
kit   = "asap7"
# Ceiling on synthesized cells: twice the planned size of 28,000 cells at
# synthesis, as for the first outline, since the function is the same
cells = 56000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------------
# Power for static IR drop
# ----------------------------------------------------------------------------

# The specification's 900 MHz macro powers scaled by 1000/900 and rounded up,
# since the macros' dynamic power grows with the clock
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x64  = 4.45
fakeram7_256x32 = 2.78
fakeram7_128x64 = 2.78

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 1.000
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
# Outline of the derivative's slot
# ----------------------------------------------------------------------------

# Square die of 150.66 x 150.66 um around a 148.50 x 148.50 um core
[[goal]]
figure = "die_area_um2"
min    = 22698
max    = 22699
