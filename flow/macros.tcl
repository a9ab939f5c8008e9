# Macro placement

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Find the instances of some masters, west to east by name
proc macros_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Snap a coordinate down to the manufacturing grid
proc on_grid {value} { expr {floor($value / 0.005 + 1e-6) * 0.005} }

# Place a row of macros from a start point
proc place_row {insts x y gap orient} {
  foreach inst $insts {
    set master [$inst getMaster]
    # Place exactly: place_macro would shift the macro to align a few pins with the tracks
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu [on_grid $x]] [ord::microns_to_dbu [on_grid $y]]
    $inst setPlacementStatus FIRM
    puts [format "macros: %s (%s) at %.3f %.3f %s" [$inst getName] [$master getName] $x $y $orient]
    set x [expr {$x + [ord::dbu_to_microns [$master getWidth]] + $gap}]
  }
}

# North row, flush with the core edge, pins facing south
set north [macros_of $::env(NORTH_MACROS)]
set height 0.0
foreach inst $north { set height [expr {max($height, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}] }
place_row $north $core_llx [expr {$core_ury - $height}] $::env(NORTH_GAP) R0

# South row, centred on the core edge, pins facing north
# The centre macro sits in the middle of the row, the others half on each side.
set south [macros_of $::env(SOUTH_MACROS)]
set centre_master [expr {[info exists ::env(SOUTH_CENTRE)] ? $::env(SOUTH_CENTRE) : ""}]
if {$centre_master ne ""} {
  set centre [macros_of $centre_master]
  if {[llength $centre] != 1} { error "macros: [llength $centre] instances of $centre_master for the centre of the south row" }
  set sides [lsearch -all -inline -exact -not $south [lindex $centre 0]]
  set half [expr {[llength $sides] / 2}]
  set south [concat [lrange $sides 0 [expr {$half - 1}]] $centre [lrange $sides $half end]]
}
if {[llength $south]} {
  set width [expr {$::env(SOUTH_GAP) * ([llength $south] - 1)}]
  foreach inst $south { set width [expr {$width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}] }
  place_row $south [expr {($core_llx + $core_urx - $width) / 2}] $core_lly $::env(SOUTH_GAP) MX
}

# Check that every macro is placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { error "macros: [$inst getName] is not placed" }
}

# Cut the rows under the macros and their halos
# Rows are also kept out of the channels in the north row: their rails could
# reach no strap there, since the blocks' halos keep the core straps out.
set halo $::env(MACRO_HALO)
set halo_x [expr {max($halo, $::env(NORTH_GAP) / 2.0)}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo

save_stage
