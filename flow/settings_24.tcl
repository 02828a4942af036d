# ============================================================================
# settings_24.tcl
# Layout settings of release 2.4
# ============================================================================

# Release 2.4 keeps every setting of release 2.3 but the enable margin of
# the macro clock gates in the tree stage.
source [file join [file dirname [info script]] settings_23.tcl]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree stage reads each gate's enable slack from placement parasitics,
# which the routed database betters by 15 to 35 ps on most gates. With the
# 60 ps margin of 2.2 the tree stage kept the slower gates on the GTC and
# LTC banks, and after the trim one lead per layout stayed under 30 ps at
# FF (LTC bank 0 at 29.7 ps in sign-off, GTC bank 0 at 28.4 ps in the
# router). A DC gate costs about 20 ps of enable setup, so it is taken down
# to 45 ps at the tree stage. Sign-off still times every gate's enable.
set sram_gate_enable_slack 45
