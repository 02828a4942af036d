# ============================================================================
# report_leakage.tcl
# Leakage power of a routed database at SS, and its share by threshold voltage
# ============================================================================

# Leakage does not depend on activity, so the power report's leakage column
# is read with the functional constraints and no workload. The cells are
# also counted by threshold voltage, fill and taps aside.
source flow/route_settings.tcl
set_thread_count $thread_count
set database $::env(LEAKAGE_DB)
set sdc      $::env(LEAKAGE_SDC)
set output   $::env(LEAKAGE_OUT)

foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $database
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

with_output_to_variable text {report_power -digits 6}
set leakage ""
foreach line [split $text \n] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leak total]} {
    set leakage $leak
  }
}
if {$leakage eq ""} {
  error "no Total line in the power report"
}

set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} { continue }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    error "cell [$inst getName] has a master of no known Vt: [$master getName]"
  }
  dict incr counts $vt
  incr cells
}

set out [open $output w]
puts $out [format "leakage_mw     %.4f" [expr {$leakage * 1e3}]]
puts $out [format "cells          %d" $cells]
foreach vt {R L SL} {
  puts $out [format "%-14s %d (%.2f %%)" ${vt}VT_cells [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
close $out
puts [exec cat $output]
