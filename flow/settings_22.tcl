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

# The gate is also the coarse knob of the lead, since it alone drives the
# macro's 25 fF pin. With one delay buffer on the root's wire the LHT and
# LTC leads fell to 22 to 26 ps at FF and 35 to 47 ps at SS, and only a
# faster gate moves both by the right amounts: the DC gates save 3 to 9 ps
# at FF and 3 to 16 ps at SS against ICGx5_SL, for about 20 ps more of
# enable setup. A gate is taken only where its enable keeps this much
# setup slack. On its light load the macro buffer's size spans little, so
# fewer sizes are tried.
set sram_gate_cells        {ICGx5_ASAP7_75t_SL ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_SL
                            ICGx5p33DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_L
                            ICGx6p67DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_L
                            ICGx8DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_L}
set sram_gate_enable_slack 60
set sram_clock_sizes       {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                            BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                            BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# Where the delay buffer mostly takes the place of the root's wire, a
# stronger one cuts the wire's delay with little cell delay of its own. The
# LTC banks 0 and 2 still led by only 28 to 29 ps at FF with the fastest
# gate and a BUFx2.
set sram_delay_buffers     {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
                            BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# Most macro buffers hang on the root's net, whose wire to the macro field
# (about 28 ps at both corners on the LHT banks) keeps the branch's SS to
# FF ratio low: the first tree left the LHT banks 29 ps ahead at FF and
# 64 ps at SS with no delay buffer. A delay buffer halfway along that wire
# takes its place with cell delay, so one goes in as soon as the SS lead
# is over the window.
set sram_lead_tolerance 0
