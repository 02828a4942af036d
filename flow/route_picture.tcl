# ============================================================================
# route_picture.tcl
# Picture of the routed layout
# ============================================================================

source flow/settings.tcl
set picture_def   [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/final.def"}]
set picture_file  [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/reports/routed.png"}]

read_lef -tech $tech_lef
foreach tag $vt_tags {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef -library $platform_dir/lef/$master.lef
}
read_def $picture_def

# Signal layers only, since M8 and M9 straps would cover the whole die
set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width_um / 1600}] \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} \
  $picture_file
