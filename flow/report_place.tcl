# ============================================================================
# report_place.tcl
# Timing, cells and utilization after placement
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
set mode [expr {[info exists ::env(PLACE_MODE)] ? $::env(PLACE_MODE) : "func"}]
set sdc  [expr {$mode eq "mbist" ? $sdc_mbist : $sdc_func}]

define_corners ss ff
foreach file [corner_libraries SS] {
  read_liberty -corner ss $file
}
foreach file [corner_libraries FF] {
  read_liberty -corner ff $file
}
read_db $build_dir/9_detail_place.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
estimate_parasitics -placement

set report_file $build_dir/reports/place_$mode.txt
set report [open $report_file w]

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[$master isSequential]} {
    incr flops
  }
}

puts $report "mode $mode, SS setup and FF hold, ideal clocks, placement parasitics"
puts $report ""
foreach {name value} [list \
    cells           $cells \
    sequential      $flops \
    slvt_pct        [format %.2f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2   [format %.1f $cell_area] \
    macro_area_um2  [format %.1f $macro_area] \
    core_area_um2   [format %.1f $core_area] \
    utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    setup_wns_ps    [format %.1f [worst_slack -max -corner ss]] \
    setup_tns_ps    [format %.1f [total_negative_slack -max -corner ss]] \
    hold_wns_ps     [format %.1f [worst_slack -min -corner ff]] \
    hold_tns_ps     [format %.1f [total_negative_slack -min -corner ff]]] {
  puts $report [format "%-16s %s" $name $value]
  puts [format "%-16s %s" $name $value]
}
close $report

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 \
  -format end >> $report_file
report_checks -path_delay max -corner ss -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 \
  -format end >> $report_file
report_checks -path_delay min -corner ff -group_path_count 1 -digits 1 >> $report_file
