# ============================================================================
# report_overflow.tcl
# Global-route overflow of a routed database, in a report session
# ============================================================================

# Two readings; the database is not written. First the global routes that an
# incremental session takes over from the routed wires, which is where an
# ECO's incremental global route starts and what it ends with where it
# changes little. Then every signal wire is dropped in this session and all
# nets are routed globally from scratch, with the layout's layers and
# adjustments, for the congestion table of the netlist as placed.
source flow/route_settings.tcl
set_thread_count $thread_count
set database $::env(OVERFLOW_DB)
set sdc      $::env(OVERFLOW_SDC)
set report   $::env(OVERFLOW_REPORT)

load_corners
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
remove_fillers

puts "== incremental session on the routed wires, no edits"
global_route -start_incremental
global_route -end_incremental

puts "== global route of every net, wires dropped in this session"
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "signal wires dropped: $dropped"
global_route -allow_congestion -congestion_report_file $report -verbose
