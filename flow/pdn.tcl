# ============================================================================
# pdn.tcl
# Power grid from the rails to the M9 pins
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/3_taps.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513

# M7 straps are one track wide, VDD and VSS side by side on the two free
# tracks of a group. The grid counts the offset from the core edge to the
# strap centre, so it is taken from the first free track past a reserved one
# and moved five groups (0.96 um) in from the core edge.
set m7_group     [expr {$m7_reserve_period * $m7_pitch}]
set m7_free      [expr {$m7_first_track + ($m7_reserved_index + 1) * $m7_pitch}]
set m7_offset    [expr {fmod($m7_free - $core_left, $m7_group)}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $m7_group}]
}
set m7_offset [expr {$m7_offset + 5 * $m7_group}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -extend_to_boundary \
  -pitch [expr {$m7_strap_groups * $m7_group}] -offset $m7_offset

add_pdn_stripe -grid core -layer M8 -width $m89_width -spacing 2.0 -pitch $m89_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $m89_width -spacing 2.0 -pitch $m89_pitch -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m89_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are M4 bars across the whole macro, taken up by M5
# straps of their own. The grid halo is half the row halo, so the rail of
# the last row beside a macro still meets core straps.
set sram_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $build_dir/4_pdn.odb
write_def $build_dir/4_pdn.def
