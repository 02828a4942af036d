# ============================================================================
# taps.tcl
# Well taps, end caps and tie cells
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build_dir/2_macros.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis may pick a tie cell of any Vt, so each flavour is split.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TIE* $name]} {
    dict set tie_masters $name 1
  }
}
foreach name [dict keys $tie_masters] {
  set port [expr {[string match TIEHI* $name] ? "H" : "L"}]
  repair_tie_fanout -separation 1 [get_lib_pins */$name/$port]
}

write_db  $build_dir/3_taps.odb
write_def $build_dir/3_taps.def
