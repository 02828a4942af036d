# ============================================================================
# eco_timing.tcl
# Release 1.2 timing ECO on the routed 1.1 database, one pass a run
# ============================================================================

# Passes, in order, each from the database of the one before:
#   swap    threshold-voltage swaps in place, which keep every footprint, pin
#           and wire, so nothing is placed or routed again
#   size    sizing on extracted parasitics; resized cells are legalized
#           with every other cell locked, and their nets routed again
#   buffer  buffers where sizing could not reach, then hold at FF, with
#           every start cell locked
# Every pass times func and mbist at SS and hold at FF on extracted
# parasitics before and after. The clock tree is held by dont_touch.
source flow/route_settings.tcl
set_thread_count $thread_count
set pass    $::env(ECO12_PASS)
set from_db $::env(ECO12_FROM)
set to_db   $::env(ECO12_TO)
set sdc     $::env(ECO12_SDC)
set out_dir [file dirname $to_db]
file mkdir $out_dir/reports

load_corners
read_db $from_db
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal ${min_signal_layer}-${max_signal_layer} -clock ${min_clock_layer}-${max_signal_layer}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The port budgets count from the mean clock arrival, which the constraints
# find when they are read, so the wires are extracted first.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The func and mbist constraints of release 1.2 differ only in the case
# value of mbist_mode, so one session times both by switching it.
proc set_mode {mode} {
  set_case_analysis [dict get {func 0 mbist 1} $mode] [get_ports mbist_mode]
}

proc report_modes {label} {
  foreach mode {func mbist} {
    set_mode $mode
    puts [format "%-24s %-5s setup WNS %7.1f TNS %9.1f fails %4d, hold FF WNS %6.1f fails %3d, hold SS WNS %6.1f" \
      $label $mode \
      [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
      [llength [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] \
      [worst_slack -min -corner ff] \
      [llength [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] \
      [worst_slack -min -corner ss]]
  }
  set_mode func
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Masters and places of the cells at the start of the pass
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# The clock tree, its buffers, gates and nets, is not changed by any pass.
set held_nets 0
set held_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set_dont_touch [get_nets -quiet [$net getName]]
  incr held_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held_cells
      }
    }
  }
}
puts "clock tree held: $held_nets nets, $held_cells driving cells"

report_modes "before $pass"

# Vt of a master: the suffix after _ASAP7_75t_
proc master_vt {name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  return $vt
}

# Cells that the pass gave another master, by kind of change
proc count_changes {block start_cells} {
  set swapped 0
  set sized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isFiller]} { continue }
    if {![dict exists $start_cells $name]} {
      incr added
      continue
    }
    set old [lindex [dict get $start_cells $name] 0]
    if {$old eq $master} { continue }
    regsub {_ASAP7_75t_[A-Z]+$} $old {} old_base
    regsub {_ASAP7_75t_[A-Z]+$} $master {} new_base
    if {$old_base eq $new_base} { incr swapped } else { incr sized }
  }
  return [list $swapped $sized $added]
}

# ----------------------------------------------------------------------------
# Pass: threshold-voltage swaps
# ----------------------------------------------------------------------------

if {$pass eq "swap"} {
  # Only same-footprint moves of another Vt: no cell grows, moves or
  # changes a pin, so the routed wires stay as they are. Each mode is
  # repaired in turn, and func once more after mbist.
  foreach mode {func mbist func} {
    set_mode $mode
    repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -skip_last_gasp
  }
  lassign [count_changes $block $start_cells] swapped sized added
  if {$sized || $added} {
    error "the swap pass sized $sized cells and added $added"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
      error "the swap pass moved $name"
    }
  }
  puts "swap pass: $swapped cells swapped to another Vt"
}

# ----------------------------------------------------------------------------
# Placement of changed cells
# ----------------------------------------------------------------------------

# Start cells whose master is unchanged are locked while cells are
# legalized, so that only resized and new cells can move. Fill comes out
# first so that larger cells find room, and the finish stage puts it back.
proc lock_unchanged {block start_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[[$inst getMaster] getName] eq [lindex [dict get $start_cells $name] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

proc moved_cells {block start_cells} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
      lappend moved $name
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Pass: sizing
# ----------------------------------------------------------------------------

# Sizing alone, on the extracted parasitics of the routed wires, in func
# and then mbist. The resized cells are legalized with every other start
# cell locked, and only the nets of cells that changed or moved are routed
# again.
if {$pass eq "size"} {
  remove_fillers
  global_route -start_incremental
  foreach mode {func mbist} {
    set_mode $mode
    repair_timing -setup -sequence size -setup_margin $setup_margin -skip_last_gasp
  }
  set_mode func
  # The sizer keeps a resized cell's centre, which shifts its origin. Every
  # start cell goes back to its origin, so that a larger cell that has room
  # on its right stays where it was and only one that overlaps its
  # neighbour is moved by the legalizer.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { continue }
    lassign [lindex [dict get $start_cells $name] 1] x y
    $inst setLocation $x $y
  }
  set locked [lock_unchanged $block $start_cells]
  detailed_placement
  unlock $locked
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out_dir/reports/size_congestion.rpt
  detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer \
    -output_drc $out_dir/reports/size_drc.rpt \
    -verbose 1
  run_hook detail_route_end
}

# ----------------------------------------------------------------------------
# Pass: buffers and hold
# ----------------------------------------------------------------------------

# The router's repair for a routed database (tools hook eco_buffer) with
# every start cell locked, so that it can only add buffers where sizing left
# a miss and mend hold at FF, in func and then mbist. It routes the changed
# nets, extracts again and takes back a round that lost.
if {$pass eq "buffer"} {
  source $::env(ECO12_HOOKS)
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach mode {func mbist} {
    set_mode $mode
    run_hook eco_buffer
    report_modes "buffered in $mode"
  }
  set_mode func
  unlock $locked
}

if {$pass in {size buffer}} {
  set moved [moved_cells $block $start_cells]
  puts "pass $pass: [llength $moved] start cells moved"
  set file [open $out_dir/reports/moved_[file rootname [file tail $to_db]].txt w]
  puts $file [join $moved \n]
  close $file
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_modes "after $pass"
lassign [count_changes $block $start_cells] swapped sized added
puts "pass $pass: swapped $swapped, sized $sized, added $added"

write_db  $to_db
write_def [file rootname $to_db].def
