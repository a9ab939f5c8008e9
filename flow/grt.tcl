# Global route

source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
sram_hold_margin
set_dont_use $::env(DONT_USE_CELLS)

# Set the routing layers and their adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Rebuild the wrap with strong repeaters at a fixed pitch
# The wrap runs the length of the top between partitions 3 and 0, so its
# placement buffers are replaced by sg13g2_buf_16 repeaters at the columns of
# its row through the south strip, and it gets double spacing on its layer.
if {$::env(WRAP_LAYER) ne ""} {
  set spacing [ord::dbu_to_microns [expr {2 * [[[ord::get_db_tech] findLayer $::env(WRAP_LAYER)] getSpacing]}]]
  create_ndr -name wrap -spacing $spacing
  source [file dirname [info script]]/wrap.tcl
  lassign [wrap_row] row_y columns raised
  proc nearer {x a b} { expr {abs($a - $x) < abs($b - $x) ? -1 : 1} }
  set wrap_nets 0
  set repeaters 0
  foreach {driver_pattern load_pattern} $::env(WRAP_PINS) {
    foreach load [get_pins $load_pattern] {
      # Remove the buffers between the partition pins
      lassign [split [get_full_name $load] /] load_inst load_mterm
      set load_iterm [[$block findInst $load_inst] findITerm $load_mterm]
      while {1} {
        set net [$load_iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "grt: [$net getName] on the wrap has no driver" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} break
        set input_net [[$inst findITerm A] getNet]
        foreach iterm [$net getITerms] {
          if {$iterm eq $driver} continue
          $iterm disconnect
          $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      if {![string match [string map {[ \\[ ] \\]} $driver_pattern] $driver_name]} {
        error "grt: [get_full_name $load] is driven from $driver_name"
      }

      # Insert repeaters from the load back to the driver
      lassign [$load_iterm getAvgXY] found x1 y1
      set x1 [ord::dbu_to_microns $x1]
      set target $load_iterm
      foreach x [lsort -command [list nearer $x1] $columns] {
        set target_name "[[$target getInst] getName]/[[$target getMTerm] getName]"
        insert_buffer -load_pins [get_pins $target_name] -buffer_cell $::env(WRAP_REPEATER) \
          -buffer_name wrap_repeater -location [list $x [expr {[dict exists $raised $x] ? [dict get $raised $x] : $row_y}]]
        set repeater [[[$target getNet] getFirstOutput] getInst]
        set target [$repeater findITerm A]
        incr repeaters
      }
      incr wrap_nets
    }
  }
  detailed_placement
  puts "grt: $wrap_nets wrap nets with $repeaters repeaters and [format %.2f $spacing] um spacing, [dict size $raised] columns north of the macros"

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
# The blocks' abstracts carry no antenna values, so each of their inputs, and
# each gate that they drive, gets a diode before routing.
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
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
      [$diode findITerm A] connect $net
    }
  }
}
if {$diodes} {
  global_connect
  detailed_placement
  puts "grt: $diodes antenna cells beside hardened blocks"
}

# Give the wrap's nets between repeaters their rule, and keep repair off the wrap
# The nets at the partitions' pins keep the default rule. The gcells along a
# partition's edge have almost no free tracks, and double spacing there
# stopped global routing (GRT-0229).
if {$::env(WRAP_LAYER) ne ""} {
  set rule [$block findNonDefaultRule wrap]
  set ruled 0
  foreach inst [$block getInsts] {
    if {![string match wrap_repeater* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    foreach mterm {A X} {
      set net [[$inst findITerm $mterm] getNet]
      set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/$mterm]]
      if {[$net getNonDefaultRule] ne "NULL"} continue
      set at_block 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set at_block 1 }
      }
      if {$at_block} continue
      $net setNonDefaultRule $rule
      incr ruled
    }
  }
  puts "grt: $ruled wrap nets between repeaters with the rule wrap"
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
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $::env(SETUP_MARGIN_NS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
}

# Repair antennas
repair_antennas $::env(ANTENNA_CELL) -iterations 3 -ratio_margin 10
check_placement -verbose
global_connect

# Report congestion and timing
estimate_parasitics -global_routing
lappend lines [report_slack "grt: repaired"]
set overflow [expr {[file exists $congestion_report] ? [llength [regexp -all -inline {violation type} [read [open $congestion_report]]]] : 0}]
lappend lines "grt: $overflow congested tiles in [file tail $congestion_report]"
foreach line $lines { puts $line }
set handle [open $reports/9_grt_summary.txt w]
puts $handle [join $lines \n]
close $handle
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/9_grt_timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/9_grt_timing.txt

save_stage
