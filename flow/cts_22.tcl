# ============================================================================
# cts_22.tcl
# Clock trees, gated SRAM clock branches, lead and timing repair of release 2.2
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports
load_corners
read_db $build_dir/9_detail_place.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
run_hook cts_start

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports passes by the test pins, which are constant in this mode but
# switch in the others, so every port left without a buffer of its own gets
# one here.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk cfg_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getType] eq "CORE"
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer
}
detailed_placement -max_displacement $detail_max_move

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------

# Each macro's clock pin is driven by its own clock gate, whose enable is the
# macro's chip enable. The tree builder would put the gates and macros on a
# branch of their own, which can arrive far early, so each gate's clock pin
# is taken off here and hung on the register tree below. The gate is found
# by query as the driver of the macro's clock pin and is placed beside that
# pin, so that the gated wire is short and the gate's clock pin, where the
# enable is timed, arrives as little as possible ahead of the macro's.
set srams {}
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  set gate ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set gate [$other getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]
      || [$gate getName] ne [string map {.g_sram.u_sram.u_macro .u_macro_gate.u_icg} $name]} {
    error "the clock pin of $name is not driven by its own clock gate"
  }
  lappend srams $name
  dict set gates $name $gate
  [$gate findITerm CLK] disconnect
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  $gate setLocation [expr {round($pin_x + $sram_gate_offset * $side * $dbu)}] $pin_y
  $gate setPlacementStatus PLACED
}
detailed_placement -max_displacement $detail_max_move

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Tree nets of clk that a macro may hang on, with the FF arrival at their
# driver and its place
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$output eq "NULL" || $net eq "NULL"} {
    continue
  }
  set arrival [clock_arrival [get_pins [$inst getName]/Y] ff]
  if {$arrival eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $net $arrival $x $y]
}

# The launching registers of a macro are those that drive its inputs other
# than the clock pin, which now has the gate in its fan-in.
proc macro_launchers {name} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend inputs $pin
    }
  }
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property [$pin instance] is_macro] && [sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc mean_arrival {pins corner} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no launching register with a clock arrival"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set launchers {}
foreach name $srams {
  dict set launchers $name [macro_launchers $name]
}

# Each macro gets a clock buffer of its own ahead of its gate, so that the
# tree net it hangs on sees one small load and no long wire, and the gate
# stays at the macro's pin. Launch times are taken before any buffer loads
# the tree.
set launches {}
foreach name $srams {
  dict set launches $name [mean_arrival [dict get $launchers $name] ff]
}
set buffers {}
foreach name $srams {
  set inst  [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set location [list [expr {double($pin_x) / $dbu + $sram_buffer_offset * $side}] [expr {double($pin_y) / $dbu}]]
  set net [odb::dbNet_create $block "sram_clock_$name"]
  [[dict get $gates $name] findITerm CLK] connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$name"]
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  dict set buffers $name $buffer
}
global_connect

# The buffer input hangs on the nearest tree net that arrives well before
# the aim, and delay buffers are then put ahead of it one at a time until
# the lead falls inside the window. Wire and load on the chosen net are not
# known ahead, so every step is measured.
foreach name [dict keys $buffers] {
  set buffer [dict get $buffers $name]
  set latest [expr {[dict get $launches $name] - $sram_lead_aim - $sram_tap_early}]
  lassign [$buffer getLocation] buffer_x buffer_y
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$arrival <= $latest && $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  # A macro whose registers sit early on the tree takes the earliest net.
  if {$best eq ""} {
    set earliest 1e12
    foreach tap $taps {
      lassign $tap net arrival x y
      if {$arrival < $earliest} {
        set earliest $arrival
        set best $net
      }
    }
  }
  [$buffer findITerm A] connect $best
}
estimate_parasitics -placement

# The lead grows about 1.7 times from FF to SS, so the window of 30 ps at
# FF and 60 ps at SS leaves only some 6 ps at FF. Whole delay buffers bring
# each lead just above the window, and the size of the macro buffer then
# trims it, measured at both corners.
# The lead is taken at the macro's clock pin, behind its buffer and gate.
proc sram_lead {name corner} {
  global launchers
  return [expr {[mean_arrival [dict get $launchers $name] $corner] - [clock_arrival [get_pins $name/clk] $corner]}]
}
proc sram_leads {name} {
  return [list [sram_lead $name ff] [sram_lead $name ss]]
}
proc lead_margin {leads} {
  global sram_lead_min sram_lead_max
  lassign $leads ff ss
  return [expr {min($ff - $sram_lead_min, $sram_lead_max - $ss)}]
}

proc delay_chain {buffer} {
  set chain {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sram_clock_delay* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

set delays {}
set unsettled [dict keys $buffers]
for {set round 0} {$round < $sram_lead_rounds && [llength $unsettled]} {incr round} {
  set late {}
  foreach name $unsettled {
    if {[sram_lead $name ss] > $sram_lead_max + $sram_lead_tolerance} {
      set buffer [dict get $buffers $name]

      # A long wire from an early tap changes little from FF to SS, so each
      # delay buffer goes halfway along the wire that feeds the chain,
      # which cuts that wire where the cells' own delay can take its place.
      set head $buffer
      foreach delay [delay_chain $buffer] {
        set head $delay
      }
      lassign [$head getLocation] head_x head_y
      set driver_x $head_x
      set driver_y $head_y
      foreach iterm [[[$head findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] driver_x driver_y
        }
      }
      set x [expr {($head_x + $driver_x) / 2.0 / $dbu}]
      set y [expr {($head_y + $driver_y) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $sram_delay_buffer -load_pins [list [get_pins [$head getName]/A]] \
        -location [list $x $y] -buffer_name sram_clock_delay -net_name sram_clock_delay
      dict incr delays $name
      lappend late $name
    }
  }
  estimate_parasitics -placement
  set unsettled $late
}

# The lead is a small difference of two long latencies, so the SS to FF
# ratio of the macro path sets whether the window can be met at all. The
# Vt of the delay buffers changes that ratio, and the macro buffer's size
# and Vt then set the lead. The macro buffer now drives only the gate, so
# the gate, which drives the macro pin, is the coarse knob: a slower gate
# is taken only where its enable keeps the margin of the settings.
proc enable_slack {gate} {
  set paths [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max]
  if {![llength $paths]} {
    error "no timed path to [$gate getName]/ENA"
  }
  return [get_property [lindex $paths 0] slack]
}

set db [ord::get_db]
foreach name $srams {
  set buffer [dict get $buffers $name]
  set gate [dict get $gates $name]
  set chain [delay_chain $buffer]
  set best [list [$gate getMaster] [$buffer getMaster] [lmap delay $chain {$delay getMaster}]]
  set best_margin [lead_margin [sram_leads $name]]
  foreach gate_master $sram_gate_cells {
    $gate swapMaster [$db findMaster $gate_master]
    foreach delay_master $sram_delay_buffers {
      foreach delay $chain {
        $delay swapMaster [$db findMaster $delay_master]
      }
      foreach size $sram_clock_sizes {
        $buffer swapMaster [$db findMaster $size]
        set margin [lead_margin [sram_leads $name]]
        if {$margin > $best_margin && [enable_slack $gate] >= $sram_gate_enable_slack} {
          set best_margin $margin
          set best [list [$gate getMaster] [$buffer getMaster] [lmap delay $chain {$delay getMaster}]]
        }
      }
    }
  }
  lassign $best gate_master buffer_master delay_masters
  $gate swapMaster $gate_master
  $buffer swapMaster $buffer_master
  foreach delay $chain master $delay_masters {
    $delay swapMaster $master
  }
  puts [format "%s: %s and %s after %d delay buffers, margin %.1f ps, enable slack %.1f ps" $name \
    [$gate_master getName] [$buffer_master getName] [llength $chain] $best_margin [enable_slack $gate]]
}
estimate_parasitics -placement

set leads {}
foreach name $srams {
  dict set launches $name [mean_arrival [dict get $launchers $name] ff]
  dict set leads $name [sram_leads $name]
}

set report [open $build_dir/reports/sram_lead.txt w]
puts $report [format "%-44s %9s %9s %9s %6s  %-20s %-22s %s" macro launch_ps lead_ff lead_ss delays buffer gate enable_ps]
dict for {name launch} $launches {
  lassign [dict get $leads $name] lead_ff lead_ss
  set count [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0}]
  puts $report [format "%-44s %9.1f %9.1f %9.1f %6d  %-20s %-22s %.1f" $name $launch $lead_ff $lead_ss $count \
    [[[dict get $buffers $name] getMaster] getName] [[[dict get $gates $name] getMaster] getName] \
    [enable_slack [dict get $gates $name]]]
  if {$lead_ff < $sram_lead_min || $lead_ss > $sram_lead_max} {
    puts "Warning: $name leads its launching registers by [format "%.1f ps at FF and %.1f ps at SS" $lead_ff $lead_ss]"
  }
}
close $report
detailed_placement -max_displacement $detail_max_move

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -corner ss
report_clock_skew -corner ff
report_slack

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement -max_displacement $detail_max_move
check_placement -verbose
estimate_parasitics -placement

report_slack

write_db  $build_dir/10_cts.odb
write_def $build_dir/10_cts.def
