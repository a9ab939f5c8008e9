# Power grid

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and top straps of the core
set top_layer $::env(SUPPLY_PIN_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
foreach {layer width pitch offset} $::env(CORE_STRAPS) {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
foreach {lower upper} $::env(CORE_CONNECTS) {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# Metal5 straps across the SRAMs' Metal4 supply pins
set srams [lsearch -all -inline -glob $::env(MACRO_NAMES) RM_IHPSG13_*]
if {[llength $srams]} {
  define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -halo $::env(MACRO_HALO)
  add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_MACRO_WIDTH) -pitch $::env(M5_MACRO_PITCH) -offset [expr {$::env(M5_MACRO_PITCH) / 2}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers [list Metal5 $::env(SRAM_GRID_TOP)]
}

# Join hardened blocks at their supply pins
set blocks [lsearch -all -inline -glob -not $::env(MACRO_NAMES) RM_IHPSG13_*]
if {[llength $blocks]} {
  define_pdn_grid -name blocks -macro -cells $blocks -halo $::env(MACRO_HALO)
  foreach {layer width pitch offset} $::env(BLOCK_STRAPS) {
    add_pdn_stripe -grid blocks -layer $layer -width $width -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}
}

pdngen

# Record the supply taps on the top straps along the north and south edges
if {$::env(SUPPLY_TAPS) ne ""} {
  set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set lines {}
  foreach {net edge fraction} $::env(SUPPLY_TAPS) {
    set x [expr "$die_width * $fraction"]
    set best {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} continue
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[ord::dbu_to_microns [$box xMin]] > $x || [ord::dbu_to_microns [$box xMax]] < $x} continue
        if {$best eq "" || ($edge eq "north" ? $y > $best : $y < $best)} { set best $y }
      }
    }
    if {$best eq ""} { error "pdn: no $net strap on $::env(SUPPLY_PIN_LAYER) at the $edge edge" }
    dict lappend lines $net [format {["%s", %.3f, %.3f]} $::env(SUPPLY_PIN_LAYER) $x $best]
  }
  set handle [open $build/supply_taps.toml w]
  puts $handle "\[power\]"
  dict for {net points} $lines { puts $handle "sources.$net = \[[join $points {, }]\]" }
  close $handle
  puts "pdn: supply taps in supply_taps.toml"
}

# Check that every supply pin is on its net and every net is whole
set supply_floorplan 1
source [file dirname [info script]]/supply_check.tcl

save_stage
