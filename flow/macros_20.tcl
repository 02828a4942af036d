# ============================================================================
# macros_20.tcl
# SRAM fields of the square derivative
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Banks by table
# ----------------------------------------------------------------------------

# Banks of one table, sorted by name so that bank 0 comes first
proc table_banks {master_name table} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*${table}*" [$inst getName]]} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 4} {
    error "expected 4 banks of $master_name under $table, found [llength $banks]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
}

set gtc     [table_banks fakeram_256x64  u_gtc]
set ltc     [table_banks fakeram_256x64  u_ltc]
set lht     [table_banks fakeram7_256x32 u_lht]
set chooser [table_banks fakeram7_128x64 u_chooser]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Columns, west to east
# ----------------------------------------------------------------------------

# The west field is one pair whose columns carry the GTC banks above the
# chooser banks. The east field is the LHT pair back to back with the LTC
# pair. The west column of each pair is mirrored so that its pins (left
# edge, M4) face the channel.
lassign [macro_size [lindex $chooser 0]] chooser_width chooser_height
lassign [macro_size [lindex $gtc 0]]     gtc_width gtc_height
lassign [macro_size [lindex $lht 0]]     lht_width lht_height
lassign [macro_size [lindex $ltc 0]]     ltc_width ltc_height

# Positions are snapped to the site grid, up going east and down going west.
proc site_up {x} {
  global site_width
  return [expr {$site_width * ceil($x / $site_width - 1e-6)}]
}
proc site_down {x} {
  global site_width
  return [expr {$site_width * floor($x / $site_width + 1e-6)}]
}

set west_x         [site_up $core_left]
set west_east_x    [site_up [expr {$west_x + $gtc_width + $channel_width}]]
set west_field_end [expr {$west_east_x + $gtc_width}]

set ltc_east_x     [site_down [expr {$core_right - $ltc_width}]]
set ltc_west_x     [site_down [expr {$ltc_east_x - $channel_width - $ltc_width}]]
set lht_east_x     [site_down [expr {$ltc_west_x - $back_gap - $lht_width}]]
set lht_west_x     [site_down [expr {$lht_east_x - $channel_width - $lht_width}]]
set east_field_start $lht_west_x

set spine_width [expr {$east_field_start - $west_field_end}]
if {$spine_width < $channel_width} {
  error [format "spine of %.2f um is narrower than a channel" $spine_width]
}

# ----------------------------------------------------------------------------
# Rows of the columns
# ----------------------------------------------------------------------------

# Bottom edges sit on 2.16 um, a common multiple of the row height and the
# M4 pitch, so the pins land on tracks. The GTC banks take the highest such
# place under the core's top, and the chooser banks the highest below them.
set snap 2.16
set pair_height    [expr {2 * $gtc_height + $stack_gap}]
set gtc_bottom     [expr {$snap * floor(($core_top - $west_field_top_gap - $pair_height) / $snap + 1e-6)}]
set chooser_bottom [expr {$snap * floor(($gtc_bottom - $stack_gap - 2 * $chooser_height - $stack_gap) / $snap + 1e-6)}]
set west_top       [expr {$gtc_bottom + $pair_height}]

# The east columns are centred in height, rounded up to the snap, since
# the updater in the south strip is larger than the lookup front.
set east_bottom [expr {$snap * ceil(($core_bottom + $core_top - $pair_height) / 2 / $snap)}]
set east_top    [expr {$east_bottom + $pair_height}]

# Place one column of two banks, the first bank on top
proc place_column {banks x bottom orientation} {
  global stack_gap
  lassign [macro_size [lindex $banks 0]] width height
  set y [expr {$bottom + $height + $stack_gap}]
  foreach inst $banks {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y - $height - $stack_gap}]
  }
}

place_column [lrange $gtc 0 1]     $west_x      $gtc_bottom     MY
place_column [lrange $gtc 2 3]     $west_east_x $gtc_bottom     R0
place_column [lrange $chooser 0 1] $west_x      $chooser_bottom MY
place_column [lrange $chooser 2 3] $west_east_x $chooser_bottom R0
place_column [lrange $lht 0 1]     $lht_west_x  $east_bottom    MY
place_column [lrange $lht 2 3]     $lht_east_x  $east_bottom    R0
place_column [lrange $ltc 0 1]     $ltc_west_x  $east_bottom    MY
place_column [lrange $ltc 2 3]     $ltc_east_x  $east_bottom    R0

# Every macro must lie inside the core, and place_macro has already refused
# any overlap between them.
foreach inst [concat $chooser $gtc $lht $ltc] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

foreach inst [concat $chooser $gtc $lht $ltc] {
  set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
}

# Collar channels take their collars and hold buffers, but general logic is
# held to a lower density so the pin mouths keep room for their wires.
foreach {west_x_edge west_width east_x bottom top} [list \
    $west_x     $gtc_width $west_east_x $chooser_bottom $west_top \
    $lht_west_x $lht_width $lht_east_x  $east_bottom    $east_top \
    $ltc_west_x $ltc_width $ltc_east_x  $east_bottom    $east_top] {
  set left  [expr {$west_x_edge + $west_width}]
  set right $east_x
  create_blockage -region [list $left $bottom $right $top] -max_density $channel_density
  create_blockage -region [list $left $bottom [expr {$left + $pin_mouth_depth}] $top] \
    -max_density $pin_mouth_density
  create_blockage -region [list [expr {$right - $pin_mouth_depth}] $bottom $right $top] \
    -max_density $pin_mouth_density
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/macros.txt w]
puts $report [format "%-36s %-16s %-6s %9s %9s" instance master orient x_um y_um]
foreach inst [concat $chooser $gtc $lht $ltc] {
  lassign [$inst getLocation] x y
  puts $report [format "%-36s %-16s %-6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report [format "spine_width_um %.3f" $spine_width]
close $report
puts [format "spine %.2f um wide, between x %.2f and %.2f" $spine_width $west_field_end $east_field_start]
puts [format "west field y %.2f to %.2f, east field y %.2f to %.2f" $chooser_bottom $west_top $east_bottom $east_top]

write_db  $build_dir/2_macros.odb
write_def $build_dir/2_macros.def
