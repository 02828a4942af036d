# ============================================================================
# detail_route.tcl
# Detailed routes on M2 to M7
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports
load_corners
read_db $build_dir/11_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/reports/detail_route_drc.rpt \
  -verbose 1
run_hook detail_route_end

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $build_dir/reports/antenna.rpt
detailed_route -check_only -output_drc $build_dir/reports/detail_route_check.rpt

write_db  $build_dir/12_detail_route.odb
write_def $build_dir/12_detail_route.def
