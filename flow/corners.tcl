# Session with the slow and fast corners

# Read both corners' views, each for its own scene
# The session setup reads one corner's views without naming a scene, which a
# session with two scenes refuses, so its read_liberty is skipped while it runs.
define_corners slow fast
foreach corner_name {slow fast} {
  set corner_key [string toupper $corner_name]
  read_liberty -corner $corner_name $::env(LIB_$corner_key)
  foreach lib $::env(MACRO_LIBS_$corner_key) { read_liberty -corner $corner_name $lib }
}
rename read_liberty read_liberty_of_scene
proc read_liberty {args} {}
source [file dirname [info script]]/open.tcl
rename read_liberty {}
rename read_liberty_of_scene read_liberty

# Report the worst slack of both corners
proc report_slack {stage} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set summary [format "%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
    $stage $::level $setup_wns $setup_tns $hold_wns $hold_tns]
  puts $summary
  return $summary
}

# Add hold margin at the SRAMs
# Their address, data and mask pins need far more hold than the registers, so
# the margin sits on the SRAMs' clock pins as hold uncertainty, not on every
# endpoint through repair_timing.
proc sram_hold_margin {} {
  if {$::env(SRAM_HOLD_NS) eq ""} return
  set clock_pins [::loose_get_pins -quiet -of_objects [::loose_get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] \
    -filter "name =~ *_CLK"]
  if {![llength $clock_pins]} return
  set_clock_uncertainty -hold $::env(SRAM_HOLD_NS) $clock_pins
  puts "flow: hold uncertainty $::env(SRAM_HOLD_NS) ns at [llength $clock_pins] SRAM clock pins"
}

# Mean arrival at a set of clock pins, at slow unless a corner is named
proc mean_pin_arrival {clock pins {corner slow}} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    # Take a pin by name or as an object
    if {[string match */* $pin]} { set pin [get_pins $pin] }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrivals $clock $corner]} { lappend times [dict get $arrivals $clock $corner] }
  }
  if {![llength $times]} { error "flow: $clock reaches none of [llength $pins] pins" }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# SRAM output pins loaded over a fraction of their limit at slow
# report_check_types -max_capacitance in a session of two scenes left an SRAM
# read-data pin out of its violators (64.79 fF against 64 fF), so the load of
# each pin's net is read directly. The limit is the smallest max_capacitance
# in the SRAMs' slow Liberty views; the hardened partitions are not SRAMs.
# Returns a dict of pin name to its limit and load, both in pF.
proc sram_pins_over_load {fraction} {
  set limit ""
  foreach lib $::env(SRAM_LIBS_SLOW) {
    set handle [open $lib]
    foreach {found value} [regexp -all -inline {max_capacitance\s*:\s*"?([\d.eE+-]+)"?} [read $handle]] {
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
    close $handle
  }
  if {$limit eq ""} { error "no max_capacitance in the SRAMs' slow views" }
  set bound [expr {$limit * 1e-12 * $fraction}]
  set scene [sta::find_scene slow]
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $pin_name" }
      set load [[$pin net] capacitance $scene max]
      if {$load > $bound} { dict set over $pin_name [list $limit [format %.4f [expr {$load * 1e12}]]] }
    }
  }
  return $over
}

# Read the partition's insertion delay at each corner from its abstract
# Returns a dict of corner to delay in ns, and of 'clock' to the clock's name.
proc insertion_goals {} {
  set handle [open $::env(CLOCK_INSERTION_FILE)]
  set goals {}
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(\S+) (slow|fast) ([\d.]+)$} $line found clock_name corner_name goal]} {
      error "flow: cannot read the line '$line' of $::env(CLOCK_INSERTION_FILE)"
    }
    dict set goals $corner_name $goal
    dict set goals clock $clock_name
  }
  close $handle
  foreach corner_name {slow fast} {
    if {![dict exists $goals $corner_name]} { error "flow: no $corner_name insertion delay in $::env(CLOCK_INSERTION_FILE)" }
  }
  return $goals
}
