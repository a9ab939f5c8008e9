# Abstract of a placed level

set view $::env(VIEW)
if {$view ni {lef insertion insertion_fast}} { set corner $view }
if {$view eq "insertion"} { set corner slow }
if {$view eq "insertion_fast"} { set corner fast }
source [file dirname [info script]]/open.tcl

if {$view eq "lef"} {
  # Write the outline, pins and obstructions
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "abstract: wrote $level.lef"
} elseif {$view in {insertion insertion_fast}} {
  # Measure the insertion delay from the clock port at slow, then at fast
  # The port has the driver that the constraints give it, which the top
  # places at the pin, and the wires are the slow view's. The top lands the
  # lead of its tree at each partition clock pin on this figure.
  set ::clock_tree_built 1
  read_constraints
  set_case_analysis 0 [get_ports test_mode]
  if {![file exists $build/final_$corner.spef]} { error "abstract: no final_$corner.spef; write the $corner view first" }
  read_spef $build/final_$corner.spef
  # The insertion counts from the first cell pin on the port's net, as flat
  # timing counts it, so the driver and its wire stay outside it.
  set clock_name $::env(CLOCK_INSERTION_CLOCK)
  set port [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
  sta::worst_slack_cmd max
  set entry {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock_name]} continue
    set time [sta::time_sta_ui [lindex [dict get $times $clock_name] 1]]
    if {$entry eq "" || $time < $entry} { set entry $time }
  }
  if {$entry eq ""} { error "abstract: $clock_name reaches no cell pin on its port's net" }
  set insertion [expr {[mean_clock_arrival $clock_name] - $entry}]
  # The slow line starts the file and the fast one follows it
  set handle [open $build/clock_insertion.txt [expr {$corner eq "slow" ? "w" : "a"}]]
  puts $handle [format "%s %s %.4f" $clock_name $corner $insertion]
  close $handle
  puts [format "abstract: %s insertion %.4f ns at %s, from %.4f ns at its port's first cell pin" $clock_name $insertion $corner $entry]
} else {
  # Write one corner's timing, with ideal drivers at the ports
  # A driving cell would be counted into every arc of the view and again at
  # the level above, so the view is written without one.
  set ::env(PEA_IDEAL_DRIVERS) 1
  # Propagate the clock of a level whose tree is built, so that the arcs carry its insertion delay
  if {[regexp {^(8|9|10|11)_} [file tail $::env(STAGE_IN)]]} { set ::clock_tree_built 1 }
  read_constraints

  # Hold test_mode low while the view is written. Otherwise the reset
  # synchronizer's test bypass becomes an arc from rst_n to every reset pin,
  # which the functional mode never sees. scan_en stays free, so the scan
  # ports keep their arcs for the shift mode.
  set_case_analysis 0 [get_ports test_mode]

  # Read the extracted wires of a finished level, estimate them before
  # The finish stage extracts at nominal capacitance, and sign-off scales it
  # by corner (slow 1.12, typ 1, fast 0.88). A view written from the nominal
  # file put the partition's shift inputs' setup 0.18 ns short at slow.
  if {[file tail $::env(STAGE_IN)] eq "11_finish.odb"} {
    if {![file exists $build/final.spef]} { error "abstract: no final.spef beside the finished database" }
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set handle [open $build/final.spef]
    set text [read $handle]
    close $handle
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "abstract: no nominal C_UNIT in final.spef" }
    set handle [open $build/final_$corner.spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef $build/final_$corner.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
  puts "abstract: wrote ${level}_$corner.lib"
}
