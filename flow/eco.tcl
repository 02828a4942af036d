# ============================================================================
# eco.tcl
# Timing repair of one mode on the routed database
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports
set mode   [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set source [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "12_detail_route"}]
set target [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "13_eco_$mode"}]
set sdc    [dict get [list func $sdc_func mbist $sdc_mbist shift $sdc_shift] $mode]

load_corners
read_db $build_dir/$source.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "before the $mode repair"
report_slack

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and hold are repaired here. The scan enable, the test
# pins and the reset pins are timed in shift mode alone, so their slew and
# their hold and removal paths are repaired only in that pass.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
detailed_placement -max_displacement $detail_max_move
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route the changes
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -output_drc $build_dir/reports/eco_${mode}_drc.rpt \
  -verbose 1
run_hook detail_route_end

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "after the $mode repair"
report_slack

write_db  $build_dir/$target.odb
write_def $build_dir/$target.def
