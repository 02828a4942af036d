# ============================================================================
# change_picture.tcl
# Picture of a spare-cell change alone, to lay over its layout
# ============================================================================

# The layout keeps only the spare cells used and the wires of
# the nets that the map touches, since a picture session cannot highlight.
# Fed from the same DEF outline and pins, the picture lines up with the one
# of route_picture.tcl.
source flow/settings.tcl
set picture_def  $::env(PICTURE_DEF)
set picture_file $::env(PICTURE_FILE)
set map_file     $::env(PICTURE_MAP)

read_lef -tech $tech_lef
foreach tag $vt_tags {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef -library $platform_dir/lef/$master.lef
}
read_def $picture_def

# Cells and nets of the change
set block [ord::get_db_block]
set nets {}
set cells {}
set stream [open $map_file]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] inst_name pin net_name
  if {[string match spare_* $inst_name]} {
    dict set cells $inst_name 1
  }
  if {![string match *_tie_net $net_name]} {
    dict set nets $net_name 1
  }
}
close $stream

foreach net [$block getNets] {
  if {[dict exists $nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "change picture: [dict size $nets] nets, [dict size $cells] spare cells"

set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width_um / 1600}] \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} \
  $picture_file
