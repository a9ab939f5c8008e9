# Pin placement

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set core [$block getCoreArea]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_lly}]
set layer_h $::env(PIN_LAYER_HORIZONTAL)
set layer_v $::env(PIN_LAYER_VERTICAL)

# Shift ports across the channels
# Each she_out bit faces the shw_in bit of the same index, and each she_in
# bit the shw_out bit, so neighbours join by straight wires.
set shift_bits [llength [get_ports -quiet shw_in*]]
if {$shift_bits} {
  set pitch $::env(SHIFT_PIN_PITCH)
  set start [expr {$core_lly + $::env(SHIFT_PIN_START) * $core_height}]
  set start [expr {ceil($start / $::env(TRACK_PITCH_Y)) * $::env(TRACK_PITCH_Y)}]
  set top [expr {$start + (2 * $shift_bits - 1) * $pitch}]
  if {$top > $core_lly + 0.5 * $core_height} { error "pins: shift ports reach above the southern half" }
  for {set bit 0} {$bit < $shift_bits} {incr bit} {
    set y [expr {$start + 2 * $bit * $pitch}]
    foreach {west east offset} {shw_in she_out 0 shw_out she_in 1} {
      set y_pin [expr {$y + $offset * $pitch}]
      place_pin -pin_name "$west\[$bit\]" -layer $layer_h -location [list 0 $y_pin] -pin_size {0.6 0.2} -force_to_die_boundary
      place_pin -pin_name "$east\[$bit\]" -layer $layer_h -location [list $die_width $y_pin] -pin_size {0.6 0.2} -force_to_die_boundary
    }
  }
  puts [format "pins: %d shift ports from %.2f to %.2f um on the west and east edges" [expr {4 * $shift_bits}] $start $top]
}

# Fix the ports that the level places itself
set fixed_ports {}
if {[info exists ::env(FIXED_SOUTH_PORTS)]} {
  foreach {port x} $::env(FIXED_SOUTH_PORTS) {
    place_pin -pin_name $port -layer $layer_v -location [list $x 0] -pin_size {0.2 0.72} -force_to_die_boundary
    lappend fixed_ports $port
    puts [format "pins: %s on the south edge at %.2f um" $port $x]
  }
}

# Keep the other ports on the south edge, in the regions of the level
foreach {from to patterns} $::env(SOUTH_PIN_REGIONS) {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {![string match sh?_* $name] && $name ni $fixed_ports} { lappend names $name }
  }
  set x0 [expr {$from * $die_width}]
  set x1 [expr {$to * $die_width}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $x0 $x1] -pin_names $names
  puts [format "pins: %d ports on the south edge from %.0f to %.0f um" [llength $names] $x0 $x1]
}

# Place the cells roughly to order the ports by their loads
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins -hor_layers $layer_h -ver_layers $layer_v

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$bterm getName] is not placed" }
}

save_stage
