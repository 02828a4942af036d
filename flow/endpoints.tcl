# ============================================================================
# endpoints.tcl
# Every failing endpoint of one mode and corner on a routed database
# ============================================================================

# One corner is loaded, as the sign-off timing loads it. The list holds the
# worst path of each endpoint whose slack is under zero, for setup at SS and
# for hold at the corner given.
source flow/route_settings.tcl
set_thread_count $thread_count
set database $::env(ENDPOINTS_DB)
set sdc      $::env(ENDPOINTS_SDC)
set corner   $::env(ENDPOINTS_CORNER)
set check    $::env(ENDPOINTS_CHECK)
set output   $::env(ENDPOINTS_OUT)

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $database
# The port budgets count from the mean clock arrival, which the constraints
# find when they are read, so the wires are extracted first.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set side [dict get {setup max hold min} $check]
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set out [open $output.new w]
puts $out [join {check corner slack_ps startpoint endpoint start_clock end_clock} "\t"]
foreach path $paths {
  set launch  [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $out [join [list $check $corner [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$launch eq "" ? "-" : [get_full_name $launch]}] \
    [expr {$capture eq "" ? "-" : [get_full_name $capture]}]] "\t"]
}
close $out
file rename -force $output.new $output
puts "$check at $corner: [llength $paths] failing endpoints, worst [format %.1f [worst_slack -$side]] ps"
