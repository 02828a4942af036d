# ============================================================================
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build_dir/5_pins.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flop has QN only, like the plain one, so every functional pin
# keeps its net. SI stays open until the chains are stitched by location.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_swap_map $base]_$suffix"]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of every clock gate it infers low. Each one
# goes to scan_en, so that shift clocks every flop behind a gate, and a tie
# cell left with nothing to drive is removed.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates_connected 0
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_connected
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach other [$net getITerms] {
      odb::dbInst_destroy [$other getInst]
    }
    odb::dbNet_destroy $net
  }
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/scan_swap.txt w]
puts $report [format "%-28s %6d" scan_flops $swapped]
puts $report [format "%-28s %6d" clock_gates_to_scan_en $gates_connected]
dict for {name count} $kept {
  puts $report [format "%-28s %6d" "unscanned $name" $count]
}
close $report
puts "swapped $swapped flops; left [dict values $kept] of [dict keys $kept] unscanned"

write_db  $build_dir/6_scan_swap.odb
write_def $build_dir/6_scan_swap.def
write_verilog $build_dir/6_scan_swap.v
