# ============================================================================
# abstract.tcl
# Pin abstract of the routed block
# ============================================================================

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]
read_db $build_dir/final.odb

# Every layer in use is closed over the whole die. The reserved M7 tracks
# are cut out of that obstruction afterwards (flow/lef_m7_strips.py).
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
