# Global and detailed placement

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Stop on a constraint problem
# check_setup only prints what it finds, so its report is captured and must be empty.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  error "place: check_setup is not clean"
}
puts "place: constraints are complete"

# Keep cells out of the wrap's band, except where its repeaters go
# Metal3 is blocked there at global route, so cells in the band could reach
# their neighbours only over Metal2 and Metal5.
if {$::env(WRAP_LAYER) ne ""} {
  source [file dirname [info script]]/wrap.tcl
  lassign [wrap_row] row_y columns
  set low_y [expr {$row_y - $::env(WRAP_BAND_UM) / 2.0}]
  set high_y [expr {$row_y + $::env(WRAP_BAND_UM) / 2.0}]
  set gaps [lmap x $columns { list [expr {$x - $::env(WRAP_COLUMN_UM) / 2.0}] [expr {$x + $::env(WRAP_COLUMN_UM) / 2.0}] }]
  foreach span [spans_between $gaps] {
    lassign $span west east
    odb::dbBlockage_create $block [ord::microns_to_dbu $west] [ord::microns_to_dbu $low_y] \
      [ord::microns_to_dbu $east] [ord::microns_to_dbu $high_y]
  }
  puts [format "place: wrap band from %.1f to %.1f um with %d repeater columns" $low_y $high_y [llength $columns]]
}

# Place globally at the slow corner
# With PLACE_ROUTABILITY set, the placer also spreads cells where its own
# global route overflows (flow/pea_part.mk gives the reason).
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
repair_design
if {$::env(WRAP_LAYER) ne ""} {
  build_wrap place
  estimate_parasitics -placement
}
# Repair setup by sizing only: new buffers came as long rebuffer chains on side paths
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin 0.0

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} { error "place: macro [$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { error "place: macro [$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "place: [llength $macros] macros are legal"

# Check the supplies of every cell on the rails
global_connect
source [file dirname [info script]]/supply_check.tcl

# Report timing at the slow corner
estimate_parasitics -placement
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set report $reports/6_place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 3 > $report
report_checks -path_delay min -digits 3 >> $report
report_design_area >> $report
set verdict [expr {$wns >= $::env(SETUP_GOAL_NS) ? "meets" : "misses"}]
set summary [format "place: %s slow corner WNS %.3f ns TNS %.3f ns, %s the goal of %.2f ns" \
  $level $wns $tns $verdict $::env(SETUP_GOAL_NS)]
puts $summary
set handle [open $reports/6_place_summary.txt w]
puts $handle $summary
close $handle

# Report the worst paths with their logic depth
source [file dirname [info script]]/worst_paths.tcl
report_worst_paths 20 $reports/6_place_worst_paths.txt
report_classes place $reports/6_place_classes.txt

save_stage
