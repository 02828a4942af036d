# ============================================================================
# global_place.tcl
# Timing-driven global placement around the SRAM columns
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
foreach file [corner_libraries SS] {
  read_liberty $file
}
# A derivative may add a stage ahead of this one.
set place_start [expr {[info exists ::env(PNR_PLACE_START)] ? $::env(PNR_PLACE_START) : "6_scan_swap"}]
read_db $build_dir/$place_start.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}

# ----------------------------------------------------------------------------
# Constraints and supplies
# ----------------------------------------------------------------------------

# Scan inputs stay open until the chains are stitched after this stage, so
# they are the only endpoints left out here.
file mkdir $build_dir/reports
set unconstrained_file $build_dir/reports/unconstrained_global.txt
check_setup -unconstrained_endpoints -verbose > $unconstrained_file
set channel [open $unconstrained_file]
set unconstrained {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match Warning:* $line] && ![string match */SI $line]} {
    lappend unconstrained $line
  }
}
close $channel
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [[$iterm getMTerm] getName] of [$inst getName] is not connected"
    }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  $build_dir/7_global_place.odb
write_def $build_dir/7_global_place.def
