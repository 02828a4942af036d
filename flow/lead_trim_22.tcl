# ============================================================================
# lead_trim_22.tcl
# SRAM clock lead of release 2.2 trimmed by Vt swaps on the routed database
# ============================================================================

source flow/route_settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports
set source [expr {[info exists ::env(TRIM_FROM)] ? $::env(TRIM_FROM) : "14_eco_shift"}]
set target [expr {[info exists ::env(TRIM_TO)] ? $::env(TRIM_TO) : "15_lead_trim"}]

load_corners
read_db $build_dir/$source.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Leads on the routed layout
# ----------------------------------------------------------------------------

set srams {}
set launchers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend srams $name
  # The clock pin has the macro's gate in its fan-in, so it is left out.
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
  dict set launchers $name $pins
}

proc sram_lead {name corner} {
  global launchers
  set arrivals {}
  foreach pin [dict get $launchers $name] {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$mean - [clock_arrival [get_pins $name/clk] $corner]}]
}
# The router's extraction reads the GTC leads 1.3 to 2.1 ps longer at FF
# and 1.6 to 2.6 ps longer at SS than sign-off's (run record R13), so the
# trim aims inside the window by these guards.
proc lead_margin {name} {
  global sram_lead_min sram_lead_max sram_trim_guard_ff sram_trim_guard_ss
  return [expr {min([sram_lead $name ff] - $sram_lead_min - $sram_trim_guard_ff,
                    $sram_lead_max - $sram_trim_guard_ss - [sram_lead $name ss])}]
}

# Buffers between the tree and a macro's clock pin, the macro buffer first.
# The walk passes the macro's clock gate, whose cell is left as it is.
proc clock_chain {name} {
  set chain {}
  set gate [string map {.g_sram.u_sram.u_macro .u_macro_gate.u_icg} $name]
  set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [$driver getName] eq $gate} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "" || ![string match sram_clock_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

# A Vt swap keeps the footprint and the pins, so no wire changes. Every
# combination of Vts over the chain is tried, and the one with the widest
# margin at FF and SS is kept.
proc vt_masters {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base vt]} {
    return [list $master]
  }
  set masters {}
  foreach flavour {R L SL} {
    set other [[ord::get_db] findMaster $base$flavour]
    if {$other ne "NULL"} {
      lappend masters $other
    }
  }
  return $masters
}

# Every list that takes one item from each list given
proc combinations {lists} {
  if {![llength $lists]} {
    return [list {}]
  }
  set result {}
  foreach rest [combinations [lrange $lists 1 end]] {
    foreach item [lindex $lists 0] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# The macro's gate takes part with the Vts of the settings, and a
# combination is kept only where the gate's enable keeps its margin.
proc enable_slack {gate} {
  set paths [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max]
  if {![llength $paths]} {
    error "no timed path to [$gate getName]/ENA"
  }
  return [get_property [lindex $paths 0] slack]
}

set report [open $build_dir/reports/sram_lead_trim.txt w]
puts $report [format "%-44s %9s %9s %9s %9s %6s  %-22s %s" macro before_ff before_ss after_ff after_ss swaps gate enable_ps]
set total_swaps 0
foreach name $srams {
  set before [list [sram_lead $name ff] [sram_lead $name ss]]
  set swaps 0
  if {[lead_margin $name] < $sram_trim_margin} {
    set gate [$block findInst [string map {.g_sram.u_sram.u_macro .u_macro_gate.u_icg} $name]]
    set chain [concat [list $gate] [clock_chain $name]]
    set start [lmap buffer $chain {$buffer getMaster}]
    set best $start
    set best_margin [lead_margin $name]
    set choices [lmap master $start {vt_masters $master}]
    set gate_choices {}
    foreach master [lindex $choices 0] {
      if {[$master getName] in $sram_gate_cells} {
        lappend gate_choices $master
      }
    }
    lset choices 0 $gate_choices
    foreach masters [combinations $choices] {
      foreach buffer $chain master $masters {
        $buffer swapMaster $master
      }
      set margin [lead_margin $name]
      if {$margin > $best_margin + 0.05 && [enable_slack $gate] >= $sram_gate_enable_slack} {
        set best $masters
        set best_margin $margin
      }
    }
    foreach buffer $chain master $best original $start {
      $buffer swapMaster $master
      if {$master ne $original} {
        incr swaps
      }
    }
  }
  incr total_swaps $swaps
  set gate [$block findInst [string map {.g_sram.u_sram.u_macro .u_macro_gate.u_icg} $name]]
  puts $report [format "%-44s %9.1f %9.1f %9.1f %9.1f %6d  %-22s %.1f" $name {*}$before \
    [sram_lead $name ff] [sram_lead $name ss] $swaps [[$gate getMaster] getName] [enable_slack $gate]]
}
close $report
puts "lead trim: $total_swaps Vt swaps"
report_slack

write_db  $build_dir/$target.odb
write_def $build_dir/$target.def
