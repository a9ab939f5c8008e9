# Wrap repeater row

# Find the row of the wrap's repeaters and their columns
# Returns the row's y, the x of each repeater column, and a dict of the
# columns that stand off the row, from their x to their y. The row runs
# through the middle of the south macros, where the SRAMs leave Metal5 free
# and block the layers below for every other net anyway. A column never falls
# on a macro or its halo, so each macro run that the wrap crosses starts and
# ends at a column, and the free runs between are split evenly. A macro run
# longer than WRAP_REPEATER_UM gets columns of its own north of its macros'
# halos: the south centre's 2.3 mm run had none, and its routed wire took
# 3.1 mm round the macros and 0.88 ns.
proc wrap_row {} {
  set block [ord::get_db_block]
  set pins {}
  foreach {driver_pattern load_pattern} $::env(WRAP_PINS) {
    foreach pin [concat [get_pins $driver_pattern] [get_pins $load_pattern]] {
      lassign [split [get_full_name $pin] /] inst_name mterm_name
      set inst [$block findInst $inst_name]
      lassign [[$inst findITerm $mterm_name] getAvgXY] found x y
      lappend pins [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]

  # Centre the row on the south macros
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(WRAP_ROW_MACROS)} continue
    lappend low [ord::dbu_to_microns [[$inst getBBox] yMin]]
    lappend high [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
  if {![llength $low]} { error "wrap: no instance of $::env(WRAP_ROW_MACROS)" }
  set row_y [expr {([tcl::mathfunc::max {*}$low] + [tcl::mathfunc::min {*}$high]) / 2.0}]

  # Collect the macro spans that the row crosses
  set margin [expr {$::env(MACRO_HALO) + $::env(WRAP_COLUMN_UM) / 2.0}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] > $row_y || [ord::dbu_to_microns [$box yMax]] < $row_y} continue
    lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [ord::dbu_to_microns [$box yMax]]]
  }
  set merged {}
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span from to top
    if {[llength $merged] && $from <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($to, [lindex $merged end 1])}]
      lset merged end 2 [expr {max($top, [lindex $merged end 2])}]
    } else {
      lappend merged $span
    }
  }

  # Measure the vertical run from each end's pins down to the row
  set west_drop 0.0
  set east_drop 0.0
  foreach pin $pins {
    lassign $pin x y
    set drop [expr {abs($y - $row_y)}]
    if {$x - $west < $east - $x} {
      set west_drop [expr {max($west_drop, $drop)}]
    } else {
      set east_drop [expr {max($east_drop, $drop)}]
    }
  }

  # Split each free run evenly between the fixed points
  # The end runs count their vertical run as well, so that no run between
  # two drivers is longer than WRAP_REPEATER_UM.
  set points [list $west]
  set raised {}
  foreach span $merged {
    lassign $span from to top
    if {$to <= $west || $from >= $east} continue
    lappend points $from $to
    set count [expr {int(ceil(($to - $from) / $::env(WRAP_REPEATER_UM)))}]
    for {set step 1} {$step < $count} {incr step} {
      dict set raised [expr {$from + ($to - $from) * $step / $count}] \
        [expr {$top + $::env(MACRO_HALO) + $::env(WRAP_COLUMN_UM) / 2.0}]
    }
  }
  lappend points $east
  set columns [dict keys $raised]
  foreach {from to} $points {
    set start_drop [expr {$from == $west ? $west_drop : 0.0}]
    set end_drop [expr {$to == $east ? $east_drop : 0.0}]
    set length [expr {$to - $from + $start_drop + $end_drop}]
    set count [expr {int(ceil($length / $::env(WRAP_REPEATER_UM)))}]
    if {$from > $west} { lappend columns $from }
    for {set step 1} {$step < $count} {incr step} {
      lappend columns [expr {$from - $start_drop + $length * $step / $count}]
    }
    if {$to < $east} { lappend columns $to }
  }
  return [list $row_y [lsort -real $columns] $raised]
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
