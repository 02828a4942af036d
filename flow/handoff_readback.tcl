# ============================================================================
# handoff_readback.tcl
# The block's abstract and one Liberty view in a top session
# ============================================================================

# A one-instance top is built from the abstract's signal pins, linked
# against the Liberty view, and timed with every port on the block's clock,
# as a top would first read the block. Any pin that the two views do not
# share stops the session.
source flow/settings.tcl
set lef_file $::env(READBACK_LEF)
set lib_file $::env(READBACK_LIB)
set mode     $::env(READBACK_MODE)
set work     $::env(READBACK_DIR)
file mkdir $work

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef_file

# Signal pins and directions from the abstract's text
set handle [open $lef_file]
set pins [dict create]
set pin ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
    dict set pins $pin direction [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
    dict set pins $pin use [string tolower $use]
  } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} {
    set pin ""
  }
}
close $handle

set signals [dict create]
dict for {name fields} $pins {
  if {[dict exists $fields use] && [dict get $fields use] in {power ground}} {
    continue
  }
  if {![dict exists $fields direction]} {
    error "abstract pin $name has no direction"
  }
  dict set signals $name [dict get $fields direction]
}
if {![dict size $signals]} {
  error "no signal pin in $lef_file"
}

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

# Bus bits become scalar top ports with the same names.
set buses [dict create]
dict for {name direction} $signals {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
}
set ports {}
set connections {}
dict for {base indices} $buses {
  if {![llength $indices]} {
    lappend ports "[dict get $signals $base] $base"
    lappend connections ".${base}(${base})"
    continue
  }
  set bits {}
  foreach index [lsort -integer -decreasing $indices] {
    set bit "\\$base\[$index\] "
    lappend ports "[dict get $signals $base\[$index\]] $bit"
    lappend bits $bit
  }
  if {[llength $indices] != [lindex [lsort -integer -decreasing $indices] 0] + 1} {
    error "abstract bus $base is not contiguous from bit 0"
  }
  lappend connections ".$base\({[join $bits {, }]})"
}
set top_file $work/itp_top.v
set handle [open $top_file w]
puts $handle "module itp_top ("
puts $handle "  [join $ports ",\n  "]"
puts $handle ");"
puts $handle "  itp u_itp ("
puts $handle "    [join $connections ",\n    "]"
puts $handle "  );"
puts $handle "endmodule"
close $handle

# ----------------------------------------------------------------------------
# Link and compare
# ----------------------------------------------------------------------------

# Pin names from the view's text, then the link
set handle [open $lib_file]
set view_pins [lsort -unique [regexp -all -inline {\mpin\("[^"]+"\)} [read $handle]]]
close $handle
set view_pins [lmap pin $view_pins { string range $pin 5 end-2 }]
set abstract_pins [lsort [dict keys $signals]]
set only_abstract [lmap pin $abstract_pins { if {$pin in $view_pins} continue; set pin }]
set only_view [lmap pin $view_pins { if {$pin in $abstract_pins} continue; set pin }]
if {[llength $only_abstract]} {
  error "[llength $only_abstract] abstract pins have no pin in $lib_file: [lrange $only_abstract 0 9]"
}
if {[llength $only_view]} {
  error "[llength $only_view] pins of $lib_file are not in the abstract: [lrange $only_view 0 9]"
}

read_liberty $lib_file
read_verilog $top_file
link_design itp_top

# ----------------------------------------------------------------------------
# Timing at the block's ports
# ----------------------------------------------------------------------------

# Every synchronous port is timed with no outside delay, so that the report
# gives the view's own arcs. The control port is on cfg_clk outside shift,
# and the resets are asynchronous there.
set period [expr {[info exists ::env(READBACK_PERIOD)] ? $::env(READBACK_PERIOD) : 1111}]
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  set control_clock clk
} else {
  create_clock -name clk -period $period [get_ports clk]
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
  set control_clock cfg_clk
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk" || ($mode ne "shift" && $name in {cfg_clk rst_n cfg_rst_n})} {
    continue
  }
  set clock [expr {[regexp {^cfg_(req|we|addr|wdata)} $name] ? $control_clock : "clk"}]
  set_input_delay 0 -clock $clock $port
}
foreach port [all_outputs] {
  set clock [expr {[regexp {^cfg_(ack|rdata)} [get_full_name $port]] ? $control_clock : "clk"}]
  set_output_delay 0 -clock $clock $port
}

set report [open $::env(READBACK_REPORT) w]
puts $report "view         [file tail $lib_file]"
puts $report "abstract     [file tail $lef_file], [dict size $signals] signal pins"
puts $report "linked pins  [llength $view_pins] of [dict size $signals]"
set failing {}
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no $side path through the view $lib_file"
  }
  puts $report [format "%-12s %d endpoints, worst slack %.1f ps, %s -> %s" \
    [expr {$side eq "max" ? "setup arcs" : "hold arcs"}] [llength $paths] [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if {[get_property $worst slack] < 0} {
    lappend failing "$side [format %.1f [get_property $worst slack]] ps"
  }
}
close $report

# A release whose views must meet every arc fails on any arc under 0 ps
if {[info exists ::env(READBACK_REQUIRE_MET)] && $::env(READBACK_REQUIRE_MET) && [llength $failing]} {
  error "arcs of $lib_file under 0 ps: [join $failing {, }]"
}
