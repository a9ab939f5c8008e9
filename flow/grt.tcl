# Global route

source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
sram_hold_margin
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPAIR_DONT_USE)

# Set the routing layers and their adjustments
set_flow_routing_layers
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep other nets out of the wrap's band
# The placement stage built the wrap's repeaters.
if {$::env(WRAP_LAYER) ne ""} {
  source [file dirname [info script]]/wrap.tcl
  lassign [wrap_row] row_y columns raised

  # Block the lower horizontal layer in the band along the repeater row
  # Global routing put the wrap on Metal3, where a 1.4 mm segment takes about
  # twice its delay on Metal5. Outside the gaps round the repeater columns
  # the band leaves the wrap only Metal5 for its runs.
  set low_y [expr {$row_y - $::env(WRAP_BAND_UM) / 2.0}]
  set high_y [expr {$row_y + $::env(WRAP_BAND_UM) / 2.0}]
  set spans {}
  foreach inst [$block getInsts] {
    if {![string match wrap_repeater* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
  set gaps {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span west east
    set west [expr {$west - $::env(WRAP_BAND_GAP_UM)}]
    set east [expr {$east + $::env(WRAP_BAND_GAP_UM)}]
    if {[llength $gaps] && $west <= [lindex $gaps end 1]} {
      lset gaps end 1 [expr {max($east, [lindex $gaps end 1])}]
    } else {
      lappend gaps [list $west $east]
    }
  }
  set blocks 0
  foreach span [spans_between $gaps] {
    lassign $span west east
    foreach layer $::env(WRAP_BAND_LAYERS) {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [ord::microns_to_dbu $west] [ord::microns_to_dbu $low_y] [ord::microns_to_dbu $east] [ord::microns_to_dbu $high_y]
      incr blocks
    }
  }
  puts [format "grt: %d blockages on %s from %.1f to %.1f um, %d gaps at the repeaters" \
    $blocks $::env(WRAP_BAND_LAYERS) $low_y $high_y [llength $gaps]]
}

# Put antenna cells beside the inputs of hardened blocks
# A partition's abstract carries no antenna values, and an SRAM's own Metal2
# takes up to 41% of the limit (A_ADDR), while check_antennas counts neither
# the metal nor the gates inside a block. Each input of a block and of an
# SRAM, and each gate that one drives, gets a diode before routing.
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend targets $load }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      if {!$found} { lassign [[$target getInst] getLocation] x y }
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ANTENNA_CELL)] antenna_[incr diodes]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      # The wrap's nets at the partitions' pins are kept from repair, and a
      # diode is the one change that they take.
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $kept
    }
  }
}
if {$diodes} {
  global_connect
  detailed_placement
  puts "grt: $diodes antenna cells beside hardened blocks"
}

# Give the wrap's nets between repeaters their rule, and keep repair off the wrap
if {$::env(WRAP_LAYER) ne ""} {
  guard_wrap grt
}

# Route globally
# The router writes its congestion report only when a tile overflows, so an
# old report must not stand for this run.
set congestion_report $reports/9_grt_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
estimate_parasitics -global_routing
set lines [list [report_slack "grt: routed"]]

# Repair at global route
if {$::env(GRT_REPAIR)} {
  repair_design -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
  repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $::env(SETUP_MARGIN_NS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
}

# Put antenna cells beside the inputs of long nets
# After the top's first detailed route, 68 to 79 broadcast and issue nets of
# 290 to 2,155 um broke the antenna rule on Metal3, which this stage's own
# check had not seen, and routing the diodes that repaired them cost one
# region of the router up to an hour. Every cell input on a net whose pins
# span more than ANTENNA_NET_UM gets a diode beside it before detailed
# routing. The wrap's nets are left out: their repeaters stand in narrow
# columns and their wires keep a double-spacing rule, and 448 diodes there
# left nine markers that the router worked for over half an hour in vain.
if {$::env(ANTENNA_NET_UM) ne ""} {
  set reach [ord::microns_to_dbu $::env(ANTENNA_NET_UM)]
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set long_nets 0
  set long_diodes 0
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set xs {}
    set ys {}
    set targets {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      lappend xs $x
      lappend ys $y
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne $::env(ANTENNA_CELL)} {
        lappend targets [list $iterm $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2 || ![llength $targets]} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $reach} continue
    incr long_nets
    foreach target $targets {
      lassign $target iterm x y
      set diode [odb::dbInst_create $block $diode_master antenna_long_[incr long_diodes]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
  lappend lines "grt: $long_diodes antenna cells beside the inputs of $long_nets nets over $::env(ANTENNA_NET_UM) um"
  puts [lindex $lines end]
}

# Repair antennas
repair_antennas $::env(ANTENNA_CELL) -iterations 3 -ratio_margin 10
check_placement -verbose
global_connect

# Report congestion and timing
estimate_parasitics -global_routing
lappend lines [report_slack "grt: repaired"]
source [file dirname [info script]]/worst_paths.tcl
report_classes grt $reports/9_grt_classes.txt
set overflow [expr {[file exists $congestion_report] ? [llength [regexp -all -inline {violation type} [read [open $congestion_report]]]] : 0}]
lappend lines "grt: $overflow congested tiles in [file tail $congestion_report]"
foreach line $lines { puts $line }
set handle [open $reports/9_grt_summary.txt w]
puts $handle [join $lines \n]
close $handle
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/9_grt_timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/9_grt_timing.txt

save_stage
