# Supply connectivity check

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr unconnected
    }
  }
}
if {$unconnected} { error "supply: $unconnected supply pins are unconnected" }
# Leave out the cells until they are legally placed on the rails
set scope [expr {[info exists supply_floorplan] && $supply_floorplan ? "-floorplanning" : ""}]
foreach net {VDD VSS} { check_power_grid -net $net {*}$scope }
puts "supply: every supply pin is connected and both grids are whole"
