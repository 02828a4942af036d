# ============================================================================
# spares.tcl
# Spare cell groups for later metal-only changes
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/6_scan_swap.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Occupied sites
# ----------------------------------------------------------------------------

# Macros with their halos, and the taps and end caps already placed
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
  lappend occupied [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {box} {
  global occupied
  lassign $box left bottom right top
  foreach other $occupied {
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# Grid points over the standard-cell area
set pitch [expr {round($spare_pitch * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend points [list $x $y grid]
  }
}

# Points along the centre line of each collar channel, found as the gap
# between a mirrored macro and the macro that faces it
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock] && [$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin]
        && [$other_box xMin] > [$box xMax] && [$other_box xMin] - [$box xMax] < round(2 * $channel_width * $dbu)} {
      set centre [expr {([$box xMax] + [$other_box xMin]) / 2}]
      if {[dict exists $channels $centre]} {
        lassign [dict get $channels $centre] bottom top
        dict set channels $centre [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
      } else {
        dict set channels $centre [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set channel_pitch [expr {round($spare_channel_pitch * $dbu)}]
dict for {centre span} $channels {
  lassign $span bottom top
  for {set y [expr {$bottom + $channel_pitch / 2}]} {$y < $top} {incr y $channel_pitch} {
    lappend points [list $centre $y channel]
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set masters {}
set group_width 0
foreach {suffix name} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name not found"
  }
  lappend masters $suffix $master
  incr group_width [$master getWidth]
}
set tie_master [$db findMaster $spare_tie]
incr group_width [$tie_master getWidth]

# Row that holds a point. Macros split the rows, so several share a height.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

set site [expr {round($site_width * $dbu)}]
set report [open $build_dir/reports/spares.txt w]
puts $report [format "%-10s %-8s %9s %9s  %s" group region x_um y_um cells]
set group 0
set cell_count 0
foreach point $points {
  lassign $point x y region
  set row [row_at $x $y]
  if {$row eq "NULL"} {
    continue
  }
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set x [expr {[$row_box xMin] + $site * (($x - [$row_box xMin]) / $site)}]
  set height [expr {[$row_box yMax] - [$row_box yMin]}]

  # A grid point under a macro or its halo is dropped. Otherwise the group
  # moves east, a site at a time, past any tap or end cap in its way.
  set box [list $x $y [expr {$x + $group_width}] [expr {$y + $height}]]
  if {$region eq "grid" && [overlaps $box]} {
    continue
  }
  set steps 0
  while {[overlaps $box] && $steps < 200} {
    incr x $site
    set box [list $x $y [expr {$x + $group_width}] [expr {$y + $height}]]
    incr steps
  }
  if {[overlaps $box] || [lindex $box 2] > [$row_box xMax]} {
    error [format "no free sites for the spare group at %.2f %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lappend occupied $box

  set prefix ${spare_prefix}${group}
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach {suffix master} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  set cursor $x
  set names {}
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr cursor [[$inst getMaster] getWidth]
    lappend names [[$inst getMaster] getName]
    incr cell_count
  }
  $tie_net setDoNotTouch 1
  puts $report [format "%-10s %-8s %9.3f %9.3f  %s" $prefix $region [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [join $names " "]]
  incr group
}
global_connect

set standard_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr standard_cells
  }
}
puts $report [format "groups %d, spare cells %d, ties %d" $group [expr {$cell_count - $group}] $group]
close $report
puts [format "spare groups: %d, %d spare cells and %d ties among %d cells" $group \
  [expr {$cell_count - $group}] $group $standard_cells]

write_db  $build_dir/6_spares.odb
write_def $build_dir/6_spares.def
