# Session setup

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Read the timing views
if {![info exists corner]} { set corner $::env(TIMING_CORNER) }
set corner_key [string toupper $corner]
read_liberty $::env(LIB_$corner_key)
foreach lib $::env(MACRO_LIBS_$corner_key) { read_liberty $lib }

# Fail on a query that matches nothing
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$command] ne ""} continue
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND -quiet {*}[lsearch -all -inline -not -exact $args -quiet]]
      if {![llength $found]} { error "COMMAND $args matches nothing" }
      return $found
    }]
  }
}

# Read the constraints of the level
proc read_constraints {} {
  set ::env(PEA_MODE) func
  set ::env(PEA_TEST_FREE) 1
  strict_queries
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)

  # Take the level's fitted wire values where it gives them
  # Units are ohm and fF per um.
  if {[info exists ::env(WIRE_LAYER_RC)]} {
    foreach {layer resistance capacitance} $::env(WIRE_LAYER_RC) {
      set_layer_rc -layer $layer -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3}]
    }
  }
  if {[info exists ::env(WIRE_SIGNAL_RC)] && $::env(WIRE_SIGNAL_RC) ne ""} {
    lassign $::env(WIRE_SIGNAL_RC) resistance capacitance
    set_wire_rc -signal -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3}]
  }

  # Estimate clock wires
  # The platform's clock wire has about four times Metal4's resistance. A
  # level whose long clock nets take the clock rule (flow/cts.tcl) gives
  # their horizontal and vertical values, fitted to sign-off's slow
  # extraction of those nets (scripts/rc_fit.py --rule); the fast corner
  # scales the capacitance as extraction does (0.88 against 1.12). Without
  # them clock wires are estimated as Metal4.
  if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
    lassign $::env(CLOCK_WIRE_RC) h_res h_cap v_res v_cap
    set corners [list "" 1.0]
    if {![catch {sta::find_scene fast} scene] && $scene ne "" && $scene ne "NULL"} {
      set corners {slow 1.0 fast 0.7857}
    }
    foreach {corner_name scale} $corners {
      set corner_args [expr {$corner_name eq "" ? {} : [list -corner $corner_name]}]
      set_wire_rc -clock {*}$corner_args -h_resistance [expr {$h_res * 1e-3}] -v_resistance [expr {$v_res * 1e-3}] \
        -h_capacitance [expr {$h_cap * $scale * 1e-3}] -v_capacitance [expr {$v_cap * $scale * 1e-3}]
    }
  } else {
    set_wire_rc -clock -layer Metal4
  }
}

# Set the routing layers of signal and clock nets
# Clock nets that take the clock rule keep to CLOCK_ROUTING_LAYERS where a
# level gives them.
proc set_flow_routing_layers {} {
  set clock_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
    set clock_layers $::env(CLOCK_ROUTING_LAYERS)
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_layers
}

# Route changed nets with the search-and-repair passes first
# After the top's ECO, the router's guide-tile passes, which follow its
# search-and-repair passes, stayed over an hour on 78 markers. A round stops
# after pass ECO_ROUTE_LAST_PASS instead, and the nets named in its markers
# lose their wires, up to ECO_ROUTE_ROUNDS rounds. Any markers left then get
# one run of the full schedule (ROUTE_ITERATIONS).
proc route_in_rounds {drc_report} {
  set block [ord::get_db_block]
  set rounds [expr {$::env(REROUTE_ALL) ? 0 : $::env(ECO_ROUTE_ROUNDS)}]
  for {set round 1} {$round <= $rounds} {incr round} {
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_LAST_PASS) -verbose 1
    if {![file exists $drc_report]} { error "route: detailed_route wrote no $drc_report" }
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set markers [llength [regexp -all -inline {violation type} $text]]
    file copy -force $drc_report [file rootname $drc_report]_round$round.rpt
    if {!$markers} {
      puts "route: round $round left no markers"
      return
    }
    set nets {}
    foreach {found name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} { set net [$block findNet $name] }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
      lappend nets $net
    }
    puts "route: round $round left $markers markers on [llength $nets] signal nets"
    if {![llength $nets]} break
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  clear_kept_markers $drc_report
}

# Clear the markers that the full schedule kept
# After the top's ECO of the build of commit 1e60b39, two shorts beside
# the south macros' top edge (Metal4 and Metal5, between changed nets and
# nets that the ECO left alone) stayed through every pass of the full
# schedule, in the antenna round as well; the route stage, which routes
# every net, had left none there. The router repairs a marker only by
# rerouting the nets in it, so the nets around it keep it boxed in. Every
# signal net whose global-route guide or pin falls within ROUTE_CLEAR_UM
# of a marker loses its wires, and the full schedule runs again, up to
# ROUTE_CLEAR_ROUNDS times.
proc clear_kept_markers {drc_report} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::env(ROUTE_CLEAR_ROUNDS)} {incr round} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set windows {}
    set margin [ord::microns_to_dbu $::env(ROUTE_CLEAR_UM)]
    foreach {found x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
      lappend windows [list [expr {[ord::microns_to_dbu $x0] - $margin}] [expr {[ord::microns_to_dbu $y0] - $margin}] \
        [expr {[ord::microns_to_dbu $x1] + $margin}] [expr {[ord::microns_to_dbu $y1] + $margin}]]
    }
    if {[llength $windows] != [llength [regexp -all -inline {violation type} $text]]} {
      error "route: cannot read every marker's box in $drc_report"
    }
    if {![llength $windows]} return
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      set boxes [lmap guide [$net getGuides] { $guide getBox }]
      set points [lmap iterm [$net getITerms] { lrange [$iterm getAvgXY] 1 2 }]
      set near 0
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        foreach box $boxes {
          if {[$box xMin] <= $wx1 && [$box xMax] >= $wx0 && [$box yMin] <= $wy1 && [$box yMax] >= $wy0} { set near 1; break }
        }
        foreach point $points {
          lassign $point x y
          if {$x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1} { set near 1; break }
        }
        if {$near} break
      }
      if {!$near} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "route: clearing round $round: [llength $windows] markers kept by the full schedule, $cleared nets within $::env(ROUTE_CLEAR_UM) um of them routed again"
    file copy -force $drc_report [file rootname $drc_report]_kept$round.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
}

# Take the wires off every net of the clock rule
# The router of a later session took the rule's wires for default-width
# ones: it routed wires 0.12 um beside them (M3.e) and flagged their own
# jogs, which its repairs then left open in extraction. A stage that routes
# again after the route stage therefore routes the rule's nets again too,
# so that the session that checks them is the one that routed them.
proc destroy_clock_rule_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_wide"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
  }
  return $count
}

# Take the wires off every signal net
# On the top, a route of the changed nets and the clock rule's nets among
# wires that an earlier session had routed stayed for hours in the router's
# guide-tile passes, or kept 176 markers in the strip above the south
# macros, where the route stage had left none. With REROUTE_ALL set, the
# stages after the route stage route every signal net again on the guides
# of their own global route, as the route stage does, so that one session
# routes all of the wires.
proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr count
  }
  return $count
}

# Take the wires off the nets that a later stage routes again with its own
proc destroy_rerouted_wires {} {
  if {$::env(REROUTE_ALL)} { return "[destroy_signal_wires] signal nets" }
  return "[destroy_clock_rule_wires] nets of the clock rule"
}

# Open the previous stage
if {[string match *.odb $::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_verilog $::env(STAGE_IN)
  link_design $level
}

# Write the stage result
proc save_stage {} {
  write_db $::env(STAGE_OUT)
  puts "flow: wrote [file tail $::env(STAGE_OUT)]"
}
