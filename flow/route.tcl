# Detailed route

source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Stop unless global routing left no overflow
if {![grt::have_routes]} { error "route: the database holds no global route" }
set congestion_report $reports/9_grt_congestion.rpt
if {[file exists $congestion_report] && [file size $congestion_report]} {
  error "route: global route left congestion in [file tail $congestion_report]"
}

# Fill the rows
# Plain fill cells only: the kit's decap cells break M1.b after routing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $reports/10_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Let antenna repair reach the wrap
# The wrap's nets are dont_touch against timing repair, and a diode on one of
# them stops repair_antennas (ODB-0373), so the flag is lifted meanwhile.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  $net setDoNotTouch 0
  lappend held_nets $net
}

# Repair antennas and route the repairs
# The fill comes out first, so that the diodes find room beside their pins.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
foreach net $held_nets { $net setDoNotTouch 1 }
set antenna_nets [check_antennas -report_file $reports/10_route_antennas.txt]

# Report
set markers [expr {[file exists $drc_report] ? [llength [regexp -all -inline {violation type} [read [open $drc_report]]]] : 0}]
set lines [list "route: $level $markers routing markers, $antenna_nets antenna nets"]
estimate_parasitics -placement
lappend lines [report_slack "route: placement wires"]
foreach line $lines { puts $line }
set handle [open $reports/10_route_summary.txt w]
puts $handle [join $lines \n]
close $handle

save_stage
