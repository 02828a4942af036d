# ============================================================================
# settings_23.tcl
# Layout settings of release 2.3, 2.2 on the 2.0 pins
# ============================================================================

# Release 2.3 keeps every setting of release 2.2 and adds the slot's pin
# file, the scan chain end rule and lead trim guards from measured spreads.
source [file join [file dirname [info script]] settings_22.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set slot_pin_file      flow/slot_pins_20.tsv

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# No chain starts or ends on a cfg_clk flop, so every scan pin meets a clk
# flop and the views carry ordinary clk arcs on it.
set scan_end_clock_rule 1

# ----------------------------------------------------------------------------
# Lead trim on the routed database
# ----------------------------------------------------------------------------

# Sign-off read the FF leads of 2.0 and 2.2 up to 1.4 ps shorter than the
# router, and the SS leads up to 2.7 ps longer. Each guard is that spread
# plus 0.5 ps, rounded up to the next half picosecond (plan section 13.5).
set sram_trim_guard_ff 2.0
set sram_trim_guard_ss 3.5
