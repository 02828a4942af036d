# ============================================================================
# clock_figures.tcl
# Port register offsets and SRAM clock leads of one corner
# ============================================================================

# The session loads what the sign-off run loaded for one mode and corner, as
# flow/critical_paths.tcl does, so that every arrival is the sign-off's own.
set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]
set mode   [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set corner $::env(CLOCK_CORNER)
set run    $::env(CLOCK_SIGNOFF)
set table  $::env(CLOCK_TABLE)
set timing $run/timing/$mode/$corner

set port_groups {lookup lu_* retire rt_* redirect redir_*}
set clock_name  clk

# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------

foreach file [list $timing/sta.tcl $timing/effective.sdc $run/parasitics/$corner.spef $run/layout/final.odb] {
  if {![file exists $file]} {
    error "sign-off input $file is missing"
  }
}
set script [open $timing/sta.tcl]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
  error "no library list in $timing/sta.tcl"
}
suppress_message STA 1212
foreach file $libraries {
  read_liberty [string trim $file \"]
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef

set_cmd_units -time ns -capacitance fF
read_sdc $timing/effective.sdc
set_cmd_units -time ps -capacitance fF

# The loads of the constraints reach the nets' reduced models only when the
# parasitics are read again, as the sign-off run does.
read_spef $run/parasitics/$corner.spef

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Arrival of the rising clock edge at a pin, midway between early and late,
# which is how the sign-off helper counts a register's latency
proc rise_arrival {pin} {
  global clock_name
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc is_macro {cell} {
  return [string match fakeram* [get_property $cell ref_name]]
}

proc is_clock_gate {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# Sinks of the mean: rising-edge registers that clk reaches, without macros
# and clock gates. Registers that clk reaches only in another mode (the
# control port behind the test clock mux) have no clk arrival here and are
# no sinks either, as in the sign-off run.
set arrival [dict create]
set elsewhere 0
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[is_macro $cell] || [is_clock_gate $cell]} {
    continue
  }
  set time [rise_arrival $pin]
  if {$time eq ""} {
    incr elsewhere
    continue
  }
  dict set arrival [get_full_name $cell] [list [get_full_name $pin] $time]
}
if {[dict size $arrival] == 0} {
  error "no $clock_name register with an arrival in $mode at $corner"
}
set total 0.0
dict for {cell entry} $arrival {
  set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / [dict size $arrival]}]

# The helper's own figure, which the port budgets count from
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set signoff_mean [mean_clock_arrival $clock_name]

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# What an endpoint or startpoint belongs to: a sink of the mean, a macro, a
# clock gate, a register without a clk arrival, or none (a port or an
# unloaded buffer of an unused input bit)
proc kind_of {pin} {
  global arrival registers
  if {[$pin is_top_level_port]} {
    return [list open ""]
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $arrival $name]} {
    return [list sink $name]
  } elseif {[is_macro $cell]} {
    return [list macro $name]
  } elseif {[is_clock_gate $cell]} {
    return [list gate $name]
  } elseif {[dict exists $registers $name]} {
    return [list none $name]
  }
  return [list open $name]
}

# The table appears only once it is whole.
set out [open $table.part w]
puts $out [format "%-6s %-8s %s %s" corner $corner $mode $run]
puts $out [format "%-6s %-8s %10.3f %10.3f %6d %6d" mean $clock_name $mean $signoff_mean [dict size $arrival] $elsewhere]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A port register is one that an input port reaches, or that drives an
# output port, through combinational logic alone.
set ports_seen 0
foreach {group pattern} $port_groups {
  set reached [dict create]
  foreach port [get_ports -quiet $pattern] {
    incr ports_seen
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      lassign [kind_of $pin] kind cell
      if {$kind ne "open"} {
        dict lappend reached [list $kind $cell] [get_full_name $port]
      }
    }
  }
  dict for {key ports} $reached {
    lassign $key kind cell
    set port [lindex [lsort $ports] 0]
    if {$kind eq "sink"} {
      lassign [dict get $arrival $cell] pin time
      puts $out [format "%-6s %-8s %-60s %10.3f %10.3f %s" port $group $pin $time [expr {$time - $mean}] $port]
    } else {
      puts $out [format "%-6s %-8s %-60s %10s %10s %s" $kind $group $cell - - $port]
    }
  }
}
if {$ports_seen == 0} {
  error "no lu_*, rt_* or redir_* port found"
}

# ----------------------------------------------------------------------------
# SRAM clock leads
# ----------------------------------------------------------------------------

set macros [get_cells -filter "ref_name =~ fakeram*" *u_macro]
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/clk]
  set pin_time [rise_arrival $clock_pin]
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend inputs $pin
    }
  }
  set launching [dict create]
  set skipped 0
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    lassign [kind_of $pin] kind cell
    if {$kind eq "sink"} {
      dict set launching $cell [lindex [dict get $arrival $cell] 1]
    } elseif {$kind in {none gate}} {
      incr skipped
    }
  }
  set count [dict size $launching]
  if {$pin_time eq "" || $count == 0} {
    puts $out [format "%-6s %-60s %10s %10s %6d %10s %6d" sram $name \
      [expr {$pin_time eq "" ? "none" : [format %.3f $pin_time]}] none $count none $skipped]
    continue
  }
  set sum 0.0
  foreach time [dict values $launching] {
    set sum [expr {$sum + $time}]
  }
  set register_mean [expr {$sum / $count}]
  puts $out [format "%-6s %-60s %10.3f %10.3f %6d %10.3f %6d" sram $name $pin_time $register_mean $count \
    [expr {$register_mean - $pin_time}] $skipped]
}
if {[llength $macros] == 0} {
  puts $out [format "%-6s %s" sram none]
}
close $out
file rename -force $table.part $table
