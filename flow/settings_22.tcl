# ============================================================================
# settings_22.tcl
# Layout settings of release 2.2, the 2.0 slot with gated SRAM clocks
# ============================================================================

# flow/settings.tcl and flow/route_settings.tcl source this file last when
# PNR_VARIANT_SETTINGS names it. Release 2.2 keeps every setting of the 2.0
# slot (die, core, macro fields, pins, power grid, M7 reservation and
# spare cells) and adds those of the gated macro clock branch.
source [file join [file dirname [info script]] settings_20.tcl]

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Each macro's clock gate stands this far outside the macro's clock pin,
# and the macro buffer that feeds it beyond it, before legalization.
set sram_gate_offset   2.0
set sram_buffer_offset 4.0

# The gate drives the macro's clock pin (25 fF) over a short wire. Of the
# kit's gates, this one adds the least to the enable's path at SS: 45.6 ps
# from CLK to GCLK at 28 fF and 41.0 ps of enable setup, against 50 ps of
# chip-enable setup at the macro (plan section 12.4).
set sram_gate_cell     ICGx5_ASAP7_75t_SL

# The gate is also a knob of the lead, since it alone drives the macro's
# 25 fF pin. The LVT gate adds about 10 ps at SS and 9 ps of enable setup,
# so it is taken only where the enable keeps this much setup slack.
set sram_gate_cells        {ICGx5_ASAP7_75t_SL ICGx5_ASAP7_75t_L}
set sram_gate_enable_slack 60
