# ==============================================================================
# itp_shift.sdc
# Scan shift and capture constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The test clock mux clocks the control port flops from clk in test mode, so
# cfg_clk has no clock here.
create_clock -name clk -period 10000 [get_ports clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode selects clk at the test clock mux and bypasses both reset
# synchronizers from the pins. scan_en stays free, so shift and capture are
# both timed.
set_case_analysis 1 [get_ports test_mode]
# Memory BIST is never run under scan.
set_case_analysis 0 [get_ports mbist_mode]

source constraints/itp_environment.sdc

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every pin is driven and sampled by the tester on clk, with a fifth of the
# 10 ns period outside the block. The reset pins are timed too, because they
# reach the register clears through the bypass, and so is the idle cfg_clk
# pin at the test clock mux.
source /opt/signoff/sdc.tcl

set clk_edge [at_mean_arrival clk]

set tester_inputs [get_ports {
    rst_n cfg_clk lu_req_valid lu_req_pc[*] lu_cancel
    redir_* rt_valid rt_pc[*] rt_target[*] rt_meta[*]
    cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]
    test_mode scan_en scan_in[*] mbist_mode
}]
set tester_outputs [all_outputs]

set_input_delay  {*}$clk_edge -max 2000 $tester_inputs
set_input_delay  {*}$clk_edge -min 0    $tester_inputs
set_output_delay {*}$clk_edge -max 2000 $tester_outputs
set_output_delay {*}$clk_edge -min 0    $tester_outputs
