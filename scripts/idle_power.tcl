# Power of one bench run

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach netlist $::env(POWER_NETLISTS) { read_verilog $netlist }
link_design $::env(POWER_TOP)

set ::env(PEA_MODE) func
read_sdc $::env(POWER_SDC)

# Read the top's parasitics before the partitions'. Read the other way round,
# the top's file replaces the network of every net that crosses a partition
# pin, and the wire inside the partition is lost.
foreach {design spef} $::env(POWER_SPEF) {
  if {$design eq $::env(POWER_TOP)} {
    read_spef $spef
    puts "idle_power: spef $design on 1 instance"
  }
}
foreach {design spef} $::env(POWER_SPEF) {
  if {$design ne $::env(POWER_TOP)} {
    set instances [get_cells -hierarchical -filter "ref_name == $design" *]
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $spef
    }
    puts "idle_power: spef $design on [llength $instances] instances"
  }
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# sort the drivers without parasitics by their loads
if {[llength $::env(POWER_SPEF)] > 0} {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set loaded 0
  set unloaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      puts $line
      set section [expr {$partial eq "" ? "unannotated" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} { continue }

    # An input port of the top stands for the net of its name.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
      set density [lindex [get_property [get_ports $name] activity] 0]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set density [lindex [get_property $pin activity] 0]
    }
    set loads {}
    if {$net ne "" && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
      if {[get_ports -quiet [get_full_name $net]] ne "" && [get_property [get_ports [get_full_name $net]] direction] eq "output"} {
        lappend loads [get_ports [get_full_name $net]]
      }
    }
    if {[llength $loads] == 0} {
      puts "idle_power: unloaded driver $name"
      incr unloaded
      continue
    }

    sta::with_output_to_variable net_report [list report_net -digits 6 [get_full_name $net]]
    if {![regexp {Pin capacitance: ([0-9.]+)(-([0-9.]+))?} $net_report -> low - high]} {
      error "no pin capacitance for net [get_full_name $net]"
    }
    set capacitance [expr {$high eq "" ? $low : $high}]
    puts "idle_power: loaded driver $name loads [llength $loads] pin_pf $capacitance density $density"
    incr loaded
  }
  puts "idle_power: drivers without parasitics: $loaded loaded, $unloaded unloaded"
}

report_power -digits 6
