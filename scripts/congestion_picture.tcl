# Global-route congestion data of a level

proc fail {text} {
  puts "FAIL routing: $text"
  exit 1
}

proc write_tiles {stream kind grid layers} {
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer $layers {
    for {set y 0} {$y < $rows} {incr y} {
      set values {}
      for {set x 0} {$x < $columns} {incr x} {
        lappend values [expr {$kind eq "capacity" ? int([$grid getCapacity $layer $x $y]) : int([$grid getUsage $layer $x $y])}]
      }
      puts $stream "$kind [$layer getName] $y $values"
    }
  }
}

# Open the database
set odb_file $::env(CONGESTION_ODB)
if {![file exists $odb_file]} { fail "missing $odb_file" }
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} { fail "$odb_file has no global-routing tiles" }

# Collect the routing layers
set layers {}
set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $first && $level <= $last} { lappend layers $layer }
}

# Write the outline, the macros and the tiles
set stream [open $::env(CONGESTION_OUT) w]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts $stream "die [$block getName] [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $stream "macro [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
foreach layer $layers {
  puts $stream "layer [$layer getName] [$layer getDirection]"
}
set edges_x {}
foreach x [$grid getGridX] { lappend edges_x [expr {$x / $dbu}] }
lappend edges_x [expr {[$die xMax] / $dbu}]
set edges_y {}
foreach y [$grid getGridY] { lappend edges_y [expr {$y / $dbu}] }
lappend edges_y [expr {[$die yMax] / $dbu}]
puts $stream "grid_x $edges_x"
puts $stream "grid_y $edges_y"
write_tiles $stream capacity $grid $layers
write_tiles $stream usage $grid $layers
puts "congestion: stored tiles of $odb_file, [llength [$grid getGridX]] x [llength [$grid getGridY]] on [llength $layers] layers"

# Route again without signal nets, with the flow's layers and adjustments
# The global router stores for every tile and layer its tracks and the tracks
# in use, and the latter include the tracks that blockages and the layer
# adjustments take. With every signal net removed, the tracks in use are the
# blocked ones, and the wires' demand is the difference.
set clock_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} { set clock_layers $::env(CLOCK_ROUTING_LAYERS) }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_layers
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  incr removed
}
puts "congestion: $removed signal nets removed, routing the blockages alone"
global_route -allow_congestion
set stored_x [$grid getGridX]
set stored_y [$grid getGridY]
set grid [$block getGCellGrid]
if {[$grid getGridX] ne $stored_x || [$grid getGridY] ne $stored_y} { fail "the second route has other tiles than $odb_file" }
write_tiles $stream blocked $grid $layers
close $stream
puts "congestion: wrote $::env(CONGESTION_OUT)"
