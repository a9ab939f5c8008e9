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
  add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}
}

pdngen

# Check that every supply pin is on its net and every net is whole
set supply_floorplan 1
source [file dirname [info script]]/supply_check.tcl

save_stage
