# Power of one bench run

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach netlist $::env(POWER_NETLISTS) { read_verilog $netlist }
link_design $::env(POWER_TOP)

set ::env(PEA_MODE) func
read_sdc $::env(POWER_SDC)

# read parasitics, one file per level ("." for the top)
foreach {instance spef} $::env(POWER_SPEF) {
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
