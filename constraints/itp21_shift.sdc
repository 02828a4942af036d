# ==============================================================================
# itp21_shift.sdc
# Scan shift and capture constraints of release 2.1
# ==============================================================================

# Shift keeps its 10 ns clock on a single clock, so the spare flops of 2.1
# need no bound of their own and the constraints are those of release 1.0.
source constraints/itp_shift.sdc
