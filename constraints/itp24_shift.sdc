# ==============================================================================
# itp24_shift.sdc
# Scan shift and capture constraints of release 2.4
# ==============================================================================

# Shift keeps its 10 ns clock, and test mode bypasses the port reset and its
# cfg_clk copy from the pin as it bypasses the other reset synchronizers, so
# the constraints are those of release 1.0.
source constraints/itp_shift.sdc
