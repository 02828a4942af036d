# ==============================================================================
# itp12_ports.sdc
# Port budgets for the functional and BIST modes
# ==============================================================================

# Budgets count from the mean clock arrival at the registers. Before the clock
# tree this is the ideal clock edge. Once ::clock_tree_built is set, the helper
# adds a reference pin.
source /opt/signoff/sdc.tcl

set clk_edge     [at_mean_arrival clk]
set cfg_clk_edge [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------------------
# Lookup, north edge
# ------------------------------------------------------------------------------

set lookup_inputs  [get_ports {lu_req_valid lu_req_pc[*] lu_cancel}]
set lookup_outputs [get_ports {lu_req_ready lu_rsp_*}]

set_input_delay  {*}$clk_edge -max 445 $lookup_inputs
set_input_delay  {*}$clk_edge -min 0   $lookup_inputs
set_output_delay {*}$clk_edge -max 500 $lookup_outputs
set_output_delay {*}$clk_edge -min 0   $lookup_outputs

# ------------------------------------------------------------------------------
# Redirect and retire, south edge
# ------------------------------------------------------------------------------

set south_inputs  [get_ports {redir_* rt_valid rt_pc[*] rt_target[*] rt_meta[*]}]
set south_outputs [get_ports rt_ready]

set_input_delay  {*}$clk_edge -max 610 $south_inputs
set_input_delay  {*}$clk_edge -min 0   $south_inputs
set_output_delay {*}$clk_edge -max 610 $south_outputs
set_output_delay {*}$clk_edge -min 0   $south_outputs

# ------------------------------------------------------------------------------
# Scan and BIST, west edge
# ------------------------------------------------------------------------------

# The test pins are not budgeted by the specification. They take the south
# edge figure, which leaves about 500 ps inside the block.
set test_inputs  [get_ports {test_mode scan_en scan_in[*] mbist_mode}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]

set_input_delay  {*}$clk_edge -max 610 $test_inputs
set_input_delay  {*}$clk_edge -min 0   $test_inputs
set_output_delay {*}$clk_edge -max 610 $test_outputs
set_output_delay {*}$clk_edge -min 0   $test_outputs

# ------------------------------------------------------------------------------
# Control port, west edge
# ------------------------------------------------------------------------------

set control_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set control_outputs [get_ports {cfg_ack cfg_rdata[*]}]

set_input_delay  {*}$cfg_clk_edge -max 4000 $control_inputs
set_input_delay  {*}$cfg_clk_edge -min 0    $control_inputs
set_output_delay {*}$cfg_clk_edge -max 4000 $control_outputs
set_output_delay {*}$cfg_clk_edge -min 0    $control_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and cfg_rst_n are asserted at any time and released through their own
# reset synchronizers, so they have no input delay. Their wire to the
# synchronizer clears is bounded to one clk period instead.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The reset pins are asynchronous, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
