# Static IR drop estimate of a placed level

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
file mkdir $out
puts "ir_estimate: $level from $::env(IR_ODB) (estimate: typical corner, input activity $::env(IR_ACTIVITY), placement parasitics)"

# Read the typical views
foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set ::env(PEA_MODE) func
set ::env(PEA_TEST_FREE) 1
read_sdc $::env(IR_SDC)

# Take only the wire settings of the platform
# Its layer settings would replace the kit's resistances in the grid solver.
set rc [open $::env(RC_TCL)]
foreach line [split [read $rc] "\n"] {
  if {[string match "set_wire_rc *" $line]} { eval $line }
}
close $rc

# Set the kit's resistances from the technology LEF
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL"} { $tech_layer setResistance $ohms }
  }
}
close $lef

# Estimate the cell power
estimate_parasitics -placement
set_power_activity -input -activity $::env(IR_ACTIVITY)
report_power
set watts [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "ir_estimate: %s cell and macro power %.2f mW" $level [expr {$watts * 1e3}]]

# Give each hardened block its own estimated power
set instances [open $out/instances.tsv w]
puts $instances "instance\tcell"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    psm::set_inst_power $inst [sta::cmd_scene] $::env(IR_BLOCK_WATTS)
    puts [format "ir_estimate: %s (%s) at %.2f mW" [$inst getName] [$master getName] [expr {$::env(IR_BLOCK_WATTS) * 1e3}]]
  }
  puts $instances "[$inst getName]\t[$master getName]"
}
close $instances

# Write the supply taps as voltage sources
# Every source point is a node of its own, so the square that the solver
# joins to it is kept to the strap under the point.
set sources {}
if {$::env(IR_TAPS) ne ""} {
  set taps [open $::env(IR_TAPS)]
  set text [read $taps]
  close $taps
  # Join arrays that span lines
  regsub -all {([\[,])\s*\n\s*} $text {\1 } text
  regsub -all {,?\s*\n\s*\]} $text { ]} text
  foreach line [split $text \n] {
    if {![regexp {^sources\.(\S+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} continue
    dict set sources $net [regexp -all -inline {[-\d.]+,\s*[-\d.]+(?=\])} $points]
  }
}

# Solve each rail
set supply 1.20
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set options {}
  if {[dict exists $sources $net]} {
    set vsrc [open $out/$net.vsrc w]
    foreach point [dict get $sources $net] {
      lassign [split [string map {" " ""} $point] ,] x y
      puts $vsrc "$x,$y,$::env(IR_SOURCE_SIZE),$volts"
    }
    close $vsrc
    puts "ir_estimate: $net fed at [llength [dict get $sources $net]] source points"
    set options [list -vsrc $out/$net.vsrc]
  } elseif {$level eq "pea_top"} {
    error "ir_estimate: no supply taps for $net in $::env(IR_TAPS)"
  } else {
    puts "ir_estimate: $net fed at the block pins"
  }
  analyze_power_grid -net $net {*}$options -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv

  # report the worst node of the rail
  set worst 0.0
  set csv [open $out/$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
    if {$drop > $worst} { set worst $drop }
  }
  close $csv
  puts [format "ir_estimate: %s %s worst drop %.2f mV (%.3f%%), wrote %s.voltage.csv" $level $net \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $net]
}

# Keep the power for the next level
set handle [open $out/power_w w]
puts $handle $watts
close $handle
