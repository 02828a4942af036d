# ============================================================================
# reset_ports.tcl
# rst_n assertion to the reset-closed outputs
# ============================================================================

# The session loads the sign-off inputs of one mode and corner, as
# critical_paths.tcl does. Timing analysis passes no arc from a flop's
# asynchronous clear to its output unless asked, so the assertion of rst_n
# through the port reset to the five gated outputs is timed here with those
# arcs enabled. Each output must meet the bound that the constraints give
# the reset pin, one clk period less the port's output budget.
set_thread_count [expr {[info exists ::env(RESET_PORTS_THREADS)] ? $::env(RESET_PORTS_THREADS) : 4}]
set mode   $::env(RESET_PORTS_MODE)
set corner $::env(RESET_PORTS_CORNER)
set run    $::env(RESET_PORTS_SIGNOFF)
set timing $run/timing/$mode/$corner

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
foreach file $libraries {
  read_liberty [string trim $file \"]
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef

set_cmd_units -time ns -capacitance fF
read_sdc $timing/effective.sdc
set_cmd_units -time ps -capacitance fF
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# ----------------------------------------------------------------------------
# Clear arcs
# ----------------------------------------------------------------------------

set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Reset to outputs
# ----------------------------------------------------------------------------

# A margin in ps beyond the constraints' bound can be asked for, which the
# failure case uses.
set margin [expr {[info exists ::env(RESET_PORTS_MARGIN)] ? $::env(RESET_PORTS_MARGIN) : 0}]
set report [open $::env(RESET_PORTS_REPORT) w]
puts $report [format "%-14s %10s %10s %10s  %s" output delay_ps slack_ps margin_ps verdict]
set failed 0
foreach output {lu_req_ready lu_rsp_valid rt_ready mbist_done mbist_fail} {
  set paths [find_timing_paths -path_delay max -from [get_ports rst_n] -to [get_ports $output]]
  if {![llength $paths]} {
    puts $report [format "%-14s %10s %10s %10s  %s" $output - - $margin "FAIL no path from rst_n"]
    incr failed
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  set delay [get_property [lindex [get_property $path points] end] arrival]
  set verdict [expr {$slack >= $margin ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts $report [format "%-14s %10.1f %10.1f %10.1f  %s" $output $delay $slack $margin $verdict]
}
puts $report [expr {$failed ? "FAIL $failed of 5 outputs in $mode at $corner" : "PASS 5 of 5 outputs in $mode at $corner"}]
close $report
if {$failed} {
  error "$failed of 5 reset-closed outputs miss their bound in $mode at $corner"
}
