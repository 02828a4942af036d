# ============================================================================
# spare_eco.tcl
# Metal-only change of the routed 2.0 database on spare cells
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
set start_db  $::env(SPARE_ECO_START)
set map_file  $::env(SPARE_ECO_MAP)
set chains_in $::env(SPARE_ECO_CHAINS)
set route     [expr {[info exists ::env(SPARE_ECO_ROUTE)] ? $::env(SPARE_ECO_ROUTE) : 1}]
file mkdir $build_dir/reports

load_corners
read_db $start_db
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The port budgets count from the mean clock arrival, which the constraints
# find when they are read, so the wires are extracted first.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
puts "release 2.0 database"
report_slack

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Each row moves one pin onto a net of the 2.0 netlist or onto a new net.
# The net that the pin leaves, a spare group's tie net among them, is
# routed again with the rest.
global_route -start_incremental

set touched {}
set created {}
set rows 0
set stream [open $map_file]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "spare map: unparsed line '$line'"
  }
  lassign $fields inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare map: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare map: no pin $pin on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco21_* $net_name]} {
      error "spare map: no net $net_name in the 2.0 database"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  # Spares and their ties were placed as dont_touch, so the cell and the
  # nets on both sides are freed for the move and the cell held again.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend touched $net_name
  incr rows
}
close $stream
set touched [lsort -unique $touched]
puts "spare map: $rows pins moved, [llength $created] nets created, [llength $touched] nets touched"

foreach net_name $touched {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/spare_eco_congestion.rpt

set report [open $build_dir/reports/spare_eco_nets.txt w]
foreach net_name $touched {
  set net [$block findNet $net_name]
  puts $report [format "%-28s %3d pins%s" $net_name [llength [$net getITerms]] \
    [expr {[lsearch -exact $created $net_name] >= 0 ? ", new" : ""}]]
}
close $report

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A spare flop whose scan input now comes from a chain flop follows that
# flop in its chain.
set after {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      dict set after [[$iterm getInst] getName] [$inst getName]
    }
  }
}
set stream [open $chains_in]
set listing [open $build_dir/scan_chains.tsv w]
set chain -1
set position 0
foreach line [split [string trimright [read $stream] "\n"] "\n"] {
  lassign [split $line "\t"] number - escaped
  if {$number != $chain} {
    set chain $number
    set position 0
  }
  puts $listing "$chain\t$position\t$escaped"
  incr position
  if {[dict exists $after $escaped]} {
    puts $listing "$chain\t$position\t[dict get $after $escaped]"
    incr position
    puts "scan: [dict get $after $escaped] follows $escaped in chain $chain"
    dict unset after $escaped
  }
}
close $stream
close $listing
if {[dict size $after]} {
  error "scan: spare flops after cells that are in no chain: $after"
}

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

if {$route} {
  detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/reports/spare_eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $build_dir/reports/spare_eco_antenna.rpt
}

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "cell changed: $name"
    incr changed
  }
}
if {$changed || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "spare eco: $changed cells added, moved or resized"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "release 2.1 database"
report_slack

write_db      $build_dir/16_spare_eco.odb
write_def     $build_dir/16_spare_eco.def
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
