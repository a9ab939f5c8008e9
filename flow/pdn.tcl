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

# Sort the macro masters into SRAMs and hardened blocks
set srams {}
set blocks {}
set block_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams [$master getName]
  } else {
    lappend blocks [$master getName]
    lappend block_insts $inst
  }
}
set srams [lsort -unique $srams]
set blocks [lsort -unique $blocks]

# Rails and top straps of the core
set top_layer $::env(SUPPLY_PIN_LAYER)
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
foreach {layer width pitch offset} $::env(CORE_STRAPS) {
  # Place a strap a set distance above the blocks' south edge
  if {[string match edge+* $offset]} {
    if {![llength $block_insts]} { error "pdn: $layer straps follow the blocks' edge, but there is no block" }
    set edge [tcl::mathfunc::min {*}[lmap inst $block_insts { [$inst getBBox] yMin }]]
    set above [string range $offset 5 end]
    set core_lly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
    set offset [expr {fmod([ord::dbu_to_microns $edge] - $core_lly + $above, $pitch)}]
    puts [format "pdn: %s straps at an offset of %.2f um, one %.2f um above the blocks' south edge" $layer $offset $above]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}

# Straps in the channels between hardened blocks
# The straps that cross the blocks meet the rest of the grid only in the
# channels, because the blocks' halos keep the core straps off the blocks.
if {[info exists ::env(CHANNEL_STRAPS)] && $::env(CHANNEL_STRAPS) ne "" && [llength $block_insts] > 1} {
  lassign $::env(CHANNEL_STRAPS) layer width spacing
  set spans [lsort -integer -index 0 [lmap inst $block_insts { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
  set centres {}
  foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    lappend centres [ord::dbu_to_microns [expr {([lindex $west 1] + [lindex $east 0]) / 2}]]
  }
  set core_llx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set pitch [expr {[llength $centres] > 1 ? [lindex $centres 1] - [lindex $centres 0] : 0.0}]
  foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] {
    if {abs($next - $previous - $pitch) > 0.01} { error "pdn: the channels between blocks are not evenly spaced" }
  }
  # Centre the pair on the channel
  # pdngen's offset is the centre of the first strap, not its edge.
  set offset [expr {[lindex $centres 0] - $core_llx - ($width + $spacing) / 2}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -number_of_straps [llength $centres] -extend_to_core_ring
  puts [format "pdn: %s straps in %d channels between blocks" $layer [llength $centres]]
}

# Vias between the core layers
# The stacks down to the rails stand over the logic, where Metal2 to Metal5
# carry signals, so their width is capped however wide the strap above is.
foreach {lower upper} $::env(CORE_CONNECTS) {
  set limit {}
  if {$lower eq "Metal1" && $::env(RAIL_VIA_COLUMNS) ne ""} { set limit [list -max_columns $::env(RAIL_VIA_COLUMNS)] }
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$limit
}

# Metal5 straps across the SRAMs' Metal4 supply pins
if {[llength $srams]} {
  define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -halo $::env(MACRO_HALO)
  add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_MACRO_WIDTH) -pitch $::env(M5_MACRO_PITCH) -offset [expr {$::env(M5_MACRO_PITCH) / 2}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers [list Metal5 $::env(SRAM_GRID_TOP)]
}

# Join hardened blocks at their supply pins
# The core's own straps cross the blocks, so the block grid only adds vias.
# Its halo is kept small so that the core straps still feed the last rails
# under the blocks and pass through the channels.
if {[llength $blocks]} {
  define_pdn_grid -name blocks -macro -cells $blocks -halo $::env(BLOCK_HALO)
  add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}
}

pdngen

# Check that both nets run through every channel
# A net that loses its channel strap can stay whole through the partitions'
# pins, so the supply check below would not see it.
if {[info exists centres]} {
  set tall [[[lindex $block_insts 0] getBBox] getDY]
  foreach centre $centres {
    foreach net {VDD VSS} {
      set found 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
          set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          if {abs($middle - $centre) < $width + $spacing && [$box getDY] >= $tall} { set found 1 }
        }
      }
      if {!$found} { error "pdn: no $net strap on $layer through the channel at [format %.2f $centre]" }
    }
  }
}

# Check the locked supply taps against the top straps
# The taps are fixed by the chip grid, so each of their points must land on
# a wire of its own net.
if {[info exists ::env(TAPS_FILE)] && $::env(TAPS_FILE) ne ""} {
  source [file dirname [info script]]/taps_check.tcl
}

# Check that every supply pin is on its net and every net is whole
set supply_floorplan 1
source [file dirname [info script]]/supply_check.tcl

save_stage
