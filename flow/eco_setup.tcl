# ============================================================================
# eco_setup.tcl
# Functional setup mended by Vt swaps on the routed database
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports
set source [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "15_lead_trim"}]
set target [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "16_eco_setup"}]

load_corners
read_db $build_dir/$source.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "before the setup repair"
report_slack

# ----------------------------------------------------------------------------
# Threshold swaps on failing paths
# ----------------------------------------------------------------------------

# The shift stage's hold buffers can lengthen a path that func bounds, such
# as a scan input into a cfg_clk chain head. Only the cells of failing paths
# change, and only in threshold voltage, so every footprint, place and wire
# stays and no buffer is taken out.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -few_cells -skip_buffer_removal

puts "after the setup repair"
report_slack

write_db  $build_dir/$target.odb
write_def $build_dir/$target.def
