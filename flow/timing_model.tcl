# ============================================================================
# timing_model.tcl
# Liberty view of the routed block, one mode and corner
# ============================================================================

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]
set mode   $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded. With several corners in one
# session the model takes the slow corner's clock-to-output at every corner.
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $build_dir/final.odb

# The SDC is the mode's copy without set_driving_cell, so that no arc of the
# model carries the delay of a driver on the clock port.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name itp_${mode}_$corner -cell_name itp $::env(MODEL_LIB)
