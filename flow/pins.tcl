# ============================================================================
# pins.tcl
# Port pins by interface and edge
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build_dir/4_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set centre_x   [expr {$die_width / 2}]

# Port names of a list of patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Clock and reset, north centre
# ----------------------------------------------------------------------------

set pitch [expr {[[[$block getTech] findLayer $pin_layer_ns] getPitch] / double($dbu)}]
place_pin -pin_name clk   -layer $pin_layer_ns -location [list [expr {$centre_x - 2 * $pitch}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_ns -location [list [expr {$centre_x + 2 * $pitch}] $die_height] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Lookup, north
# ----------------------------------------------------------------------------

set half [expr {$pin_span_north * $die_width / 2}]
set north [list [expr {$centre_x - $half}] [expr {$centre_x + $half}]]
if {[info exists pin_region_north]} {
  set north $pin_region_north
}
set_io_pin_constraint -region [format "top:%.3f-%.3f" {*}$north] -pin_names [port_names {lu_*}]

# ----------------------------------------------------------------------------
# Retire and redirect, south
# ----------------------------------------------------------------------------

set half [expr {$pin_span_south * $die_width / 2}]
set south [list [expr {$centre_x - $half}] [expr {$centre_x + $half}]]
if {[info exists pin_region_south]} {
  set south $pin_region_south
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" {*}$south] -pin_names [port_names {rt_* redir_*}]

# ----------------------------------------------------------------------------
# Control port, scan and BIST, west
# ----------------------------------------------------------------------------

# The west pins stay below the chooser columns, beside the control port.
set west_top [expr {$pin_span_west * $die_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == [[$block getCoreArea] xMin]} {
    set bottom [expr {double([[$inst getBBox] yMin]) / $dbu - $macro_halo}]
    set west_top [expr {min($west_top, $bottom)}]
  }
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {double([[$block getCoreArea] yMin]) / $dbu}] $west_top] \
  -pin_names [port_names {cfg_* scan_* test_mode mbist_*}]

place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_ns -min_distance $pin_min_tracks -min_distance_in_tracks

write_db  $build_dir/5_pins.odb
write_def $build_dir/5_pins.def
