# Supply taps against the built grid

# Read the locked source points of each net
# Every point is ["LAYER", x, y] in um, in an array that may span lines.
set taps_file $::env(TAPS_FILE)
if {![file readable $taps_file]} { error "taps: cannot read $taps_file" }
set handle [open $taps_file]
set text [read $handle]
close $handle
set points {}
# Each net's array ends where the next key or table begins.
set starts [regexp -all -indices -inline -line {^(?:\s*sources\.\w+\s*=|\[+[A-Za-z])} $text]
lappend starts [list [string length $text] [string length $text]]
foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
  set entry [string range $text [lindex $start 0] [expr {[lindex $next 0] - 1}]]
  if {![regexp {^\s*sources\.(\w+)\s*=(.*)$} $entry whole net body]} continue
  set found [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $body]
  if {![llength $found]} { error "taps: sources.$net in $taps_file has no point" }
  foreach {item layer x y} $found { lappend points [list $net $layer $x $y] }
}
if {![llength $points]} { error "taps: no supply source in $taps_file" }

# Find a wire of the point's own net under every point
set block [ord::get_db_block]
set missed 0
foreach point $points {
  lassign $point net_name layer x y
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "taps: no net $net_name in the database" }
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set hit 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { set hit 1; break }
    }
    if {$hit} break
  }
  if {!$hit} {
    puts "FAIL taps/$net_name/$x/$y: no $net_name wire on $layer under the point"
    incr missed
  }
}
if {$missed} { error "taps: $missed of [llength $points] supply points have no wire of their net" }
puts "taps: all [llength $points] supply points lie on a $layer wire of their net"
