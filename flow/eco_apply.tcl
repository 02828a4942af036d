# ============================================================================
# eco_apply.tcl
# Release 1.1 logic patch on the routed 1.0 database
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
set start_db  $::env(ECO_START_DB)
set edits     $::env(ECO_EDITS)
set eco_dir   $::env(ECO_PNR_DIR)
file mkdir $eco_dir/reports

load_corners
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "release 1.0 database"
report_slack

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# Fill comes out so that new cells find free sites, and the finish stage
# puts it back.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Start cells are locked while cells are legalized, except those that a
# repair resized, so that only new and resized cells move.
proc lock_start_cells {block start_cells} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { continue }
    lassign [dict get $start_cells $name] status master
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {block start_cells} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 0]
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

global_route -start_incremental
source $edits

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the middle of the placed cells it connects to.
# Cells that only connect to other new cells follow in later rounds.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set placed 0
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[$inst isPlaced]} { continue }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced]} { continue }
        set box [$peer getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} { continue }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    incr placed
  }
}
puts "new cells [llength $new_cells], given a start place $placed"
if {$placed != [llength $new_cells]} {
  error "eco: some new cells connect to no placed cell"
}

lock_start_cells $block $start_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
puts "patch placed, global routes"
report_slack

# ----------------------------------------------------------------------------
# Timing repair of the new paths
# ----------------------------------------------------------------------------

# The patch is copied from synthesis unsized, so its paths are repaired on
# global-route parasitics, as the first layout's were. Start cells stay
# locked. The first pass only swaps cells for others of the same footprint
# (another threshold voltage), which needs no new place or route. The
# second holds the start cells, so that it sizes, buffers and moves only the
# patch. Neither changes the clock tree.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_remap -skip_cell_moves -skip_last_gasp
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
detailed_placement
unlock_start_cells $block $start_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_congestion.rpt

estimate_parasitics -global_routing
puts "patch repaired, global routes"
report_slack

# ----------------------------------------------------------------------------
# Route the changes
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -output_drc $eco_dir/reports/eco_drc.rpt \
  -verbose 1
run_hook detail_route_end
check_antennas -report_file $eco_dir/reports/eco_antenna.rpt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "patch routed"
report_slack

write_db  $eco_dir/1_eco_route.odb
write_def $eco_dir/1_eco_route.def
