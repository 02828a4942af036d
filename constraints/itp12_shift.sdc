# ==============================================================================
# itp12_shift.sdc
# Scan shift and capture constraints of the 1.0 GHz grade (release 1.2)
# ==============================================================================

# Shift keeps its 10 ns clock in release 1.2, so its constraints are those of
# releases 1.0 and 1.1.
source constraints/itp_shift.sdc
