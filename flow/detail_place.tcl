# ============================================================================
# detail_place.tcl
# Electrical repair and legal placement
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build_dir/8_scan_stitch.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate, and gets its buffer tree
# here with the other slew, capacitance and fanout repairs.
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

# The channel blockages have steered global placement. The legalizer and
# check_placement take any blockage as hard, and the channel taps and end
# caps lie under them, so they are dropped here.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement -max_displacement $detail_max_move
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns

set unconstrained_file $build_dir/reports/unconstrained_place.txt
check_setup -unconstrained_endpoints -verbose > $unconstrained_file
set channel [open $unconstrained_file]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained ne ""} {
  error "unconstrained endpoints after stitching, see $unconstrained_file"
}

write_db  $build_dir/9_detail_place.odb
write_def $build_dir/9_detail_place.def
write_verilog $build_dir/9_detail_place.v
