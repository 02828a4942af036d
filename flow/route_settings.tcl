# ============================================================================
# route_settings.tcl
# Clock tree, routing and finishing settings of itp
# ============================================================================

source flow/settings.tcl

set sdc_shift            [expr {[info exists ::env(PNR_SDC_SHIFT)] ? $::env(PNR_SDC_SHIFT) : "constraints/itp_shift.sdc"}]

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# A layout tool may add steps of its own at named points of each stage.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc run_hook {name} {
  if {[llength [info commands ::hook_$name]]} {
    ::hook_$name
  }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF, with both corners in one session.
proc load_corners {} {
  define_corners ss ff
  foreach file [corner_libraries SS] {
    read_liberty -corner ss $file
  }
  foreach file [corner_libraries FF] {
    read_liberty -corner ff $file
  }
}

# Setup at SS and hold at FF, in ps
proc report_slack {} {
  puts [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
    [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising clk arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean arrival at the registers that start paths into a macro's inputs, at
# FF unless another corner is named
proc launch_arrival {inst_name {corner ff}} {
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set arrivals {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property [$pin instance] is_macro] || ![sta::is_clock $pin]} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no launching register found for $inst_name"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set port_buffer          BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer     M5
set clock_max_skew       20
set clock_max_slew       45
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SRAM clock pins lead the registers that drive their inputs by 30 to 60 ps
# at FF. The aim lies below the middle of that window, because the routed
# clock wires add to the lead.
set sram_lead_min        30
set sram_lead_max        60
set sram_lead_aim        40
set sram_lead_tolerance  8
set sram_lead_rounds     8
set sram_clock_buffer    BUFx6f_ASAP7_75t_L
set sram_delay_buffer    BUFx2_ASAP7_75t_L

# Each macro buffer starts on a tree net that arrives at least this much
# before the aim, and delay buffers close the rest.
set sram_tap_early       45

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin         10
set hold_margin          8
set eco_hold_margin      5
set eco_slew_margin      10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set layer_adjustments    {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.05 M7 0.10}
set congestion_report    congestion.rpt

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Fill takes plain filler cells only, because decap cells laid after the
# routes can break spacing to the wires beside them. Each Vt has its own,
# since a gap takes the implant of the cells beside it.
set filler_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the values of the platform's extraction rules.
set supply_voltage       0.63
set m8_resistance        8.4e-3
set m9_resistance        8.9e-3

# A derivative layout replaces some of the values above with its own.
if {[info exists ::env(PNR_VARIANT_SETTINGS)] && $::env(PNR_VARIANT_SETTINGS) ne ""} {
  source $::env(PNR_VARIANT_SETTINGS)
}
