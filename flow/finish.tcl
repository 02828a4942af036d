# ============================================================================
# finish.tcl
# Filler cells, supplies and the final database
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
set routed [expr {[info exists ::env(PNR_ROUTED)] ? $::env(PNR_ROUTED) : "14_eco_shift"}]
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build_dir/$routed.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# Every row must be filled from end to end, taps and end caps included.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set empty [expr {$row_area - $placed_area}]
puts [format "rows %.1f um2, cells %.1f um2, left empty %.3f um2" \
  [expr {$row_area / 1e6}] [expr {$placed_area / 1e6}] [expr {$empty / 1e6}]]
if {$empty > 0} {
  error "rows are not filled"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
