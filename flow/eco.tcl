# Timing ECO on the routed level

source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set stage $::env(STAGE)

# Read sign-off's parasitics of each corner
# Extraction in this session would rewrite every routed wire (the router's
# patches are dropped and the paths reordered), and detailed_route then stops
# on DRT-1010. The parasitics therefore come from a sign-off run on the same
# layout, read before the constraints and again after them as sign-off does.
if {![info exists ::env(ECO_SPEF_DIR)] || $::env(ECO_SPEF_DIR) eq ""} {
  error "eco: ECO_SPEF_DIR must name a folder with sign-off's slow and fast SPEF"
}
proc read_signoff_parasitics {} {
  foreach corner_name {slow fast} {
    set files [glob -nocomplain -directory $::env(ECO_SPEF_DIR) ${corner_name}*.spef]
    if {[llength $files] != 1} {
      error "eco: expected one ${corner_name}*.spef in $::env(ECO_SPEF_DIR), found [llength $files]"
    }
    read_spef -corner $corner_name [lindex $files 0]
  }
}
read_signoff_parasitics
read_constraints
sram_hold_margin
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPAIR_DONT_USE)

# Estimate Metal5 at the capacitance that sign-off extracts
# Fitted by least squares over the routed nets of both final levels against
# sign-off's slow SPEF (scripts/rc_fit.py, 'make rc-fit'): Metal2 to Metal4 came within 10% of the platform's
# values, and Metal5 at 0.21 to 0.22 fF/um against the platform's 0.086. The
# repairs estimate the nets that they visit, and a buffer on 1 mm of Metal5
# read 0.15 pF where extraction gave 0.36 pF, so it was left over its limit.
# The nominal 0.192 fF/um is scaled as the corners scale extraction.
foreach {corner_name scale} {slow 1.12 fast 0.88} {
  set_layer_rc -corner $corner_name -layer Metal5 -capacitance [expr {1.92e-4 * $scale}]
}
read_signoff_parasitics

# Report each corner's worst slack and the violating endpoints
proc report_corners {label file} {
  set lines {}
  set violators 0
  set handle [open $file w]
  foreach corner_name {slow fast} {
    set scene [sta::find_scene $corner_name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend lines [format "%s: %s %s setup WNS %.3f ns, hold WNS %.3f ns" $label $::level $corner_name $setup $hold]
    foreach {check side} {setup max hold min} {
      foreach path [find_timing_paths -path_delay $side -corner $corner_name -slack_max -1e-12 \
          -group_path_count 100000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        set end [get_full_name [$path pin]]
        puts $handle [format "%s %s %.3f %s" $corner_name $check $slack $end]
        if {[incr violators] <= 20} { lappend lines [format "%s:   %s %s %.3f ns at %s" $label $corner_name $check $slack $end] }
      }
    }
  }
  close $handle
  lappend lines "$label: $violators violating endpoints in [file tail $file]"
  foreach line $lines { puts $line }
  return [list $violators $lines]
}
lassign [report_corners "eco: before" $reports/${stage}_before.txt] violators lines
lappend lines [report_slack "eco: before"]
source [file dirname [info script]]/worst_paths.tcl
report_classes eco $reports/${stage}_before_classes.txt

# Find the SRAMs' output pins near their load limit
# repair_design leaves the SRAMs' own pins alone, and one read-data pin drove
# 68 fF against its 64 fF limit after extraction. Pins over
# LIMIT_FRACTION of the limit get a buffer, since the reroutes that
# follow add a little load.
set over_names [sram_pins_over_load $::env(LIMIT_FRACTION)]
set over_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[dict exists $over_names "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]} { lappend over_pins $iterm }
  }
}
lappend lines "eco: [llength $over_pins] macro output pins over their load limit"
puts [lindex $lines end]

# Record every cell and the pins of every net
set fill_masters $::env(FILL_CELLS)
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[cell_state [$iterm getInst]]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set cells_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} continue
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [net_pins $block]

# Bring each matched clock's registers to the main clock's mean arrival
# The tree stage lengthened their branch with a chain of buffers at the port,
# measured on estimated wires; after extraction lite_clk reached its registers
# 0.41 ns after clk reached the top's. Buffers of the chain are taken out one
# at a time, the first one after the port staying, until the gap is at most
# 0.05 ns. Each link is a buffer whose output drives only the next one, so its
# loads move to its input's net and the cell and its output net go. This runs
# ahead of the new global route, so that the joined nets get guides.
set lite_removed 0
foreach clock_name $::env(CLOCK_MATCHED) {
  set port [get_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
  set removed 0
  while {[set gap [expr {[mean_clock_arrival $clock_name slow] - [mean_clock_arrival clk slow]}]] > 0.05} {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1 || ![string match clock_delay_* [[set first [[lindex $loads 0] getInst]] getName]]} {
      error "eco: $port does not drive one delay buffer"
    }
    set chain_net [[$first findITerm X] getNet]
    set loads [$chain_net getITerms]
    set next ""
    foreach iterm $loads {
      if {[$iterm isInputSignal]} { set next [$iterm getInst] }
    }
    if {[llength $loads] != 2 || ![string match clock_delay_* [$next getName]]} {
      error "eco: [format %.3f $gap] ns after $removed buffers out of the chain at $port, and no further link"
    }
    set next_net [[$next findITerm X] getNet]
    foreach iterm [$next_net getITerms] {
      if {[$iterm getInst] eq $next} continue
      $iterm disconnect
      $iterm connect $chain_net
    }
    odb::dbInst_destroy $next
    odb::dbNet_destroy $next_net
    incr removed
  }
  incr lite_removed $removed
  lappend lines [format "eco: %s %.3f ns after clk at the registers after %d buffers out of its chain" $clock_name $gap $removed]
  puts [lindex $lines end]
}

# Land each partition clock pin's lead on the partition's insertion delay
# The tree stage builds the lead on estimated wires. Each pin's trim buffer
# takes the drive whose lead on sign-off's parasitics comes nearest the
# insertion delay that the partition's abstract stage measured from its
# port, at slow and at fast together: the drive with the smallest of the
# larger errors of the two corners. The lead and the insertion do not scale
# alike between the corners (in release 1.2, 0.49 and 0.44 of slow), so a
# goal at slow alone left the fast corner up to 0.094 ns off. Only masters
# change here, so the new global route and the repairs see the final tree.
set trimmed 0
if {$::env(CLOCK_PIN_TRIM) ne ""} {
  set goals [insertion_goals]
  set clock_name [dict get $goals clock]
  foreach {port pattern} $::env(CLOCK_EARLY_PINS) {
    foreach pin [get_pins $pattern] {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_pin_driver* [[$driver getInst] getName]]} {
        error "eco: [get_full_name $pin] is not driven by a clock_pin_driver"
      }
      set trim [[[[[$driver getInst] findITerm A] getNet] getFirstOutput] getInst]
      if {![string match clock_pin_trim* [$trim getName]]} { error "eco: no trim buffer in front of [[$driver getInst] getName]" }
      set before [[$trim getMaster] getName]
      set best {}
      foreach master_name $::env(CLOCK_TRIM_CELLS) {
        $trim swapMaster [[ord::get_db] findMaster $master_name]
        set leads {}
        set error 0.0
        foreach corner_name {slow fast} {
          set lead [expr {[mean_clock_arrival $clock_name $corner_name] - [mean_pin_arrival $clock_name [list $pin] $corner_name]}]
          lappend leads $lead
          set error [expr {max($error, abs($lead - [dict get $goals $corner_name]))}]
        }
        if {$best eq "" || $error < [lindex $best 1]} { set best [list $master_name $error $leads] }
      }
      lassign $best master_name error leads
      $trim swapMaster [[ord::get_db] findMaster $master_name]
      if {$master_name ne $before} { incr trimmed }
      lappend lines [format "eco: %s lead %.3f ns at slow against %.3f ns, %.3f ns at fast against %.3f ns, with %s in %s" \
        [get_full_name $pin] [lindex $leads 0] [dict get $goals slow] [lindex $leads 1] [dict get $goals fast] $master_name [$trim getName]]
      puts [lindex $lines end]
    }
  }
}

# Write the input unchanged when nothing violates and the clocks stand
if {!$violators && ![llength $over_pins] && !$trimmed && !$lite_removed} {
  lappend lines "eco: nothing to repair"
  close [open $build/${stage}_mend.txt w]
  puts [lindex $lines end]
  set handle [open $reports/${stage}_summary.txt w]
  puts $handle [join $lines \n]
  close $handle
  save_stage
  exit
}

# Take the fill out before the repairs
# With the rows full, the hold repair's legaliser moved every cell of the top
# and failed on 35 of them (DPL-0036) beside the wrap's repeaters. It goes
# before the parasitics are read, since removing cells afterwards leaves the
# estimator's state behind (EST-0104).
remove_fillers

# Route globally again and open an incremental session
# The guides in the routed database miss pins of some nets, which stops the
# repair (RSZ-0074), so the global route is rebuilt first. Unchanged nets keep
# sign-off's parasitics, and changed ones get global-route estimates. The
# incremental session allows congestion while the repairs run: on the top,
# the hold repair's first pass placed a buffer beside the gated tree's root
# gate, among the roots' delay cells, and the session's reroute of the nets
# that the placer moved read that tile 149 tracks over and stopped the stage
# (GRT-0232), while the same repair run to its end left two tiles one track
# over. The session's end reports what is left (congestion report below).
set_flow_routing_layers
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $reports/${stage}_congestion.rpt
global_route -congestion_report_file $congestion_report -allow_congestion
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
read_signoff_parasitics

# Hold the nets that only their antenna diodes take over the fanout limit
# The Liberty views give every output a fanout limit of 8, which counts each
# diode of the route stage as a load, and the top's repair buffered 286 nets
# for fanout alone (489 buffers), whose reroutes crowded the south strip,
# where the detailed route then kept 78 markers. Sign-off counts fanout
# without the diodes. Such a net is held for the repair unless a pin on it
# is within the repair's margin of a slew or load limit. Taking the diodes
# off their nets instead made the router route every diode net again.
set fanout_limit 8
set near_limit {}
set share [expr {1.0 - $::env(REPAIR_MARGIN_PCT) / 100.0}]
set inst_names {}
foreach inst [$block getInsts] { dict set inst_names [string map {\\ {}} [$inst getName]] $inst }
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 1000000 -no_line_splits -digits 4
foreach line [split [sta::redirect_string_end] \n] {
  if {![regexp {^(\S+)/(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\((MET|VIOLATED)\)} $line found inst_name mterm_name limit value]} continue
  if {$limit <= 0 || $value < $share * $limit} continue
  if {![dict exists $inst_names $inst_name]} continue
  set iterm [[dict get $inst_names $inst_name] findITerm $mterm_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict set near_limit [[$iterm getNet] getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $near_limit [$net getName]]} continue
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} { incr diodes } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  if {$loads <= $fanout_limit && $loads + $diodes > $fanout_limit} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# Repair slew, load and fanout, then setup, then hold
# Sign-off's slow corner found slews and loads over the limits on long nets
# that the global-route estimate had passed, so the repair reads its
# parasitics and keeps REPAIR_MARGIN_PCT in hand (flow/common.mk).
repair_design -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
foreach net $held { $net setDoNotTouch 0 }
lappend lines "eco: [llength $held] nets over the fanout limit by their antenna diodes alone held for the repair"
puts [lindex $lines end]

# Repair setup, then hold
# Buffer removal joined a net that the new global route did not hold and
# stopped the session (GRT-0013), so buffers stay.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS) -max_buffer_percent 30
lassign [report_corners "eco: repaired" $reports/${stage}_repaired.txt] violators repaired_lines
lappend lines {*}$repaired_lines

# Buffer the register clock pins far from their net's driver
# The tree builder hangs a few registers on a leaf or branch net hundreds of
# um from the buffer that drives it (on the top, up to 713 um), where the
# clock pin's slew depends on the wire alone; one such pin, 548 um from its
# sg13g2_buf_16, read 158.61 ps at typical against sign-off's register
# clock-pin limit of 150 ps. Every register clock pin further than
# REGISTER_CLOCK_REACH_UM from its net's driver gets a buffer beside it,
# whatever its slew, and the routes below route them. The finish stage
# buffers any such pin that is left. The buffers are made after the repairs,
# as the macro pins' buffers are: made ahead of the new global route, a
# single one, 84 um away from the net, left the partition's repair_design
# stopped on a net whose global route missed a pin (RSZ-0074). The repairs
# therefore do not see the buffer's delay at these registers, and the
# extraction at the end of this stage and sign-off judge it.
set reach_buffers 0
if {[info exists ::env(REGISTER_CLOCK_REACH_UM)] && $::env(REGISTER_CLOCK_REACH_UM) ne ""} {
  set reach [ord::microns_to_dbu $::env(REGISTER_CLOCK_REACH_UM)]
  set reach_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  set far {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]] || $net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $reach} continue
    lappend far [list $iterm $net $x $y $distance [[$driver getInst] getName]]
  }
  foreach item $far {
    lassign $item iterm net x y distance driver_name
    set name clock_reach_eco_[incr reach_buffers]
    set buffer [odb::dbInst_create $block $reach_master $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $output_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 4.0]}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s/%s %.0f um from %s, buffered by %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [ord::dbu_to_microns $distance] $driver_name $name]
  }
  lappend lines "eco: $reach_buffers register clock pins over $::env(REGISTER_CLOCK_REACH_UM) um from their net's driver buffered"
  puts [lindex $lines end]
}

# Buffer those pins below the macro's halo
# The buffer is made in the database after the repairs, because insert_buffer
# stops in the legaliser (signal 8 in pointOffMacro) before this session has
# placed cells, and the repairs then fail on its unrouted net (RSZ-0074).
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set added 0
foreach iterm $over_pins {
  lassign [$iterm getAvgXY] found x y
  set macro_box [[$iterm getInst] getBBox]
  set y [expr {[$macro_box yMin] - [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]}]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master macro_output_[incr added]]
  set output_net [odb::dbNet_create $block macro_output_net_$added]
  foreach load [$net getITerms] {
    if {$load eq $iterm} continue
    $load disconnect
    $load connect $output_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
if {$added || $reach_buffers} { global_connect }

# Legalise the new and resized cells with the others locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [cell_state $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} { incr changed_cells }
}
set removed_cells 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} { incr removed_cells }
}
lappend lines "eco: $changed_cells cells added, resized or moved, $removed_cells removed, [llength $locked] locked"
puts [lindex $lines end]

# Destroy the wires of each net whose pins changed or moved
set pins_after [net_pins $block]
set rewired 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rewired
}
lappend lines "eco: $rewired nets to route again"
puts [lindex $lines end]

# Route the clock rule's nets, or every signal net, again with the changed ones
lappend lines "eco: [destroy_rerouted_wires] to route again"
puts [lindex $lines end]

# Route the changed nets
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion

# Repair antennas on the new global route when every net is routed again
# The top's full reroute of the build of commit 3ab625e left 10 antenna
# nets, and the router's pass after their 14 diodes stayed over 55 minutes
# on one tile among the routed wires. With every signal wire taken off, the
# antennas are repaired on the guides ahead of the detailed route, as the
# global-route stage does ahead of the route stage. The wrap's flag is lifted
# meanwhile, as for the rounds below.
if {$::env(REROUTE_ALL)} {
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    $net setDoNotTouch 0
    lappend held_nets $net
  }
  repair_antennas $::env(ANTENNA_CELL) -iterations 3 -ratio_margin 10
  foreach net $held_nets { $net setDoNotTouch 1 }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $reports/${stage}_drc.rpt
route_in_rounds $drc_report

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
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  route_in_rounds $drc_report
}
foreach net $held_nets { $net setDoNotTouch 1 }
set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.txt]
set markers [expr {[file exists $drc_report] ? [llength [regexp -all -inline {violation type} [read [open $drc_report]]]] : 0}]
lappend lines "eco: $level $markers routing markers, $antenna_nets antenna nets"
puts [lindex $lines end]
check_placement -verbose
if {![design_is_routed]} { error "eco: some nets are not routed" }

# Write the stage ahead of extraction
save_stage

# Extract the new layout as sign-off does and report timing
# The database holds the estimates' via resistance, so the cuts get the
# technology LEF's values first. Each corner scales the nominal capacitance
# (slow 1.12, fast 0.88).
set handle [open $::env(TECH_LEF)]
set layer_name ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line found layer_name]} { set type ""; continue }
  regexp {^\s*TYPE\s+(\w+)} $line found type
  if {$layer_name ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line found ohms]} {
    [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
  }
  if {[regexp {^\s*END\s+(\S+)} $line found ended] && $ended eq $layer_name} { set layer_name "" }
}
close $handle
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef
set handle [open $build/$stage.spef]
set text [read $handle]
close $handle
foreach {corner_name scale} {slow 1.12 fast 0.88} {
  set handle [open $build/${stage}_$corner_name.spef w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $handle
  read_spef -corner $corner_name $build/${stage}_$corner_name.spef
}
lassign [report_corners "eco: after" $reports/${stage}_after.txt] violators after_lines

# List the drivers of nets near a slew or load limit after extraction
# The repairs see estimates for the nets that they change, and after the
# finish stage's reroutes one of the top's drivers ended at 298.9 fF against
# its 300 fF. Every pin over LIMIT_FRACTION of its slew or load limit
# on this extraction has its driver listed, and the finish stage gives each
# listed driver a stronger size and routes its nets again. The report lists
# every checked pin with its limit, worst first.
set names {}
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] $inst }
set fraction $::env(LIMIT_FRACTION)
set mend {}
set unmended {}
set worst_ratio 0.0
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 1000000 -no_line_splits -digits 4
foreach line [split [sta::redirect_string_end] \n] {
  if {![regexp {^(\S+)/(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\((MET|VIOLATED)\)} $line found inst_name mterm_name limit value]} continue
  if {$limit <= 0} continue
  set ratio [expr {$value / $limit}]
  if {$ratio > $worst_ratio} { set worst_ratio $ratio }
  if {$ratio <= $fraction} continue
  if {![dict exists $names $inst_name]} { lappend unmended "$inst_name/$mterm_name"; continue }
  set iterm [[dict get $names $inst_name] findITerm $mterm_name]
  set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    lappend unmended "$inst_name/$mterm_name"
  } elseif {[[$driver getInst] getName] ni $mend} {
    lappend mend [[$driver getInst] getName]
  }
}
lappend after_lines [format "eco: after: worst pin at %.3f of its slew or load limit" $worst_ratio]
set handle [open $build/${stage}_mend.txt w]
foreach name $mend { puts $handle $name }
close $handle
lappend after_lines "eco: after: [llength $mend] drivers over $fraction of a slew or load limit for the finish stage, [llength $unmended] pins without a cell driver [lrange $unmended 0 3]"
lappend lines {*}$after_lines [report_slack "eco: after"]
foreach line $lines { puts $line }
set handle [open $reports/${stage}_summary.txt w]
puts $handle [join $lines \n]
close $handle
