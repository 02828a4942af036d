# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build_dir/7_global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------

# Spare flops of a derivative stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops for $scan_chain_count chains"
}

# ----------------------------------------------------------------------------
# cfg_clk flops
# ----------------------------------------------------------------------------

# A derivative's settings may ask that no chain start or end on a cfg_clk
# flop. Those flops are found from the cfg_clk port forward through the
# cells that pass a clock: buffers, inverters, the test clock mux and the
# clock input of a clock gate.
set end_rule [expr {[info exists scan_end_clock_rule] && $scan_end_clock_rule}]
set cfg_clk_flops [dict create]
if {$end_rule} {
  set front [list [[$block findBTerm cfg_clk] getNet]]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        if {$pin eq "CLK"} {
          dict set cfg_clk_flops [$inst getName] 1
        }
      } elseif {[regexp {^(BUF|INV|HB|AO22)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
          }
        }
      }
    }
  }
  if {![dict size $cfg_clk_flops]} {
    error "no flop found on cfg_clk"
  }
  puts "scan chain ends: [dict size $cfg_clk_flops] cfg_clk flops kept off the chain ends"
}

# Each chain takes one horizontal band of equal flop count. Inside the band
# it runs east along the lower half and back west along the upper half, so
# both of its ends lie near the scan pins on the west edge.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set band  [lrange $flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
  set order {}
  foreach item [concat $lower $upper] {
    lappend order [lindex $item 0]
  }

  # A chain must not end on the first stage of a synchronizer, which would
  # put a metastable flop straight onto a scan output. With the end rule
  # of a derivative, it must neither start nor end on a cfg_clk flop, so
  # that each scan pin meets a clk flop and is timed like any clk port.
  set end [expr {[llength $order] - 1}]
  while {$end > 0} {
    set name [[lindex $order $end] getName]
    set hit [expr {$end_rule && [dict exists $cfg_clk_flops $name]}]
    foreach pattern $scan_sync_first {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      break
    }
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]
  }
  if {$end_rule} {
    set start 0
    while {$start < [llength $order] - 1 && [dict exists $cfg_clk_flops [[lindex $order $start] getName]]} {
      incr start
    }
    if {$start > 0} {
      set head [lindex $order $start]
      set order [concat [list $head] [lreplace $order $start $start]]
      puts "scan chain $chain: [$head getName] moved to the head past $start cfg_clk flops"
    }
    foreach position {0 end} {
      set name [[lindex $order $position] getName]
      if {[dict exists $cfg_clk_flops $name]} {
        error "scan chain $chain: the flop at $position, $name, is a cfg_clk flop"
      }
    }
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Net of the cell output pin of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The RTL ties every scan output low. Its drivers are removed, together with
# tie cells that are left with nothing to drive.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach net $inputs {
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
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %7s  %-40s %s" chain length first last]
set listing [open $build_dir/scan_chains.tsv w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [$inst findITerm QN]
    set previous [$previous getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    puts $listing "$chain\t$position\t[$inst getName]"
    incr position
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
  puts $report [format "%-6d %7d  %-40s %s" $chain [llength $order] [[lindex $order 0] getName] [$last getName]]
}
close $listing
close $report
global_connect

write_db  $build_dir/8_scan_stitch.odb
write_def $build_dir/8_scan_stitch.def
write_verilog $build_dir/8_scan_stitch.v
