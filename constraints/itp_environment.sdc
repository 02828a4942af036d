# ==============================================================================
# itp_environment.sdc
# Uncertainty, derates, port drivers and loads
# ==============================================================================

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram macros ship a typical view only, so they take 10% in place of
# the 5% that the cell corners carry.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
