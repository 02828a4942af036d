# ============================================================================
# reset_edges.tcl
# rst_n assertion: the reset-closed outputs against the edge that resets the
# logic behind them
# ============================================================================

# The session loads the sign-off inputs of one mode and corner, as
# critical_paths.tcl does, with the arcs from a flop's asynchronous clear to
# its output enabled, since timing analysis passes none unless asked.
#
# The rule (interface specification, section 9): for a fall of rst_n at any
# point of a clk cycle, the logic behind the lookup, retire and BIST outputs
# takes the reset at no clk edge at which lu_req_ready, lu_rsp_valid,
# rt_ready, mbist_done or mbist_fail can still be seen high at the far end
# of its output budget.
#
# rst_n is timed here as an input on clk with no input delay, so a fall at
# time 0 stands for a fall anywhere in a cycle, and the constraints' own
# exceptions on the pin are removed for this session:
#
# - Each output's setup slack is that of the fall reaching it against the
#   next edge less its output budget, from the mean clock arrival, as its
#   port budget counts.
# - Each clk register, clock gate or macro pin that the fall reaches without
#   passing a register (its first stage) has a hold slack. A register can
#   take the fall at an edge if the fall reaches it up to its hold time after
#   that edge, so a fall at most that slack before an edge is taken there,
#   and later falls go to the next edge.
# - A first stage that is a named reset stage register passes the reset on
#   one edge later, and that only through data pins. Any other first stage
#   is logic that takes the reset at the edge at which it takes the fall.
#
# So an output meets the rule against a first stage when its setup slack,
# plus the stage's hold slack, plus one clk period for each edge beyond the
# second at which the logic takes the reset, is at least zero. Both slacks
# keep the clock uncertainty, which makes the sum 41 ps short of the rule.
# The flops of the reset synchronizers, which the fall clears at once, are
# not first stages, and neither are cfg_clk flops.
set_thread_count [expr {[info exists ::env(RESET_EDGES_THREADS)] ? $::env(RESET_EDGES_THREADS) : 4}]
set mode    $::env(RESET_EDGES_MODE)
set corner  $::env(RESET_EDGES_CORNER)
set run     $::env(RESET_EDGES_SIGNOFF)
set stages  $::env(RESET_EDGES_STAGES)
set timing  $run/timing/$mode/$corner
set outputs {lu_req_ready lu_rsp_valid rt_ready mbist_done mbist_fail}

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
set_cmd_units -time ns
set period [expr {[get_property [get_clocks clk] period] * 1000.0}]
set_cmd_units -time ps

# ----------------------------------------------------------------------------
# rst_n as a clk input, clear arcs enabled
# ----------------------------------------------------------------------------

set sta_preset_clear_arcs_enabled 1
# The constraints bound rst_n only to the synchronizer clears and hold-check
# nothing from it. Both exceptions name rst_n with cfg_rst_n in one list.
unset_path_exceptions -setup -from [get_ports {cfg_rst_n rst_n}]
unset_path_exceptions -hold -from [get_ports {cfg_rst_n rst_n}]
set_input_delay 0 -clock [get_clocks clk] [get_ports rst_n]

set report [open $::env(RESET_EDGES_REPORT) w]
puts $report "mode $mode corner $corner clk period [format %.1f $period] ps"
puts $report "reset stage registers: $stages"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set failed 0
set out_slack {}
set out_delay {}
foreach output $outputs {
  set paths [find_timing_paths -path_delay max -from [get_ports rst_n] -to [get_ports $output]]
  if {![llength $paths]} {
    puts $report "FAIL $output: no timed path from rst_n"
    incr failed
    continue
  }
  set path [lindex $paths 0]
  if {[get_property $path endpoint_clock] eq "" || [get_name [get_property $path endpoint_clock]] ne "clk"} {
    puts $report "FAIL $output: the path from rst_n is not checked against clk"
    incr failed
    continue
  }
  dict set out_slack $output [get_property $path slack]
  dict set out_delay $output [get_property [lindex [get_property $path points] end] arrival]
}

# ----------------------------------------------------------------------------
# First stages
# ----------------------------------------------------------------------------

proc instance_of {pin} {
  return [get_full_name [$pin instance]]
}

proc is_stage {inst} {
  foreach pattern $::stages {
    if {[string match $pattern $inst]} {
      return 1
    }
  }
  return 0
}

# Every endpoint the fall reaches, with its worst hold path
set paths [find_timing_paths -path_delay min -from [get_ports rst_n] \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
  error "no hold path from rst_n in $mode at $corner"
}

# The registers that the fall clears at once: a clear or preset pin among
# the endpoints
set cleared {}
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} {
    continue
  }
  set lib_port [get_property $pin lib_pin_name]
  if {[regexp {^(RESETN|SETN|CLRN|PRESETN|RN|SN)$} $lib_port]} {
    dict set cleared [instance_of $pin] $lib_port
  }
}

set firsts {}
set skipped_cfg 0
set skipped_cleared 0
set stage_count 0
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [instance_of $pin]
  if {[dict exists $cleared $inst]} {
    incr skipped_cleared
    continue
  }
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "clk"} {
    incr skipped_cfg
    continue
  }
  set slack [get_property $path slack]
  if {[is_stage $inst]} {
    set edges 2
    incr stage_count
  } else {
    set edges 1
  }
  lappend firsts [list [get_full_name $pin] $edges $slack [get_property [lindex [get_property $path points] end] arrival]]
}

# A reset stage register passes the reset on through data pins only
foreach stage_pin [lsort -unique [lmap first $firsts { if {[lindex $first 1] == 2} { lindex $first 0 } else continue }]] {
  set inst [string range $stage_pin 0 [expr {[string last / $stage_pin] - 1}]]
  set stage_paths [find_timing_paths -path_delay max -from [get_cells $inst] \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $stage_paths]} {
    puts $report "FAIL stage $inst has no timed path to the logic it resets"
    incr failed
  }
  puts $report "stage $inst reaches [llength $stage_paths] endpoints"
  foreach stage_path $stage_paths {
    set end [get_property $stage_path endpoint]
    if {[$end is_top_level_port]} {
      puts $report "FAIL stage $inst reaches the port [get_full_name $end] without a register"
      incr failed
      continue
    }
    if {[regexp {^(RESETN|SETN|CLRN|PRESETN|RN|SN)$} [get_property $end lib_pin_name]]} {
      puts $report "FAIL stage $inst reaches the asynchronous pin [get_full_name $end]"
      incr failed
    }
  }
}

puts $report "first stages: [llength $firsts] ($stage_count reset stage pins, [expr {[llength $firsts] - $stage_count}] others); skipped [dict size $cleared] registers cleared at once ($skipped_cleared data pins) and $skipped_cfg cfg_clk endpoints"
if {![llength $firsts]} {
  puts $report "FAIL no clk endpoint of rst_n beyond the synchronizers"
  incr failed
}

# ----------------------------------------------------------------------------
# Each output against the worst first stage
# ----------------------------------------------------------------------------

# The earliest the fall can reach logic that resets at an edge, counted in
# the margin: the stage's hold slack plus (edges - 2) periods.
set worst {}
foreach first $firsts {
  lassign $first pin edges slack arrival
  set credit [expr {$slack + ($edges - 2) * $period}]
  if {![llength $worst] || $credit < [lindex $worst 0]} {
    set worst [list $credit $pin $edges $slack $arrival]
  }
}
set other_worst {}
foreach first $firsts {
  lassign $first pin edges slack arrival
  if {$edges != 1} {
    continue
  }
  if {![llength $other_worst] || $slack < [lindex $other_worst 1]} {
    set other_worst [list $pin $slack $arrival]
  }
}
if {[llength $worst]} {
  lassign $worst credit pin edges slack arrival
  puts $report [format "worst first stage: %s, edge %d, fall arrives %.1f ps (earliest), hold slack %.1f ps" $pin $edges $arrival $slack]
}
if {[llength $other_worst]} {
  lassign $other_worst pin slack arrival
  puts $report [format "worst logic taking the fall directly: %s, fall arrives %.1f ps (earliest), hold slack %.1f ps" $pin $arrival $slack]
}
puts $report [format "%-14s %10s %10s %10s  %s" output fall_ps setup_ps margin_ps verdict]
foreach output $outputs {
  if {![dict exists $out_slack $output] || ![llength $worst]} {
    continue
  }
  set margin [expr {[dict get $out_slack $output] + [lindex $worst 0]}]
  set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts $report [format "%-14s %10.1f %10.1f %10.1f  %s" $output [dict get $out_delay $output] [dict get $out_slack $output] $margin $verdict]
}
# The latest output's path and the worst first stage's path go to the log
set latest {}
dict for {output delay} $out_delay {
  if {![llength $latest] || $delay > [lindex $latest 1]} {
    set latest [list $output $delay]
  }
}
if {[llength $latest]} {
  report_checks -path_delay max -from [get_ports rst_n] -to [get_ports [lindex $latest 0]] -fields {fanout cap slew} -digits 1
}
if {[llength $worst]} {
  report_checks -path_delay min -from [get_ports rst_n] -to [get_pins [lindex $worst 1]] -fields {fanout cap slew} -digits 1
}
puts $report [expr {$failed ? "FAIL $failed in $mode at $corner" : "PASS 5 of 5 outputs in $mode at $corner"}]
close $report
if {$failed} {
  error "$failed reset edge failures in $mode at $corner"
}
