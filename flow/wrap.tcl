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

# Build the wrap with strong repeaters at a fixed pitch
# The wrap runs the length of the top between partitions 3 and 0, so its
# placement buffers are replaced by WRAP_REPEATER cells at the columns of its
# row through the south strip, and one more (WRAP_CORNER_REPEATER) just south
# of the driving partition's corner. That one bounds the load on the
# partition's shift output to the wire down the partition's edge and one
# repeater, which the partition's constraints give as the output load.
# The repeaters are inverters: at slow an sg13g2_buf_16 took 0.20 to 0.26 ns
# a stage even on a 245 um run, most of it in its own two stages, and eight
# of them made the wire 2.09 to 2.21 ns against its 1.8 ns share. A chain
# inverts an even number of times; where the columns and the corner make an
# odd count, the corner takes WRAP_CORNER_BUFFER instead.
# The wrap is built right after placement, so that every later repair and
# report times the wrap as it will be routed.
proc nearer {x a b} { expr {abs($a - $x) < abs($b - $x) ? -1 : 1} }

# 1 for an inverting repeater cell, 0 for a buffer
proc repeater_inverts {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "wrap: no cell $master_name" }
  set outputs [lsearch -all -inline -regexp [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? "" : "[$mterm getIoType] [$mterm getName]"} }] {^OUTPUT}]
  if {[llength $outputs] != 1} { error "wrap: $master_name has [llength $outputs] outputs" }
  switch -- [lindex $outputs 0 1] { X { return 0 } Y { return 1 } }
  error "wrap: $master_name has no output X or Y"
}

# Drive one load pin through a new repeater at a place
# Returns the repeater's input pin, the next load towards the driver.
proc place_repeater {target master_name place} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index [incr ::wrap_repeater_index]
  while {[$block findInst wrap_repeater$index] ne "NULL" || [$block findNet wrap_net$index] ne "NULL"} {
    set index [incr ::wrap_repeater_index]
  }
  set repeater [odb::dbInst_create $block $master wrap_repeater$index]
  set net [$target getNet]
  set output_net [odb::dbNet_create $block wrap_net$index]
  $target disconnect
  $target connect $output_net
  [$repeater findITerm A] connect $net
  [$repeater findITerm [expr {[repeater_inverts $master_name] ? "Y" : "X"}]] connect $output_net
  lassign $place x y
  set width [$master getWidth]
  set height [$master getHeight]
  $repeater setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [expr {[ord::microns_to_dbu $y] - $height / 2}]
  $repeater setPlacementStatus PLACED
  return [$repeater findITerm A]
}

proc build_wrap {stage} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(WRAP_LAYER)]
  set spacing [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
  set width [ord::dbu_to_microns [expr {$::env(WRAP_WIDTH_FACTOR) * [$layer getWidth]}]]
  create_ndr -name wrap -spacing $spacing -width $width
  lassign [wrap_row] row_y columns raised
  set wrap_nets 0
  set repeaters 0
  foreach {driver_pattern load_pattern} $::env(WRAP_PINS) {
    foreach load [get_pins $load_pattern] {
      # Remove the buffers between the partition pins
      lassign [split [get_full_name $load] /] load_inst load_mterm
      set load_iterm [[$block findInst $load_inst] findITerm $load_mterm]
      while {1} {
        set net [$load_iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "$stage: [$net getName] on the wrap has no driver" }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} break
        set input_net [[$inst findITerm A] getNet]
        foreach iterm [$net getITerms] {
          if {$iterm eq $driver} continue
          $iterm disconnect
          $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      if {![string match [string map {[ \\[ ] \\]} $driver_pattern] $driver_name]} {
        error "$stage: [get_full_name $load] is driven from $driver_name"
      }

      # Insert repeaters from the load back to the driver
      lassign [$load_iterm getAvgXY] found x1 y1
      set x1 [ord::dbu_to_microns $x1]
      set target $load_iterm
      set places {}
      foreach x [lsort -command [list nearer $x1] $columns] {
        lappend places [list $x [expr {[dict exists $raised $x] ? [dict get $raised $x] : $row_y}]]
      }

      # Stand the last one below the driving partition's corner
      # The partitions fill the core's width, so the nearest free place to a
      # shift pin on their outer edges lies just south of the corner.
      lassign [$driver getAvgXY] found x0 y0
      set x0 [ord::dbu_to_microns $x0]
      set driver_box [[$driver getInst] getBBox]
      set east_edge [expr {abs($x0 - [ord::dbu_to_microns [$driver_box xMax]]) < abs($x0 - [ord::dbu_to_microns [$driver_box xMin]])}]
      set inward [expr {$east_edge ? -$::env(WRAP_PIN_OFFSET_UM) : $::env(WRAP_PIN_OFFSET_UM)}]
      lappend places [list [expr {$x0 + $inward}] [expr {[ord::dbu_to_microns [$driver_box yMin]] - $::env(WRAP_PIN_OFFSET_UM)}]]
      set masters [lrepeat [expr {[llength $places] - 1}] $::env(WRAP_REPEATER)]
      set corner_master $::env(WRAP_CORNER_REPEATER)
      if {[repeater_inverts $::env(WRAP_REPEATER)] && [llength $places] % 2} { set corner_master $::env(WRAP_CORNER_BUFFER) }
      lappend masters $corner_master
      set inversions 0
      foreach place $places master_name $masters {
        set target [place_repeater $target $master_name $place]
        incr inversions [repeater_inverts $master_name]
        incr repeaters
      }
      if {$inversions % 2} { error "$stage: the wrap to [get_full_name $load] inverts $inversions times" }
      incr wrap_nets
    }
  }
  detailed_placement
  global_connect
  puts "$stage: $wrap_nets wrap nets with $repeaters repeaters, [format %.2f $width] um width and [format %.2f $spacing] um spacing, [dict size $raised] columns north of the macros"
  guard_wrap $stage
}

# Give the wrap's nets between repeaters their rule, and keep repair off the wrap
# The nets at the partitions' pins keep the default rule. The gcells along a
# partition's edge have almost no free tracks, and double spacing there
# stopped global routing (GRT-0229).
proc guard_wrap {stage} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule wrap]
  if {$rule eq "NULL"} { error "$stage: the wrap's rule is missing" }
  set ruled 0
  set guarded 0
  foreach inst [$block getInsts] {
    if {![string match wrap_repeater* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    incr guarded
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      if {[$net getNonDefaultRule] ne "NULL"} continue
      set at_block 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set at_block 1 }
      }
      if {$at_block} continue
      $net setNonDefaultRule $rule
      incr ruled
    }
  }
  if {!$guarded} { error "$stage: the wrap has no repeaters" }
  puts "$stage: $ruled wrap nets between repeaters with the rule wrap, $guarded repeaters kept from repair"
}
