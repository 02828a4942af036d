# ============================================================================
# picture.tcl
# Picture of the placed layout for the README
# ============================================================================

source flow/settings.tcl
set picture_def   [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/9_detail_place.def"}]
set picture_file  [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/reports/placed.png"}]

read_lef -tech $tech_lef
foreach tag $vt_tags {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef -library $platform_dir/lef/$master.lef
}
read_def $picture_def

set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
# Cells and macros only, since the grid and the wires would hide them
save_image -resolution [expr {$width_um / 800}] \
  -display_option {Layers/* false} $picture_file
