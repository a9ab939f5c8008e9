# Floorplan

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]

# Remove the buffers that ABC put between its outputs
remove_buffers

# Replace flip-flops by their scan twins ahead of the power grid
set flops_before [llength [all_registers -edge_triggered]]
scan_replace
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]
puts "floorplan: $scan_flops of $flops_before registers are scan flops"

# Hold each scan flop in a chain of its own until the chains are stitched
# Every scan enable joins scan_en, and each scan input takes the flop's own
# output, so both the functional and the shift path are timed from the start.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "floorplan: no scan_en net" }
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SCAN_CELLS)} continue
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_q"]
    $output connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $net
  incr held
}
puts "floorplan: $held scan flops hold their own state in shift"

# Measure standard cells and macros
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}
puts [format "floorplan: %d standard cells, %.0f um2, %d macros" $cell_count $cell_area [llength $macros]]

# Snap a length up to a pitch
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

set site_width 0.48
set row_height 3.78
set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
if {[info exists ::env(CORE_MARGIN_X)] && $::env(CORE_MARGIN_X) ne ""} {
  set margin_x [snap_up $::env(CORE_MARGIN_X) $site_width]
}
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]
set util [expr {$::env(CORE_UTIL) / 100.0}]

# Width from the macro row along the north edge
set strip_width [expr {$::env(NORTH_GAP) * -1}]
set strip_height 0.0
foreach inst $macros {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(NORTH_MACROS)} continue
  set strip_width [expr {$strip_width + $::env(NORTH_GAP) + [ord::dbu_to_microns [$master getWidth]]}]
  set strip_height [expr {max($strip_height, [ord::dbu_to_microns [$master getHeight]])}]
}
set core_width [snap_up $strip_width $site_width]

if {$::env(CORRIDOR) ne ""} {
  # Height from the north row, the corridor and the south row
  set south_height 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] in $::env(SOUTH_MACROS)} {
      set south_height [expr {max($south_height, [ord::dbu_to_microns [$master getHeight]])}]
    }
  }
  set core_height [snap_up [expr {$strip_height + $::env(CORRIDOR) + $south_height}] $row_height]
} else {
  # Height from the cell area and the row with its halo
  set strip_height [expr {$strip_height + $::env(MACRO_HALO)}]
  set cell_height [expr {$cell_area * $::env(AREA_GROWTH) / $util / $core_width}]
  set core_height [snap_up [expr {$cell_height + $strip_height}] $row_height]
  puts [format "floorplan: north row %.2f x %.2f um with its halo, cells need %.2f um at %.0f%%" \
    $core_width $strip_height $cell_height [expr {$util * 100}]]
}

# Take a fixed core where the outline is locked
# The core must still hold the north row, and the height that the cells
# would need is only reported.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) fixed_width fixed_height
  if {$fixed_width < $core_width - 1e-6} {
    error [format "floorplan: fixed core width %.2f um is narrower than the north row's %.2f um" $fixed_width $core_width]
  }
  puts [format "floorplan: fixed core %.2f x %.2f um, computed %.2f x %.2f um" \
    $fixed_width $fixed_height $core_width $core_height]
  set core_width $fixed_width
  set core_height $fixed_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Make rows and tracks
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Record the outline
set handle [open $reports/floorplan.txt w]
puts $handle [format "cells %d\ncell_area_um2 %.1f\ncore_um %.2f %.2f\ndie_um %.2f %.2f" \
  $cell_count $cell_area $core_width $core_height $die_width $die_height]
close $handle

save_stage
