# Wrap repeater row

# Find the row of the wrap's repeaters from the partitions' wrap pins
# Returns the row's y and the x of each repeater column. Every wrap net runs
# between the same two partition edges, so all share the columns.
proc wrap_row {} {
  set block [ord::get_db_block]
  set xs {}
  set row_y {}
  foreach {driver_pattern load_pattern} $::env(WRAP_PINS) {
    foreach pin [concat [get_pins $driver_pattern] [get_pins $load_pattern]] {
      lassign [split [get_full_name $pin] /] inst_name mterm_name
      set inst [$block findInst $inst_name]
      lassign [[$inst findITerm $mterm_name] getAvgXY] found x y
      lappend xs [ord::dbu_to_microns $x]
      lappend row_y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $::env(WRAP_OFFSET_UM)}]
    }
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set count [expr {int(ceil(($east - $west) / $::env(WRAP_REPEATER_UM))) - 1}]
  set columns {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend columns [expr {$west + ($east - $west) * $step / ($count + 1)}]
  }
  return [list [tcl::mathfunc::min {*}$row_y] $columns]
}

# Split the core's width into spans that leave out some gaps
proc spans_between {gaps} {
  set core [[ord::get_db_block] getCoreArea]
  set from [ord::dbu_to_microns [$core xMin]]
  set spans {}
  foreach gap [concat $gaps [list [list [ord::dbu_to_microns [$core xMax]] 0]]] {
    lassign $gap west east
    if {$west > $from} { lappend spans [list $from $west] }
    set from $east
  }
  return $spans
}
