# ============================================================================
# m7_reserve.tcl
# M7 tracks on the block's own two positions in three
# ============================================================================

# The router and the grid may use only the tracks laid here. Every third
# track from the die's left edge is left out and belongs to the top level.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer M7]
set die   [$block getDieArea]
set old_grid [$block findTrackGrid $layer]
if {$old_grid ne "NULL"} {
  odb::dbTrackGrid_destroy $old_grid
}
set grid [odb::dbTrackGrid_create $block $layer]

set pitch  [expr {round($m7_pitch * $dbu)}]
set period [expr {$m7_reserve_period * $pitch}]
set first  [expr {round($m7_first_track * $dbu)}]
for {set index 0} {$index < $m7_reserve_period} {incr index} {
  if {$index == $m7_reserved_index} {
    continue
  }
  set origin [expr {[$die xMin] + $first + $index * $pitch}]
  set count  [expr {([$die xMax] - $origin) / $period + 1}]
  $grid addGridPatternX $origin $count $period
}
set count [expr {([$die yMax] - [$die yMin] - $first) / $pitch + 1}]
$grid addGridPatternY [expr {[$die yMin] + $first}] $count $pitch

puts [format "M7 tracks: %d of %d positions kept, reserved pitch %.3f um" \
  [expr {$m7_reserve_period - 1}] $m7_reserve_period [expr {double($period) / $dbu}]]
