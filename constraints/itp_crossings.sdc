# ==============================================================================
# itp_crossings.sdc
# Bounds on the clk and cfg_clk crossings
# ==============================================================================

# The control port is the only crossing. The registered request, the returned
# acknowledge and the clk reset state pass two-flop synchronizers, and the
# address, write data and read data they qualify are held stable for at least
# two cycles of the receiving clock. One clk period bounds every such wire so
# that the held words settle before the synchronized strobe can use them.

# ------------------------------------------------------------------------------
# cfg_clk to clk
# ------------------------------------------------------------------------------

# Request, address and write data registers into the clk domain are
# asynchronous, so only the wire delay is bounded.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# clk to cfg_clk
# ------------------------------------------------------------------------------

# Acknowledge, reset state and read data holding register into the cfg_clk
# domain are asynchronous, so only the wire delay is bounded.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
