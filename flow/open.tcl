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

  # Estimate clock wires as Metal4
  # The platform's clock wire has about four times Metal4's resistance. On the
  # routed top, Metal4's values gave the gated registers' mean arrival within
  # 0.05 ns of the extracted one, and the platform's 1.3 ns later.
  set_wire_rc -clock -layer Metal4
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
