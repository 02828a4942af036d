# ==============================================================================
# itp24_mbist.sdc
# Memory BIST mode constraints of release 2.4
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk runs at 1.000 GHz. Every bound below that is one clk period follows
# clk_period. cfg_clk stays at 100 MHz.
set clk_period 1000
create_clock -name clk     -period $clk_period [get_ports clk]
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
source constraints/itp12_ports.sdc
source constraints/itp24_crossings.sdc
