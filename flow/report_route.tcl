# ============================================================================
# report_route.tcl
# Extracted timing, clocks and supply drop of a routed stage
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports
set mode  [expr {[info exists ::env(ROUTE_MODE)] ? $::env(ROUTE_MODE) : "func"}]
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "final"}]
set sdc   [dict get [list func $sdc_func mbist $sdc_mbist shift $sdc_shift] $mode]

define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach file [corner_libraries [string toupper $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report_file $build_dir/reports/route_${stage}_$mode.txt
set report [open $report_file w]
proc put {name value} {
  upvar report report
  puts $report [format "%-24s %s" $name $value]
  puts [format "%-24s %s" $name $value]
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

puts $report "mode $mode, stage $stage, SS setup, FF hold, extracted parasitics"
puts $report ""
put cells            $cells
put slvt_pct         [format %.2f [expr {100.0 * $slvt / $cells}]]
put cell_area_um2    [format %.1f $cell_area]
put macro_area_um2   [format %.1f $macro_area]
put core_area_um2    [format %.1f $core_area]
put utilization_pct  [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

put setup_wns_ps     [format %.1f [worst_slack -max -corner ss]]
put setup_tns_ps     [format %.1f [total_negative_slack -max -corner ss]]
put hold_wns_ps      [format %.1f [worst_slack -min -corner ff]]
put hold_tns_ps      [format %.1f [total_negative_slack -min -corner ff]]
put hold_wns_ss_ps   [format %.1f [worst_slack -min -corner ss]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Registers of clk and the port registers among them, as signoff's clocks
# check takes them: rising-edge register clock pins, no macros or gates
set registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  lappend registers $pin
}
set port_cells {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  dict set port_cells [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_cells [get_full_name [$pin instance]] 1
}

if {$mode ne "shift"} {
  foreach corner {ss tt ff} {
    set arrivals {}
    set port_arrivals {}
    foreach pin $registers {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      lappend arrivals $arrival
      if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
        lappend port_arrivals $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread 0.0
    foreach arrival $port_arrivals {
      set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    put clock_mean_${corner}_ps     [format %.1f $mean]
    put clock_range_${corner}_ps    [format "%.1f %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    put port_offset_${corner}_ps    [format "%.1f (%d registers)" $spread [llength $port_arrivals]]
  }

  set worst_slew 0.0
  foreach pin $registers {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  put clock_slew_ps [format "%.1f (largest at a register, all corners)" $worst_slew]
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set lead [expr {[launch_arrival $name] - [clock_arrival [get_pins $name/clk] ff]}]
    put "lead $name" [format "%.1f ps" $lead]
  }
}

# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the grid reaches its pins
# on M9, so they take the extraction rules' values here.
if {$mode ne "shift"} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss
  }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

close $report
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 \
  -format end >> $report_file
report_checks -path_delay max -corner ss -group_path_count 2 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 \
  -format end >> $report_file
report_checks -path_delay min -corner ff -group_path_count 1 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
