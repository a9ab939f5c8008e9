# Power of one bench run

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach netlist $::env(POWER_NETLISTS) { read_verilog $netlist }
link_design $::env(POWER_TOP)

set ::env(PEA_MODE) func
read_sdc $::env(POWER_SDC)

# read parasitics onto every instance of their design
foreach {design spef} $::env(POWER_SPEF) {
  if {$design eq $::env(POWER_TOP)} {
    read_spef $spef
    puts "idle_power: spef $design on 1 instance"
  } else {
    set instances [get_cells -hierarchical -filter "ref_name == $design" *]
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $spef
    }
    puts "idle_power: spef $design on [llength $instances] instances"
  }
}
if {[llength $::env(POWER_SPEF)] > 0} {
  report_parasitic_annotation
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
