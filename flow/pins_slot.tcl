# ============================================================================
# pins_slot.tcl
# Port pins at the positions of the slot's pin file
# ============================================================================

# A derivative that keeps a slot takes its pins from the slot's release, not
# from its own netlist. Each signal pin gets the one rectangle that the pin
# file gives it, on the same layer and in the same place, and is fixed there
# before any cell is placed. A port without a line in the file, a line
# without a port, or a pin already placed stops the stage.
source flow/settings.tcl
set_thread_count $thread_count
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build_dir/4_pdn.odb

set block [ord::get_db_block]
set tech  [$block getTech]
if {![info exists slot_pin_file]} {
  error "slot_pin_file is not set: the variant settings name the slot's pin file"
}

set handle [open $slot_pin_file]
set placed [dict create]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "$slot_pin_file:$number: [llength $fields] fields, 7 expected"
  }
  lassign $fields name direction layer_name xl yl xh yh
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$slot_pin_file:$number: no port $name in the netlist"
  }
  if {[string toupper [$bterm getIoType]] ne $direction} {
    error "$slot_pin_file:$number: port $name is [$bterm getIoType], the pin file says $direction"
  }
  if {[llength [$bterm getBPins]]} {
    error "port $name already has a pin"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "$slot_pin_file:$number: no layer $layer_name"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $xl $yl $xh $yh
  $bpin setPlacementStatus PLACED
  dict set placed $name 1
}
close $handle

# Every signal port has its pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports have no line in $slot_pin_file: [lrange $missing 0 9]"
}
puts "slot pins: [dict size $placed] pins placed from $slot_pin_file"

write_db  $build_dir/5_pins.odb
write_def $build_dir/5_pins.def
