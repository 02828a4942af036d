# ============================================================================
# extract.tcl
# Parasitics of the routed block for the top
# ============================================================================

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]

# The cell libraries are read although extraction needs no timing. Without
# them the pin vias were left out of the networks, and a sample net came
# out with half the resistance that sign-off extracts.
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build_dir/final.odb

source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
