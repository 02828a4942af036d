# ============================================================================
# floorplan.tcl
# Outline, rows and routing tracks from the netlist
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

read_lef -tech $tech_lef
foreach tag $vt_tags {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef -library $platform_dir/lef/$master.lef
}
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_verilog $netlist
link_design $design

# ----------------------------------------------------------------------------
# Core size from the synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Height is rounded to whole rows and width to whole sites, so the
# utilization lands within a few hundredths of a percent of the target.
# A slot that fixes the core takes its size as given.
if {[info exists core_fixed]} {
  lassign $core_fixed core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {$row_height * round(sqrt($core_target / $core_aspect) / $row_height)}]
  set core_width  [expr {$site_width * round($core_aspect * $core_height / $site_width)}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

source $platform_dir/openRoad/make_tracks.tcl
source flow/m7_reserve.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [open $build_dir/reports/floorplan.txt w]
foreach {name value} [list \
    die_width_um    [format %.3f $die_width] \
    die_height_um   [format %.3f $die_height] \
    die_area_um2    [format %.1f [expr {$die_width * $die_height}]] \
    core_width_um   [format %.3f $core_width] \
    core_height_um  [format %.3f $core_height] \
    core_area_um2   [format %.1f $core_area] \
    cell_count      $cell_count \
    cell_area_um2   [format %.1f $cell_area] \
    macro_area_um2  [format %.1f $macro_area] \
    utilization_pct [format %.2f $utilization]] {
  puts [format "%-16s %s" $name $value]
  puts $report [format "%-16s %s" $name $value]
}
close $report

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
