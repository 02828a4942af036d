# ============================================================================
# settings_20.tcl
# Layout settings of the square 1.0 GHz derivative
# ============================================================================

# flow/settings.tcl and flow/route_settings.tcl source this file last when
# PNR_VARIANT_SETTINGS names it, so these values replace theirs.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The slot fixes the core, so the utilization is reported, not set.
set core_fixed         {148.50 148.50}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The west field stands against the north edge of the core and the east
# field is centred in height.
set west_field_top_gap 0.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North and south pins keep off the west field, whose columns reach the
# north edge of the core.
set pin_region_north   {52.0 146.0}
set pin_region_south   {52.0 146.0}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_pitch        22.0
set spare_channel_pitch 28.0
set spare_cells        {NAND2x1 NAND2x1_ASAP7_75t_R NOR2x1 NOR2x1_ASAP7_75t_R
                        INVx1_a INVx1_ASAP7_75t_R INVx1_b INVx1_ASAP7_75t_R
                        BUFx2 BUFx2_ASAP7_75t_R AO21x1 AO21x1_ASAP7_75t_R
                        AO22x1 AO22x1_ASAP7_75t_R SDFHx1 SDFHx1_ASAP7_75t_R}
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_prefix       spare_

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM lead window is 30 ps at FF and 60 ps at SS. Delay buffers go in
# while the SS lead exceeds the window by more than the tolerance, and the
# macro buffer's size and Vt then trim it.
set sram_lead_tolerance 10

# The lead grows from FF to SS by the ratio of the two latencies, which was
# 1.8 for the GTC banks on a tap 85 ps ahead of their registers, and left
# them no lead inside the window. Taps 130 ps ahead, made up with RVT delay
# buffers, whose delay grows more from FF to SS than the tree's, bring the
# ratio down.
set sram_tap_early     90
set sram_delay_buffer  BUFx2_ASAP7_75t_R
set sram_clock_sizes   {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
                        BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                        BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                        BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set sram_delay_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Lead trim on the routed database
# ----------------------------------------------------------------------------

set sram_trim_margin   2.0
set sram_trim_guard_ff 2.5
set sram_trim_guard_ss 1.0
