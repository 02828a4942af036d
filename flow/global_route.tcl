# ============================================================================
# global_route.tcl
# Global routes, repair on their parasitics
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports
load_corners
read_db $build_dir/10_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/$congestion_report -verbose

estimate_parasitics -global_routing
report_slack

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The kit has no antenna rules, so there is nothing to repair with diodes
# here. check_antennas runs on the detailed routes instead.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement -max_displacement $detail_max_move
global_route -end_incremental

estimate_parasitics -global_routing
report_slack
report_clock_skew -corner ss
report_clock_skew -corner ff
check_placement -verbose

write_db  $build_dir/11_global_route.odb
write_def $build_dir/11_global_route.def
