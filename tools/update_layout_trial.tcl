# ============================================================================
# update_layout_trial.tcl
# One trial of laypnr's update_layout: the routed 1.0 database takes on the
# resynthesized 1.1 netlist
# ============================================================================

# A trial outside the 1.1 build, so that its result can be compared with the
# project's netlist patch (runs record R10). It starts from a copy of the
# routed 1.0 database, hands update_layout the resynthesized 1.1 netlist
# with the 1.0 functional constraints, routes what it left unrouted, fills
# the rows and writes the result to TRIAL_DIR.
source flow/route_settings.tcl
set_thread_count $thread_count
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

load_corners
read_db $::env(TRIAL_START_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
puts "start: routed 1.0 database"
report_slack

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { continue }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set changed [update_layout -sdc $sdc_func \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  $::env(TRIAL_NETLIST)]
puts "update_layout returned: $changed"
report_slack

detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -output_drc $trial_dir/drc.rpt \
  -verbose 1
run_hook detail_route_end
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "routed"
report_slack

# What the update did to the cells of the start
set added 0
set removed 0
set moved 0
set resized 0
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { continue }
  set name [$inst getName]
  dict set names $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved }
}
dict for {name value} $start_cells {
  if {![dict exists $names $name]} { incr removed }
}
puts "cells of the start: added $added, removed $removed, resized $resized, moved $moved"

filler_placement $filler_cells
global_connect
write_db      $trial_dir/final.odb
write_def     $trial_dir/final.def
write_verilog $trial_dir/final.v
