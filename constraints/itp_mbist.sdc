# ==============================================================================
# itp_mbist.sdc
# Memory BIST mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 1111  [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# BIST mode holds both test pins low, so the test clock mux selects
# cfg_clk and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low while the BIST runs. This also keeps the ICG
# test enables off.
set_case_analysis 0 [get_ports scan_en]
# The BIST controller owns every macro through the collar muxes at the full
# clk rate.
set_case_analysis 1 [get_ports mbist_mode]

source constraints/itp_environment.sdc
source constraints/itp_ports.sdc
source constraints/itp_crossings.sdc
