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

# ----------------------------------------------------------------------------
# Macro dependence
# ----------------------------------------------------------------------------

# The SRAM macros have a typical model only. A port arc that passes one
# would carry that model at every corner, so the library comment says
# whether any does, and such figures are marked as estimates.
set macro_pins [get_pins *u_macro/*]
set through_macros 0
foreach side {max min} {
  incr through_macros [llength [find_timing_paths -path_delay $side -from [all_inputs] -to $macro_pins \
    -group_path_count 100000 -endpoint_path_count 1]]
  incr through_macros [llength [find_timing_paths -path_delay $side -from $macro_pins -to [all_outputs] \
    -group_path_count 100000 -endpoint_path_count 1]]
}
if {$through_macros} {
  set comment "$through_macros port paths pass an SRAM macro, whose model is typical only: their arcs are estimates"
} else {
  set comment "no port path passes an SRAM macro, so no arc rests on the macros' typical-only model"
}
puts "macro dependence: $comment"

set file [open $::env(MODEL_LIB)]
set text [read $file]
close $file
if {[string first {comment : "";} $text] < 0} {
  error "no empty library comment in $::env(MODEL_LIB)"
}
set text [string map [list {comment : "";} "comment : \"$comment\";"] $text]
set file [open $::env(MODEL_LIB) w]
puts -nonewline $file $text
close $file
