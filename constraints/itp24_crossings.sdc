# ==============================================================================
# itp24_crossings.sdc
# Bounds on the clk and cfg_clk crossings of release 2.4
# ==============================================================================

# The control port is the only functional crossing. The registered request,
# the returned acknowledge and the clk reset state pass two-flop
# synchronizers, and the port reset, a second synchronizer of rst_n, clears
# a cfg_clk reset synchronizer. The address, write data and read data that
# they qualify are held stable for at least two cycles of the receiving
# clock. One clk period bounds every such wire so that the held words settle
# before the synchronized strobe can use them. The bounds name the launching registers,
# so that no other path between the clocks is covered by them.

set request_registers [get_cells {
    u_cfg_port.req_q* u_cfg_port.we_q* u_cfg_port.addr_q* u_cfg_port.wdata_q*
}]
set response_registers [get_cells {
    u_cfg_port.ack_q* u_cfg_port.clk_in_reset_q* u_cfg_port.rdata_hold_q*
}]

# ------------------------------------------------------------------------------
# cfg_clk to clk
# ------------------------------------------------------------------------------

# The request, address and write data registers are asynchronous to clk, so
# only their wire delay into the clk domain is bounded.
set_max_delay $clk_period -ignore_clock_latency -from $request_registers -to [get_clocks clk]
# No hold relation exists between the two clocks.
set_false_path -hold -from $request_registers -to [get_clocks clk]

# ------------------------------------------------------------------------------
# clk to cfg_clk
# ------------------------------------------------------------------------------

# The acknowledge, reset state and read data holding registers are
# asynchronous to cfg_clk, so only their wire delay to the receiving flops
# is bounded.
set response_inputs [get_pins {
    u_cfg_port.u_ack_sync.meta_q*/D u_cfg_port.u_reset_state_sync.meta_q*/D
    u_cfg_port.cfg_rdata_q*/D
}]
set_max_delay $clk_period -ignore_clock_latency -from $response_registers -to $response_inputs
# No hold relation exists between the two clocks.
set_false_path -hold -from $response_registers -to $response_inputs

# The port reset clears the cfg_clk copy that closes the control port at any
# time, and that copy is released through its own two flops. Its wire is
# bounded like the others, so that the clear follows the port reset within
# one clk period. Removal has no relation to cfg_clk.
set port_reset_register [get_cells u_port_reset_sync.stable_q*]
set_max_delay $clk_period -ignore_clock_latency -from $port_reset_register -to [get_clocks cfg_clk]
set_false_path -hold -from $port_reset_register -to [get_clocks cfg_clk]

# ------------------------------------------------------------------------------
# Scan chain hops
# ------------------------------------------------------------------------------

# The chains are stitched by location and pass between clk and cfg_clk flops.
# scan_en is held at 0 outside shift, so a hop carries no data. Each hop is
# bounded like a crossing wire, and it is timed on clk in shift. The other
# cfg_clk flops reach the clk domain only through the next flop's scan input.
set scan_only_registers [get_cells {
    u_cfg_port.cfg_ack_q* u_cfg_port.cfg_rdata_q* u_cfg_port.clk_up_q*
    u_cfg_port.u_ack_sync.* u_cfg_port.u_reset_state_sync.*
}]
set_max_delay $clk_period -ignore_clock_latency -from $scan_only_registers -to [get_clocks clk]
# No hold relation exists between the two clocks.
set_false_path -hold -from $scan_only_registers -to [get_clocks clk]

# The scan inputs of cfg_clk flops exist once the layout has swapped in scan
# flops, and each is reached from a clk flop or from a scan_in pin.
set cfg_scan_inputs [get_pins -quiet {
    u_cfg_port.req_q*/SI u_cfg_port.we_q*/SI u_cfg_port.addr_q*/SI
    u_cfg_port.wdata_q*/SI u_cfg_port.cfg_ack_q*/SI u_cfg_port.cfg_rdata_q*/SI
    u_cfg_port.clk_up_q*/SI u_cfg_port.u_ack_sync.*/SI u_cfg_port.u_reset_state_sync.*/SI
}]
if {[llength $cfg_scan_inputs]} {
    # Bounded like a crossing wire, since the hop is unused outside shift.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $cfg_scan_inputs
    # No hold relation exists between the two clocks.
    set_false_path -hold -from [get_clocks clk] -to $cfg_scan_inputs
}
