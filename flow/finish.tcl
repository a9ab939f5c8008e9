# Finish and final timing

set ::flow_dir [file dirname [file normalize [info script]]]
source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Give the drivers that the ECO stage listed a stronger size
# Its extraction found their nets over LIMIT_FRACTION of a slew or load limit. Each gets the
# next size of its cell that the library has and the flow allows, the other
# cells stay where they are, and the nets of the resized cells are routed
# again. Antenna nets that the ECO stage left get further rounds of repair.
set mend_file $build/10_eco_mend.txt
if {![file exists $mend_file]} { error "finish: no list of drivers from the ECO stage ($mend_file)" }
set handle [open $mend_file]
set mend [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set resized {}
foreach name $mend {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "finish: no instance $name" }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master found stem size]} { error "finish: no size in $master" }
  set stronger ""
  foreach candidate {2 4 8 16} {
    if {$candidate <= $size || [lsearch -exact $::env(DONT_USE_CELLS) ${stem}_$candidate] >= 0} continue
    set stronger [[ord::get_db] findMaster ${stem}_$candidate]
    if {$stronger ne "NULL"} break
    set stronger ""
  }
  # A cell at its strongest size stays, for the project's slew check to judge
  if {$stronger eq ""} {
    puts "finish: $name ($master) has no stronger size and stays"
    continue
  }
  $inst swapMaster $stronger
  lappend resized $inst
  puts "finish: $name from $master to [$stronger getName]"
}

# Buffer the register clock pins near the clock-path slew limit
# The tree's clustering once joined two registers to a leaf 1.3 mm away, and
# after extraction they sat on the wire between two of its buffers at up to
# 0.24 ns of slew at slow. The tree stage now gives such loads buffers of
# their own, and a pin over LIMIT_FRACTION of the constraints' 0.25 ns at
# slow is a fault of the tree that this step only contains. Each gets a buffer
# beside it, made in the database and legalised and routed with the resized
# cells. The ECO stage's extraction is read at slow, for margin. Made in the
# ECO stage, the buffers changed its new global route, and repair_design
# stopped on a net that it left with one pin (RSZ-0074).
read_spef -corner slow $build/10_eco_slow.spef
set clock_slew_limit [expr {0.25 * $::env(LIMIT_FRACTION)}]
set slew_buffers 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $clock_slew_limit} continue
  set net [$iterm getNet]
  set name clock_slew_[incr slew_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $output_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output_net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 4.0]}]
  $buffer setPlacementStatus PLACED
  lappend resized $buffer
  puts [format "finish: %s over %.3f ns of slew, buffered by %s" [get_full_name $pin] $clock_slew_limit $name]
}

# Buffer the register clock pins far from their tree buffer
# The top's tree once hung a register on a branch net 548 um from its
# sg13g2_buf_16, and its clock pin read 158.61 ps at typical, over sign-off's
# register clock-pin limit of 150 ps, while it stayed under the slew step
# above at slow. A register clock pin more than REGISTER_CLOCK_REACH_UM from
# the driver of its net, and over 0.150 ns at slow, gets a buffer beside it
# in the same way. Slow reads 12 to 16% above typical on the top's clock
# nets, which leaves about the margin of LIMIT_FRACTION at typical. Far pins
# under that slew keep their place, since this stage repairs no hold.
set register_slew_limit 0.150
set clock_pin_buffers $slew_buffers
if {[info exists ::env(REGISTER_CLOCK_REACH_UM)] && $::env(REGISTER_CLOCK_REACH_UM) ne ""} {
  set reach [ord::microns_to_dbu $::env(REGISTER_CLOCK_REACH_UM)]
  set reach_buffers 0
  set far_pins 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock] || $net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach} continue
    incr far_pins
    set slew [get_property $pin slew_max]
    if {$slew <= $register_slew_limit} continue
    set name clock_reach_[incr reach_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $output_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 4.0]}]
    $buffer setPlacementStatus PLACED
    lappend resized $buffer
    puts [format "finish: %s %.0f um from %s at %.3f ns of slew, buffered by %s" [get_full_name $pin] \
      [ord::dbu_to_microns $distance] [[$driver getInst] getName] $slew $name]
  }
  puts "finish: $far_pins register clock pins over $::env(REGISTER_CLOCK_REACH_UM) um from their driver, $reach_buffers buffered"
  incr clock_pin_buffers $reach_buffers
}

# Land each partition clock pin's lead on the routed wires
# The partition's registers take the clock with the top's registers when the
# top's tree reaches each partition clock pin ahead of them by the
# partition's insertion delay (its abstract). The tree stage builds that lead
# on estimated wires and can leave it long with no cell on the pins' branch
# to take out, and the ECO stage's trim buffer reaches about 0.03 ns. Here,
# on the ECO's extraction at slow and fast, each pin's trim buffer takes each
# master of CLOCK_TRIM_CELLS, with no cell or with one cell of
# CLOCK_TRIM_CELLS or CLOCK_LEAD_CELLS behind it (clock_pin_lead_N, in front
# of the pin's driver), and the choice with the smallest of the larger
# errors of the two corners stays where it beats the pin as it is by more
# than 0.005 ns. A cell only lengthens the lead, so a lead that is short
# keeps what the trim gives it.

# The larger error of a pin's lead at slow and fast, and the two leads
proc pin_lead_error {pin goals} {
  set clock_name [dict get $goals clock]
  set leads {}
  set error 0.0
  foreach corner_name {slow fast} {
    set value [expr {[mean_clock_arrival $clock_name $corner_name] - [mean_pin_arrival $clock_name [list $pin] $corner_name]}]
    lappend leads $value
    set error [expr {max($error, abs($value - [dict get $goals $corner_name]))}]
  }
  return [list $error $leads]
}
# Put the lead cell between the trim net and the pin's driver, or take it out of the path
proc lead_cell_in {driver lead trim_net lead_net in} {
  set input [$driver findITerm A]
  if {$in && [$input getNet] ne $lead_net} {
    $input disconnect
    $input connect $lead_net
    [$lead findITerm A] connect $trim_net
    [$lead findITerm X] connect $lead_net
  } elseif {!$in && [$input getNet] ne $trim_net} {
    [$lead findITerm A] disconnect
    [$lead findITerm X] disconnect
    $input disconnect
    $input connect $trim_net
  }
}
set lead_cells 0
if {$::env(CLOCK_PIN_TRIM) ne ""} {
  if {![file exists $build/10_eco_fast.spef]} { error "finish: no fast extraction from the ECO stage ($build/10_eco_fast.spef)" }
  read_spef -corner fast $build/10_eco_fast.spef
  set goals [insertion_goals]
  set trim_masters $::env(CLOCK_TRIM_CELLS)
  set lead_masters [concat {""} [lsort -unique [concat $::env(CLOCK_TRIM_CELLS) $::env(CLOCK_LEAD_CELLS)]]]
  foreach {port pattern} $::env(CLOCK_EARLY_PINS) {
    foreach pin [get_pins $pattern] {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_pin_driver* [[$driver getInst] getName]]} {
        error "finish: [get_full_name $pin] is not driven by a clock_pin_driver"
      }
      set driver [$driver getInst]
      set trim_net [[$driver findITerm A] getNet]
      set trim [[$trim_net getFirstOutput] getInst]
      if {![string match clock_pin_trim* [$trim getName]]} { error "finish: no trim buffer in front of [$driver getName]" }
      set before [[$trim getMaster] getName]
      set as_is [pin_lead_error $pin $goals]
      # The lead cell stands in the path for every trial with one, and is
      # taken out again where none is chosen
      set name clock_pin_lead_[incr lead_cells]
      set lead [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $trim_masters 0]] $name]
      set lead_net [odb::dbNet_create $block ${name}_net]
      $lead_net setSigType CLOCK
      lassign [[$driver findITerm A] getAvgXY] found x y
      $lead setLocation $x [expr {$y + [ord::microns_to_dbu 4.0]}]
      $lead setPlacementStatus PLACED
      set best {}
      foreach trim_master $trim_masters {
        $trim swapMaster [[ord::get_db] findMaster $trim_master]
        foreach lead_master $lead_masters {
          lead_cell_in $driver $lead $trim_net $lead_net [expr {$lead_master ne ""}]
          if {$lead_master ne ""} { $lead swapMaster [[ord::get_db] findMaster $lead_master] }
          set trial [pin_lead_error $pin $goals]
          if {$best eq "" || [lindex $trial 0] < [lindex $best 2]} { set best [list $trim_master $lead_master {*}$trial] }
        }
      }
      lassign $best trim_master lead_master error leads
      if {[lindex $as_is 0] - $error <= 0.005} {
        lassign [list $before "" {*}$as_is] trim_master lead_master error leads
      }
      $trim swapMaster [[ord::get_db] findMaster $trim_master]
      lead_cell_in $driver $lead $trim_net $lead_net [expr {$lead_master ne ""}]
      if {$lead_master eq ""} {
        odb::dbInst_destroy $lead
        odb::dbNet_destroy $lead_net
        incr lead_cells -1
        set placed "no lead cell"
      } else {
        $lead swapMaster [[ord::get_db] findMaster $lead_master]
        lappend resized $lead
        incr clock_pin_buffers
        set placed "$lead_master in $name"
      }
      if {$trim_master ne $before} {
        lappend resized $trim
        incr clock_pin_buffers
      }
      lassign $leads slow fast
      lassign [lindex $as_is 1] was_slow was_fast
      puts [format "finish: %s lead %.3f ns at slow against %.3f ns, %.3f ns at fast against %.3f ns (%.3f and %.3f before), with %s in %s and %s" \
        [get_full_name $pin] $slow [dict get $goals slow] $fast [dict get $goals fast] $was_slow $was_fast $trim_master [$trim getName] $placed]
    }
  }
  puts "finish: $lead_cells lead cells in front of partition clock pins"
}

# Buffer the macro output pins near their load limit
# The ECO stage buffers the pins that are over before its repairs, but its
# repairs can load a read-data net further (67.5 fF against 64 fF at one
# pin of the microcode SRAM), and a macro pin has no stronger size. One
# staging SRAM's read-data pin drove 64.79 fF on the ECO's slow extraction
# and 64.62 fF in sign-off, but the violators report of this two-scene
# session left it out, so it went unbuffered. Each pin whose load on the
# ECO's slow extraction is over LIMIT_FRACTION of its limit gets a
# buffer just outside the macro's halo on the side of its pins, since the
# reroutes below add a little load.
set over_names [sram_pins_over_load $::env(LIMIT_FRACTION)]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {![dict exists $over_names $pin_name]} continue
    lassign [dict get $over_names $pin_name] limit load
    set net [$iterm getNet]
    set name macro_load_[incr macro_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    foreach load_iterm [$net getITerms] {
      if {$load_iterm eq $iterm} continue
      $load_iterm disconnect
      $load_iterm connect $output_net
    }
    foreach bterm [$net getBTerms] { $bterm disconnect; $bterm connect $output_net }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output_net
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set clearance [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $clearance}]
    } else {
      set y [expr {[$box yMax] + $clearance}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend resized $buffer
    puts "finish: $pin_name drives $load pF against its limit of $limit pF, buffered by $name"
  }
}

# Split the loads of drivers over the fanout limit
# Scan stitching adds a scan-input load to a register output that the
# placement's repair had left at the limit, and repair_design reports such a
# net as a fanout violation without buffering it. Each such driver hands the
# loads with the most setup slack to a new buffer beside them, as many as
# bring its own fanout to the limit. Antenna diodes are not counted, as in
# sign-off.
set fanout_limit 8
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} continue
    lappend loads $iterm
  }
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$driver eq "NULL" || $count <= $fanout_limit} continue
  set ranked {}
  foreach iterm $loads {
    set pin_name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $pin_name] slack_max]
    if {$slack eq "INF" || $slack eq ""} { set slack 1e9 }
    lappend ranked [list $iterm $slack]
  }
  set moved [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$count - $fanout_limit}]]
  set name fanout_split_[incr fanout_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  set sum_x 0
  set sum_y 0
  foreach item $moved {
    set iterm [lindex $item 0]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  lappend resized $buffer
  puts "finish: [$net getName] drives $count loads against the limit of $fanout_limit, [llength $moved] moved to $name"
}

# Nets that extraction leaves open
# The ECO's detailed route reroutes parts of neighbouring nets, and on nine
# of the partition's clock-rule nets it left wire pieces that extraction did
# not join to the driver (sign-off's parasitics check failed them). Such
# nets, found in the ECO's own extraction by scripts/spef_opens.py, have
# their wires taken out and are routed again below; each reroute is
# extracted in a session of its own (flow/extract.tcl) and checked the same
# way, for up to three rounds.
proc open_nets {spef} {
  set python [expr {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne "" ? $::env(PYTHON_EXE) : "python3"}]
  set names [exec $python $::flow_dir/../scripts/spef_opens.py $spef 2>@ stderr]
  set nets {}
  foreach name [split $names \n] {
    if {$name eq ""} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "finish: no net $name of the open nets in $spef" }
    lappend nets $net
  }
  return $nets
}
# An ECO stage that had nothing to repair wrote its input unchanged and no
# extraction, and rerouted nothing
set open_list {}
if {[file exists $build/10_eco.spef]} { set open_list [open_nets $build/10_eco.spef] }
puts "finish: [llength $open_list] nets open in the ECO's extraction: [lmap net [lrange $open_list 0 9] { $net getName }]"
set opened_total [llength $open_list]

set antenna_nets [check_antennas]
if {[llength $resized] || $antenna_nets || [llength $open_list]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $resized} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set_flow_routing_layers
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  global_route -start_incremental
  set rewired 0
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      incr rewired
    }
  }
  foreach net $open_list {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rewired
  }
  # A few clock-pin buffers alone route incrementally: the full reroute is
  # for the ECO's resized drivers, open nets and antenna repairs.
  if {[llength $resized] == $clock_pin_buffers && !$antenna_nets && ![llength $open_list]} {
    puts "finish: $clock_pin_buffers clock-pin buffers alone, their nets to route again"
  } else {
    puts "finish: [destroy_rerouted_wires] to route again"
  }
  global_route -end_incremental -allow_congestion
  filler_placement $::env(FILL_CELLS)
  global_connect
  set drc_report $reports/11_finish_drc.rpt
  route_in_rounds $drc_report

  # Repair antennas as the ECO stage does, with the wrap's flag lifted
  # Every route of this stage, the open nets' reroute included, is followed
  # by these rounds, since a full reroute can leave nets over the limit.
  proc antenna_rounds {drc_report} {
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isDoNotTouch]} continue
      $net setDoNotTouch 0
      lappend held_nets $net
    }
    for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
      if {![check_antennas]} break
      remove_fillers
      repair_antennas $::env(ANTENNA_CELL) -iterations 1
      filler_placement $::env(FILL_CELLS)
      global_connect
      route_in_rounds $drc_report
    }
    foreach net $held_nets { $net setDoNotTouch 1 }
  }
  antenna_rounds $drc_report

  # Extract in a session of its own and route the open nets again
  for {set round 1} {$round <= 3} {incr round} {
    write_db $build/11_finish_check.odb
    exec env STAGE_IN=$build/11_finish_check.odb STAGE_OUT=$build/11_finish_check.spef \
      openroad -no_init -no_splash -threads $::env(THREADS) -exit $::flow_dir/extract.tcl \
      > $build/logs/11_finish_check.log 2>@1
    set open_list [open_nets $build/11_finish_check.spef]
    puts "finish: check $round: [llength $open_list] nets open in extraction: [lmap net [lrange $open_list 0 9] { $net getName }]"
    if {![llength $open_list]} break
    incr opened_total [llength $open_list]
    remove_fillers
    global_route -start_incremental
    foreach net $open_list {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    destroy_rerouted_wires
    global_route -end_incremental -allow_congestion
    filler_placement $::env(FILL_CELLS)
    global_connect
    route_in_rounds $drc_report
    antenna_rounds $drc_report
  }
  file delete -force $build/11_finish_check.odb $build/11_finish_check.spef
  if {[llength $open_list]} { error "finish: [llength $open_list] nets still open in extraction after three rounds" }
  set left [check_antennas -report_file $reports/11_finish_antennas.txt]
  set markers [expr {[file exists $drc_report] ? [llength [regexp -all -inline {violation type} [read [open $drc_report]]]] : 0}]
  puts "finish: [llength $resized] drivers resized, $rewired nets routed again, $opened_total open nets routed again, $antenna_nets antenna nets before and $left after, $markers routing markers"
}

# Check supplies and the routing
global_connect
source [file dirname [info script]]/supply_check.tcl
check_placement -verbose
if {![design_is_routed]} { error "finish: some nets are not routed" }

# Write the final database, netlist and DEF ahead of extraction
# Extraction drops the router's patches, so the layout is written first.
save_stage
file copy -force $::env(STAGE_OUT) $build/final.odb
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v
write_def $build/final.def
puts "finish: wrote final.odb, final.v and final.def"

# Extract each corner and report timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
set final_open [open_nets $build/final.spef]
if {[llength $final_open]} { error "finish: [llength $final_open] nets open in the final extraction: [lmap net [lrange $final_open 0 9] { $net getName }]" }
foreach corner_name {slow fast} { read_spef -corner $corner_name $build/final.spef }
set lines [list [report_slack "finish: extracted"]]
source [file dirname [info script]]/worst_paths.tcl
report_classes finish $reports/11_finish_classes.txt
foreach clock [get_clocks *] {
  lappend lines [format "finish: %s slow mean insertion %.3f ns" [get_name $clock] [mean_clock_arrival [get_name $clock] slow]]
}
foreach line $lines { puts $line }
set handle [open $reports/11_finish_summary.txt w]
puts $handle [join $lines \n]
close $handle
set report $reports/11_finish_timing.txt
report_checks -path_delay max -group_path_count 10 -digits 3 -corner slow > $report
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast >> $report
report_checks -path_delay min -group_path_count 10 -digits 3 -corner slow >> $report
report_design_area >> $report
