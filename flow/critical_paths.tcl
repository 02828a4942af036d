# ============================================================================
# critical_paths.tcl
# Named critical paths from the sign-off inputs
# ============================================================================

# The session loads what the sign-off run loaded for one mode and corner: its
# database, libraries and parasitics and the constraints that it applied, so
# that the slacks are those of its timing reports.
set_thread_count [expr {[info exists ::env(CRITICAL_THREADS)] ? $::env(CRITICAL_THREADS) : 4}]
set mode   $::env(CRITICAL_MODE)
set corner $::env(CRITICAL_CORNER)
set run    $::env(CRITICAL_SIGNOFF)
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

# The applied constraints are written in ns and fF.
set_cmd_units -time ns -capacitance fF
read_sdc $timing/effective.sdc
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# Register to register means within clk, macros included, so that the
# bounded crossings of the control port stay out of it.
set sequential [concat [all_registers -clock clk -cells] [get_cells *u_macro]]
set ltc_addresses [get_pins u_ltc.*u_macro/addr_in*]

set setup_paths [dict create \
  register_to_register [list -from $sequential -to $sequential] \
]
if {$mode eq "func"} {
  dict set setup_paths serial_local_lookup [list -from [get_pins u_lht.*capture_q*/CLK] -to [get_pins u_ltc.*u_macro/addr_in*]]
  dict set setup_paths select_stage        [list -from [get_pins u_ltc.*capture_q*/CLK] -to [get_pins u_lookup.lu_rsp_*/D]]
  dict set setup_paths checkpoint_restore  [list -from [get_pins {u_history.entry_q*/CLK u_history.redirect_select_q*/CLK}]]
  dict set setup_paths north_inputs        [list -from [get_ports {lu_req_valid lu_req_pc[*] lu_cancel}]]
  dict set setup_paths north_outputs       [list -to [get_ports {lu_req_ready lu_rsp_*}]]
  dict set setup_paths south_inputs        [list -from [get_ports {redir_* rt_valid rt_pc[*] rt_target[*] rt_meta[*]}]]
  dict set setup_paths south_outputs       [list -to [get_ports rt_ready]]
}
set hold_paths [dict create \
  all_endpoints {} \
]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc port_or_pin {object} {
  return [get_full_name $object]
}

set summary [open $::env(CRITICAL_SUMMARY) w]
set details [open $::env(CRITICAL_DETAILS) w]
puts $summary [format "%-22s %-5s %-6s %9s  %s" path check corner slack_ps "startpoint -> endpoint"]

foreach {check side groups} [list setup max $setup_paths hold min $hold_paths] {
  if {($check eq "setup") != ($corner ne "FF")} {
    continue
  }
  dict for {name arguments} $groups {
    # The worst path launched and captured by one clock, so that no bound
    # between clocks stands in for a timed path.
    set path ""
    foreach candidate [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1000 -endpoint_path_count 1] {
      set launch  [get_property $candidate startpoint_clock]
      set capture [get_property $candidate endpoint_clock]
      # A path from rst_n, which has no input delay, has no launch clock.
      # Its set_max_delay bound is reported by the reset checks instead.
      if {$launch eq "NULL"} {
        continue
      }
      if {$launch ne "" && $capture ne "" && [get_full_name $launch] ne [get_full_name $capture]} {
        continue
      }
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      error "no $check path found for $name in $mode at $corner"
    }
    set start [port_or_pin [get_property $path startpoint]]
    set end   [port_or_pin [get_property $path endpoint]]
    puts $summary [format "%-22s %-5s %-6s %9.1f  %s -> %s" $name $check $corner [get_property $path slack] $start $end]
    puts $details "==== $name, $check, $mode, $corner"
    # The report runs in a scope of its own, so its arguments are put in.
    set report ""
    set command [list report_checks -path_delay $side -through [get_property $path startpoint] \
      -to [get_property $path endpoint] -format full_clock_expanded -digits 1 -fields {fanout}]
    with_output_to_variable report $command
    if {![string match "*slack*" $report]} {
      error "no path report for $name in $mode at $corner"
    }
    puts $details $report
  }
}
close $summary
close $details
