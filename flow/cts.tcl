# Clock tree

source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Find pins by a list of names
# A list query drops every name with escaped brackets, such as the reset
# synchronizer's hold registers, so each name is queried on its own.
proc pins_named {names} {
  return [concat {*}[lmap name $names { get_pins $name }]]
}

# Name a port's net
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "cts: no port $port" }
  return [$bterm getNet]
}

# Buffer the ports and split the tie cells
# Every port needs a buffer between it and the logic, and a single tie cell had
# driven all the constant SRAM pins with a slew of several ns.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Remove a repair buffer that now feeds only a port buffer
# Placement's repair had already buffered the long wires to the shift outputs
# at the pin, so the port buffer came second in a back-to-back pair. That
# stage cost 0.12 to 0.16 ns on the outputs with a fixed delay after the mean
# clock arrival, whose setup margin it limited at sign-off.
set doubled {}
foreach port [expr {$::env(CLOCK_EARLY_OUTPUTS) eq "" ? {} : [get_ports $::env(CLOCK_EARLY_OUTPUTS)]}] {
  set port_buffer [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
  if {$port_buffer eq "NULL"} continue
  set input_net [[[$port_buffer getInst] findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  if {$driver eq "NULL" || [llength [$input_net getITerms]] != 2 || [llength [$input_net getBTerms]]} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  lappend doubled [$inst getName]
}
if {[llength $doubled]} { remove_buffers {*}$doubled }
puts "cts: [llength $doubled] repair buffers ahead of the early outputs' port buffers removed"

repair_tie_fanout -separation 5 [join $::env(TIEHI_CELL) /]
repair_tie_fanout -separation 5 [join $::env(TIELO_CELL) /]
detailed_placement

# Take the pins that the tree must reach early off the clock net
# The tree builder would balance them with the registers. They are joined
# again on a branch of their own once the tree is built.
set early_branches {}
foreach {port pattern} $::env(CLOCK_EARLY_PINS) {
  set early_pins {}
  foreach iterm [[port_net $port] getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![string match $pattern $pin_name]} continue
    lappend early_pins $pin_name
    $iterm disconnect
  }
  if {![llength $early_pins]} { error "cts: no pin of $port matches $pattern" }
  lappend early_branches [list $port $early_pins]
}

# Build the tree from the chosen roots
# The gated net is renamed, because the tree builder finds nets by a name
# without escapes. With the gate alone as a root, the few registers on the
# port itself get no buffers in front of the gate.
set gate_name $::env(CLOCK_GATE)
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} { error "cts: no clock gate $gate_name" }
[[$gate findITerm GCLK] getNet] rename clock_gated

# Place the root gate in the middle of its registers
# The tree builder builds the tree above the gate to the gate's place and then
# moves the gate to the root of the tree below it. At the top that left 3 mm
# of wire and 2.1 ns between the clock port and the gate.
set xs {}
set ys {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
}
$gate setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set roots [lmap root $::env(CTS_ROOTS) { expr {$root eq "gate" ? "clock_gated" : [[port_net $root] getName]} }]
# Liberty's fanout limit of 8 binds the tree, so clusters hold 8 sinks at most
# and the root is buffered at a fixed distance.
clock_tree_synthesis -clk_nets $roots -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)

# Split clock nets over the fanout limit
# In a taller partition the tree builder's root buffer drove 16 branches. Its
# loads are shared by location among new buffers of the same kind, so that
# every path through it gains the same one stage.
proc split_fanout {} {
  set fanout_limit $::env(CTS_CLUSTER_SIZE)
  foreach cell [::loose_get_cells -quiet {clkbuf_* clock_wide_copy_*}] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [::loose_get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] <= $fanout_limit} continue
    set placed {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend placed [list $pin $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {([llength $placed] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
      insert_buffer -load_pins [lmap item $group { lindex $item 0 }] -buffer_cell [get_property $cell ref_name] \
        -buffer_name clock_split -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts "cts: [get_full_name $cell] drove [llength $loads] loads, now $groups buffers"
  }
}
split_fanout

# Take out the tree builder's delay buffers and its split buffers
# Balancing across the clock gate put 33 delay buffers (3.3 ns) in front of
# the top's ungated registers, which after extraction were clocked 1.4 ns
# after the gated ones. The branches are balanced below on measured arrivals.
# The buffer that splits the register tree from the macro tree adds 0.1 ns of
# insertion delay, and the driver in front of it takes both trees.
set delay_buffers [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^(delaybuf|clkbuf_regs)_}]
foreach name $delay_buffers {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "cts: took out [llength $delay_buffers] delay and split buffers of the tree builder"

# Put repeaters on the edge from a node at x, y to a pin, evenly spaced
proc repeat_edge {pin x y {spacing ""}} {
  if {$spacing eq ""} { set spacing $::env(CLOCK_EARLY_REPEATER_UM) }
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name mterm_name
  set target [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [$target getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  if {[[[$target getInst] getMaster] isBlock]} { set pin_y [expr {$pin_y - $::env(CLOCK_EARLY_OFFSET_UM)}] }
  set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set target_name "[[$target getInst] getName]/[[$target getMTerm] getName]"
    insert_buffer -load_pins [get_pins $target_name] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -buffer_name clock_early_repeater \
      -location [list [expr {$pin_x + ($x - $pin_x) * $fraction}] [expr {$pin_y + ($y - $pin_y) * $fraction}]]
    set target [[[[$target getNet] getFirstOutput] getInst] findITerm A]
  }
  return "[[$target getInst] getName]/[[$target getMTerm] getName]"
}

# Repeat the clock wires to loads far from their buffer
# Where registers are sparse, the tree builder hangs leaves and registers up
# to 1.4 mm from the buffer that drives them: at the top, one leaf beside the
# control port's branch point drove six registers from 240 um to 1.33 mm
# away at 0.48 ns of slew at slow after extraction, and branch buffers drove
# leaves over 1 mm away at up to 0.38 ns, over the constraints' clock-path
# limit. Copies of such buffers on their input nets only moved the long
# wires a level up. Instead, the loads of each clock buffer that lie more
# than CTS_LEAF_REACH_UM from it are grouped by x into runs no wider than
# that, and each run gets a buffer at its centroid, fed over repeaters no
# more than CTS_LEAF_REACH_UM apart from the buffer of the same tree whose
# arrival, with those stages, comes nearest the run's own driver. The
# branches are balanced on measured arrivals below.
# The driver at the root of a clock buffer's tree and the buffer's depth in it
proc tree_root {output} {
  set depth 0
  set inst [$output getInst]
  while {[set input [$inst findITerm A]] ne "NULL" && [set net [$input getNet]] ne "NULL"
         && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    incr depth
  }
  return [list [$inst getName] $depth]
}

# The output of the clock buffer of a driver's tree from which a run at x, y
# comes nearest the driver's own arrival. The run's buffer and the repeaters
# to it count CLOCK_STAGE_NS each, and a source needs room for one more load.
proc tree_source {output x y} {
  set want [lindex [tree_root $output] 0]
  set reach [ord::microns_to_dbu $::env(CTS_LEAF_REACH_UM)]
  set goal [dict get $::tree_arrivals $output]
  set best ""
  set best_error ""
  foreach candidate $::tree_outputs {
    if {$candidate ne $output && [llength [[$candidate getNet] getITerms]] > $::env(CTS_CLUSTER_SIZE)} continue
    if {[lindex [tree_root $candidate] 0] ne $want} continue
    lassign [$candidate getAvgXY] found cx cy
    set stages [expr {1 + max(1, int(ceil(double(abs($cx - $x) + abs($cy - $y)) / $reach)))}]
    set error [expr {abs([dict get $::tree_arrivals $candidate] + $stages * $::env(CLOCK_STAGE_NS) - $goal)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

set far_runs 0
set tapped_runs 0
if {$::env(CTS_LEAF_REACH_UM) ne ""} {
  set reach [ord::microns_to_dbu $::env(CTS_LEAF_REACH_UM)]
  set drivers {}
  foreach inst [$block getInsts] {
    set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend drivers $output
  }
  set ::tree_outputs {}
  foreach output $drivers {
    if {[[$output getMTerm] getName] eq "X"} { lappend ::tree_outputs $output }
  }

  # Arrival at slow of every buffer output of the trees as built
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::tree_arrivals {}
  foreach output $drivers {
    set pin [sta::find_pin "[string map {\\ {}} [[$output getInst] getName]]/[[$output getMTerm] getName]"]
    set arrival 0.0
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if {[dict exists $corners slow]} { set arrival [sta::time_sta_ui [dict get $corners slow]] }
    }
    dict set ::tree_arrivals $output $arrival
  }
  foreach output $drivers {
    set net [$output getNet]
    lassign [$output getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || [string match clkload* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far [list $iterm $x $y] }
    }
    if {![llength $far]} continue
    set runs {}
    foreach sink [lsort -integer -index 1 $far] {
      if {[llength $runs] && [lindex $sink 1] - [lindex $runs end 0 1] <= $reach} {
        lset runs end [concat [lindex $runs end] [list $sink]]
      } else {
        lappend runs [list $sink]
      }
    }
    foreach run $runs {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $run { lindex $sink 1 }]] / [llength $run]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $run { lindex $sink 2 }]] / [llength $run]}]
      set pins [lmap sink $run { set iterm [lindex $sink 0]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
      insert_buffer -load_pins $pins -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clock_far \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set run_buffer [[[[lindex $run 0 0] getNet] getFirstOutput] getInst]
      # Feed the run from the buffer of its tree that brings it nearest its
      # driver's arrival
      set source [tree_source $output $x $y]
      set feed_x $driver_x
      set feed_y $driver_y
      if {$source ne "" && $source ne $output} {
        set input [$run_buffer findITerm A]
        $input disconnect
        $input connect [$source getNet]
        lassign [$source getAvgXY] found feed_x feed_y
        incr tapped_runs
      }
      set first [repeat_edge "[$run_buffer getName]/A" [ord::dbu_to_microns $feed_x] [ord::dbu_to_microns $feed_y] \
        $::env(CTS_LEAF_REACH_UM)]
      # Tap the chain right beside its source, so that the source's own net
      # gains no long branch: two such branches took a branch buffer's other
      # loads to 0.38 ns after extraction
      insert_buffer -load_pins [get_pins $first] -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clock_far_tap \
        -location [list [ord::dbu_to_microns $feed_x] [ord::dbu_to_microns $feed_y]]
      incr far_runs
    }
  }
}
puts "cts: $far_runs runs of far clock loads buffered, $tapped_runs of them fed from another buffer of their tree"


# Put the root clock gate beside the root of its register tree
# The gate drives only about 0.3 pF. It drives the register tree's root
# buffer beside it directly, and a strong buffer beside it drives the rest.
set gate_net [[$gate findITerm GCLK] getNet]
set register_root ""
set other_loads {}
foreach iterm [$gate_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set name [[$iterm getInst] getName]
  if {$register_root eq "" && [string match *_regs $name]} {
    set register_root $name
  } else {
    lappend other_loads "$name/[[$iterm getMTerm] getName]"
  }
}
if {$register_root eq ""} { error "cts: no register tree below $gate_name" }
set root_box [[$block findInst $register_root] getBBox]
$gate setLocation [expr {[$root_box xMin] - [[$gate getMaster] getWidth]}] [$root_box yMin]
if {[llength $other_loads]} {
  insert_buffer -load_pins [pins_named $other_loads] -buffer_cell $::env(CLOCK_GATE_BUFFER) \
    -buffer_name clock_gate_buffer -location [list [ord::dbu_to_microns [$root_box xMin]] [ord::dbu_to_microns [$root_box yMax]]]
}
puts "cts: $gate_name beside $register_root, [llength $other_loads] other loads behind $::env(CLOCK_GATE_BUFFER)"

# Bring the clock nets under the tree's slew goal
# Extraction came out slower than this stage's estimate at the clock-path
# limit, so the tree is built to CLOCK_SLEW_GOAL_NS at slow. The driver of
# each clock net with a load over it takes the next larger of CTS_BUFFERS.
# One that is already the largest gets a copy beside the farther half of its
# loads, on its own input net, so that those loads keep their number of
# stages; the tree builder's root buffer of a tree (clkbuf_0_*) has its
# loads shared between two new buffers of its kind instead, so that every
# path through it gains the same one stage (the partition's root buffer
# drove its eight branches over 760 um at 0.26 ns after extraction; a copy
# would load its root gate, or make the ungated tree two branches to
# balance). Up to four rounds; drivers that are not tree buffers
# are listed.
proc clock_slew_goal {goal} {
  set block [ord::get_db_block]
  set sizes $::env(CTS_BUFFERS)
  set resized 0
  set split 0
  set copied 0
  set over {}
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set over {}
    set changed 0
    foreach net [sta::find_all_clk_nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set worst 0.0
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set pin_name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin_name]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
      }
      if {$worst <= $goal} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $sizes $master]
      if {$index < 0} {
        lappend over [format "%s %.3f" [$inst getName] $worst]
        continue
      }
      if {$index < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr resized
        incr changed
        continue
      }
      if {[llength $loads] < 2} {
        lappend over [format "%s %.3f" [$inst getName] $worst]
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      if {[string match clkbuf_0_* [$inst getName]]} {
        set loads [lsort -integer -index 1 $loads]
        set half [expr {[llength $loads] / 2}]
        foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
          set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
          set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
          insert_buffer -load_pins [pins_named [lmap item $group { lindex $item 4 }]] -buffer_cell $master \
            -buffer_name clock_slew_split -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        incr split
      } else {
        set loads [lsort -integer -index 3 $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set x [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 1 }]] / [llength $far]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $far { lindex $item 2 }]] / [llength $far]}]
        set name clock_slew_copy_[incr ::clock_slew_copies]
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        foreach item $far {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $copy setPlacementStatus PLACED
        incr copied
      }
      # The new nets need their parasitics before the next query
      estimate_parasitics -placement
      incr changed
    }
    if {!$changed} break
  }
  estimate_parasitics -placement
  puts "cts: $resized clock drivers resized, $copied copied and $split split to bring their loads under $goal ns, [llength $over] not: [lrange $over 0 9]"
}
set ::clock_slew_copies 0

# Balance a set of pins by a binary tree of buffers
# Pins are split west and east, and each pair of subtrees gets a buffer at the
# centroid of its pins. The input pin at the root of the tree is returned.
proc balanced_branch {pins offset} {
  if {[llength $pins] == 1} { return [lindex $pins 0] }
  set block [ord::get_db_block]
  set placed {}
  foreach pin $pins {
    lassign [split $pin /] inst_name mterm_name
    lassign [[[$block findInst $inst_name] findITerm $mterm_name] getAvgXY] found x y
    lappend placed [list $pin $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [balanced_branch [lmap item [lrange $placed 0 [expr {$half - 1}]] { lindex $item 0 }] $offset]
  set east [balanced_branch [lmap item [lrange $placed $half end] { lindex $item 0 }] $offset]
  set x [expr {[tcl::mathop::+ {*}[lmap item $placed { lindex $item 1 }]] / [llength $placed]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $placed { lindex $item 2 }]] / [llength $placed]}]
  set node_x [ord::dbu_to_microns $x]
  set node_y [expr {[ord::dbu_to_microns $y] - $offset}]
  insert_buffer -load_pins [pins_named [list $west $east]] -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -buffer_name clock_early_buffer -location [list $node_x $node_y]
  lassign [split $west /] inst_name mterm_name
  set buffer [[[[[$block findInst $inst_name] findITerm $mterm_name] getNet] getFirstOutput] getInst]

  # Repeat the long edges of the branch
  # Unbuffered, the millimetres between partitions gave 1.3 ns of wire
  # delay at slow on one edge.
  foreach child [list $west $east] { repeat_edge $child $node_x $node_y }
  return [$buffer getName]/A
}

# Join the early pins on a branch of their own from the port
set joined {}
foreach branch $early_branches {
  lassign $branch port early_pins
  set net [port_net $port]
  foreach pin_name $early_pins {
    lassign [split $pin_name /] inst_name mterm_name
    [[$block findInst $inst_name] findITerm $mterm_name] connect $net
  }
  # Drive each partition's clock pin from the cell that its own constraints
  # name as the clock port's driver, so that its insertion delay and its
  # timing views hold in place.
  set branch_pins {}
  foreach pin_name $early_pins {
    lassign [split $pin_name /] inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    if {$::env(CLOCK_PIN_DRIVER) eq "" || ![[[$iterm getInst] getMaster] isBlock]} {
      lappend branch_pins $pin_name
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver_x [ord::dbu_to_microns $pin_x]
    set driver_y [expr {[ord::dbu_to_microns $pin_y] - $::env(CLOCK_EARLY_OFFSET_UM)}]
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $::env(CLOCK_PIN_DRIVER) -buffer_name clock_pin_driver \
      -location [list $driver_x $driver_y]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell $::env(CLOCK_PIN_TRIM) -buffer_name clock_pin_trim \
      -location [list $driver_x [expr {$driver_y - 5.0}]]
    lappend branch_pins "[[[[[$driver findITerm A] getNet] getFirstOutput] getInst] getName]/A"
  }
  set root [balanced_branch $branch_pins $::env(CLOCK_EARLY_OFFSET_UM)]

  # Repeat the edge from the port to the branch's root
  # The port's own driver reached the root 2 mm away at 0.55 ns of slew at
  # slow, so a buffer stands at the port and repeaters along the edge.
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [ord::dbu_to_microns [expr {[$box yMax] + 5000}]]
  insert_buffer -load_pins [get_pins $root] -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clock_early_port \
    -location [list $port_x $port_y]
  lassign [split $root /] inst_name mterm_name
  set port_buffer [[[[$block findInst $inst_name] findITerm $mterm_name] getNet] getFirstOutput]
  repeat_edge $root $port_x $port_y
  set early_buffer [[$port_buffer getInst] getName]
  lappend joined [list $port $early_pins $early_buffer]
  puts "cts: [llength $early_pins] pins of $port on a balanced branch from $early_buffer"
}
set early_branches $joined

# Repeat the edge from the main clock port to the roots of its trees
# The delay cells that set the insertion delay stand at the port, and the
# last one drove the gate and the ungated tree's root 1.5 mm away at 0.33 ns
# of slew at slow. A buffer beside those roots, fed over repeaters from the
# port, takes that wire; the delay cells go in at the port afterwards.
if {$::env(CTS_LEAF_REACH_UM) ne "" && [llength $early_branches]} {
  set main_port_name [get_name [lindex [get_property [get_clocks clk] sources] 0]]
  set early_names [lmap branch $early_branches { lindex $branch 2 }]
  set root_pins {}
  set xs {}
  set ys {}
  foreach iterm [[port_net $main_port_name] getITerms] {
    if {[[$iterm getInst] getName] in $early_names} continue
    lappend root_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $root_pins]} {
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -load_pins [pins_named $root_pins] -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clock_root_feed \
      -location [list $x $y]
    lassign [split [lindex $root_pins 0] /] inst_name mterm_name
    set feed [[[[$block findInst $inst_name] findITerm $mterm_name] getNet] getFirstOutput]
    set box [[lindex [[$block findBTerm $main_port_name] getBPins] 0] getBBox]
    set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [ord::dbu_to_microns [expr {[$box yMax] + 5000}]]
    # A buffer at the port starts the edge, as on the early branch. Where no
    # delay cell went in at the port, the port's own net ran 830 um to the
    # first repeater, at 0.267 ns of slew at slow on the estimate (top of
    # commit 4713f5e), and took the early branch's port buffer to 0.250 ns.
    insert_buffer -load_pins [get_pins [[$feed getInst] getName]/A] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -buffer_name clock_root_port -location [list $port_x $port_y]
    repeat_edge "[[$feed getInst] getName]/A" $port_x $port_y $::env(CTS_LEAF_REACH_UM)
    puts "cts: [llength $root_pins] roots of $main_port_name fed over repeaters from the port"
  }
}

# Time with the built tree
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
sram_hold_margin
detailed_placement
estimate_parasitics -placement

# Put a delay cell in front of a pin, or of a port's loads other than some instances
proc insert_delay_cell {root cell {others {}}} {
  set block [ord::get_db_block]
  if {[string match */* $root]} {
    set loads [list $root]
    set box [[$block findInst [lindex [split $root /] 0]] getBBox]
  } else {
    set loads {}
    foreach iterm [[port_net $root] getITerms] {
      if {[[$iterm getInst] getName] in $others} continue
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set box [[lindex [[$block findBTerm $root] getBPins] 0] getBBox]
  }
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMax] + 5000}]]]
  insert_buffer -load_pins [pins_named $loads] -buffer_cell $cell -buffer_name clock_delay_[incr ::clock_delays] \
    -location $location
  estimate_parasitics -placement
  set load [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
  return [[[$load getNet] getFirstOutput] getInst]
}

# Take a delay cell out and join its loads to its input net
proc remove_delay_cell {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
}

# Lengthen a branch by delay cells at its root
# Cells go in one at a time, in front of a pin or of a port's loads other than
# some instances, until the measured gap reaches the goal. One buffer moves
# the gap by about 0.1 ns, so the last cell, within CLOCK_TRIM_REACH_NS of the
# goal, takes the drive strength whose gap comes nearest the goal, or is taken
# out again where none comes nearer than the gap without it.
proc lengthen_branch {root goal measure {others {}}} {
  set added 0
  while {[set gap [uplevel #0 $measure]] < $goal - 0.02} {
    if {$added == $::env(CLOCK_DELAY_LIMIT)} { error "cts: [format %.3f $gap] ns after $added delay cells at $root, goal $goal" }
    set cell [expr {$goal - $gap > $::env(CLOCK_DELAY_STEP_NS) ? $::env(CLOCK_DELAY_CELL) : $::env(CTS_ROOT_BUFFER)}]
    set inserted [insert_delay_cell $root $cell $others]
    incr added
    if {$goal - $gap < $::env(CLOCK_TRIM_REACH_NS)} {
      set gap [trim_cell $inserted $goal $gap $measure]
      break
    }
  }
  puts [format "cts: %d delay cells at %s, %.3f ns against a goal of %.3f" $added $root $gap $goal]
}

# Give a delay cell the drive whose gap is nearest the goal, or take it out
proc trim_cell {inst goal gap_without measure} {
  set best [list "" [expr {abs($goal - $gap_without)}] $gap_without]
  foreach master_name $::env(CLOCK_TRIM_CELLS) {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set gap [uplevel #0 $measure]
    if {abs($goal - $gap) < [lindex $best 1]} { set best [list $master_name [expr {abs($goal - $gap)}] $gap] }
  }
  lassign $best master_name error gap
  if {$master_name ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
  } else {
    remove_delay_cell $inst
  }
  return $gap
}

# Lengthen a port's branch to a goal at the slow and the fast corner
# The delay of one kind of cell scales by its own ratio from slow to fast, so
# the cells are a mix of CLOCK_LEAD_CELLS. Each pass measures what one more
# cell of each kind adds at both corners in front of the branch, and puts in
# the counts that leave the smaller of the larger errors. The last cell then
# takes the master of CLOCK_LEAD_CELLS and CLOCK_TRIM_CELLS that lands
# nearest. The measure gives the gap at slow and at fast.
proc lengthen_at_both_corners {port goals measure others} {
  set limit $::env(CLOCK_DELAY_LIMIT)
  set added {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [uplevel #0 $measure] slow fast
    set need_slow [expr {[lindex $goals 0] - $slow}]
    set need_fast [expr {[lindex $goals 1] - $fast}]
    # The counts below decide whether a cell helps. A pass used to end as
    # soon as either corner was within reach of its goal, and on the top of
    # commit 4713f5e it left the lead 0.105 ns short at slow because fast was
    # 0.007 ns past its goal, where one cell would have cut the larger error
    # to about 0.04 ns.
    if {abs($need_slow) < 0.02 && abs($need_fast) < 0.02} break

    # Measure each kind of cell in front of the branch
    set trial [insert_delay_cell $port [lindex $::env(CLOCK_LEAD_CELLS) 0] $others]
    set steps {}
    foreach master_name $::env(CLOCK_LEAD_CELLS) {
      $trial swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      lassign [uplevel #0 $measure] trial_slow trial_fast
      lappend steps [list $master_name [expr {$trial_slow - $slow}] [expr {$trial_fast - $fast}]]
    }
    remove_delay_cell $trial

    # Choose the counts that leave the smallest error at both corners
    set best [list {} [expr {max(abs($need_slow), abs($need_fast))}]]
    set room [expr {$limit - [llength $added]}]
    set counts [lrepeat [llength $steps] 0]
    while 1 {
      set total 0
      set sum_slow 0.0
      set sum_fast 0.0
      foreach count $counts step $steps {
        incr total $count
        set sum_slow [expr {$sum_slow + $count * [lindex $step 1]}]
        set sum_fast [expr {$sum_fast + $count * [lindex $step 2]}]
      }
      set error [expr {max(abs($need_slow - $sum_slow), abs($need_fast - $sum_fast))}]
      if {$total <= $room && $error < [lindex $best 1]} { set best [list $counts $error] }
      # Step to the next combination of counts
      set position 0
      while {$position < [llength $counts]} {
        lset counts $position [expr {[lindex $counts $position] + 1}]
        if {[lindex $counts $position] <= $room} break
        lset counts $position 0
        incr position
      }
      if {$position == [llength $counts]} break
    }
    lassign $best counts error
    if {![llength $counts]} break
    foreach count $counts step $steps {
      for {set index 0} {$index < $count} {incr index} {
        lappend added [insert_delay_cell $port [lindex $step 0] $others]
      }
    }
    puts [format "cts: pass %d at %s, %s, %.3f ns off on the steps %s" $pass $port $counts $error $steps]
  }

  # Land the last cell
  if {[llength $added]} {
    set last [lindex $added end]
    set best {}
    foreach master_name [concat $::env(CLOCK_LEAD_CELLS) $::env(CLOCK_TRIM_CELLS)] {
      $last swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      lassign [uplevel #0 $measure] slow fast
      set error [expr {max(abs([lindex $goals 0] - $slow), abs([lindex $goals 1] - $fast))}]
      if {$best eq "" || $error < [lindex $best 1]} { set best [list $master_name $error] }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
  }
  lassign [uplevel #0 $measure] slow fast
  set masters [lsort [lmap inst $added { [$inst getMaster] getName }]]
  puts [format "cts: %d delay cells at %s (%s), %.3f and %.3f ns against goals of %.3f and %.3f at slow and fast" \
    [llength $added] $port [join $masters ", "] $slow $fast {*}$goals]
}
set ::clock_delays 0

# Delay a branch toward a goal at the slow and the fast corner
# For a lead that is too long: cells go in one at a time in front of the
# branch's root, each taking the master of CLOCK_LEAD_CELLS and
# CLOCK_TRIM_CELLS that leaves the smaller of the larger errors of the two
# corners, until no cell lessens it. Judged at slow alone, the top of
# commit 4713f5e with a buffer at the port stopped 0.043 ns over the slow
# goal with the lead 0.065 ns over the fast one.
proc lead_error {goals measure} {
  lassign [uplevel #0 $measure] slow fast
  expr {max(abs($slow - [lindex $goals 0]), abs($fast - [lindex $goals 1]))}
}
proc delay_branch_at_both_corners {root goals measure} {
  set added {}
  set error [lead_error $goals $measure]
  while {[llength $added] < $::env(CLOCK_DELAY_LIMIT)} {
    set inst [insert_delay_cell $root $::env(CTS_ROOT_BUFFER)]
    set best {}
    foreach master_name [lsort -unique [concat $::env(CLOCK_LEAD_CELLS) $::env(CLOCK_TRIM_CELLS)]] {
      $inst swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set trial [lead_error $goals $measure]
      if {$best eq "" || $trial < [lindex $best 1]} { set best [list $master_name $trial] }
    }
    if {[lindex $best 1] >= $error} {
      remove_delay_cell $inst
      break
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    lappend added $inst
    set error [lindex $best 1]
  }
  lassign [uplevel #0 $measure] slow fast
  set masters [lsort [lmap inst $added { [$inst getMaster] getName }]]
  puts [format "cts: %d delay cells at %s (%s), %.3f and %.3f ns against goals of %.3f and %.3f at slow and fast" \
    [llength $added] $root [join $masters ", "] $slow $fast {*}$goals]
}


# The tree as built, with the early branches joined, under the slew goal
if {$::env(CLOCK_SLEW_GOAL_NS) ne ""} { clock_slew_goal $::env(CLOCK_SLEW_GOAL_NS) }

# Main clock and its port
set main_clock clk
set main_port [get_name [lindex [get_property [get_clocks $main_clock] sources] 0]]

# Find the pin on one of some nets from which the tree reaches a clock pin
# The walk goes up through buffers, delay cells and the clock gate. Pins with
# no path to the nets give an empty result.
proc branch_root {iterm stop_nets} {
  while {[set net [$iterm getNet]] ni $stop_nets} {
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} { return "" }
  }
  return $iterm
}

# Balance the branches that end on registers against the gated one
# Branches are grouped by the pin where they leave the path from the port to
# the clock gate. The branch with the most registers stays, and each other one
# is lengthened at its root to the same mean arrival, or the main branch where
# the other is later. Registers right on the port's net are left to the next
# step.
set port_net [port_net $main_port]
set gate_path [list $port_net]
set iterm [$gate findITerm CLK]
while {[set net [$iterm getNet]] ne $port_net} {
  lappend gate_path $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [set iterm [[$driver getInst] findITerm A]] eq "NULL"} { error "cts: $gate_name has no path from $main_port" }
}
set branch_pins {}
foreach pin [all_registers -clock $main_clock -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set root [branch_root [sta::sta_to_db_pin $pin] $gate_path]
  if {$root eq "" || [[$root getInst] getName] eq [[[sta::sta_to_db_pin $pin] getInst] getName]} continue
  dict lappend branch_pins "[[$root getInst] getName]/[[$root getMTerm] getName]" $pin
}
set main_root ""
dict for {root pins} $branch_pins {
  if {$main_root eq "" || [llength $pins] > [llength [dict get $branch_pins $main_root]]} { set main_root $root }
}
if {$main_root ne ""} { set ::main_branch_pins [dict get $branch_pins $main_root] }
dict for {root pins} $branch_pins {
  if {$root eq $main_root} continue
  set ::other_branch_pins $pins
  set gap [list expr "\[mean_pin_arrival $main_clock \$::other_branch_pins\] - \[mean_pin_arrival $main_clock \$::main_branch_pins\]"]
  set lag [list expr "\[mean_pin_arrival $main_clock \$::main_branch_pins\] - \[mean_pin_arrival $main_clock \$::other_branch_pins\]"]
  puts [format "cts: branch at %s, %d registers, %.3f ns from the %d registers at %s" \
    $root [llength $pins] [uplevel #0 $gap] [llength $::main_branch_pins] $main_root]
  if {[uplevel #0 $gap] < 0.0} {
    lengthen_branch $root 0.0 $gap
  } else {
    lengthen_branch $main_root 0.0 $lag
  }
}

# Set the registers' insertion delay
# The tree builder has no latency goal, so a short tree is lengthened at the port.
set insertion_goal $::env(CLOCK_INSERTION_NS)
if {$insertion_goal ne ""} {
  lengthen_branch $main_port $insertion_goal [list mean_clock_arrival $main_clock slow]
}

# Bring registers on a port net without a tree to the mean arrival
foreach clock_name [concat $main_clock $::env(CLOCK_MATCHED)] {
  set port [get_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
  set flops {}
  set others {}
  foreach iterm [[port_net $port] getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getInst] getName] ne $gate_name && [get_property [get_pins $pin_name] is_register_clock]} {
      lappend flops [get_pins $pin_name]
    } else {
      lappend others [[$iterm getInst] getName]
    }
  }
  if {![llength $flops]} continue
  lengthen_branch $port 0.0 \
    [list expr "\[mean_pin_arrival $clock_name {$flops}\] - \[mean_clock_arrival $main_clock slow\]"] $others
}

# Set each early branch ahead of the registers
# The goal at each corner is the partition's insertion delay in place, from
# its abstract, plus CLOCK_EARLY_EXTRACTION_NS (slow, then fast), by which
# extraction of the routed top shortened the lead against this stage's
# estimate.
proc branch_leads {clock pins} {
  lmap corner_name {slow fast} {
    expr {[mean_clock_arrival $clock $corner_name] - [mean_pin_arrival $clock $pins $corner_name]}
  }
}
if {[llength $early_branches]} {
  set insertion [insertion_goals]
  set early_goals {}
  foreach corner_name {slow fast} extraction $::env(CLOCK_EARLY_EXTRACTION_NS) {
    lappend early_goals [expr {[dict get $insertion $corner_name] + $extraction}]
  }
  foreach branch $early_branches {
    lassign $branch port pins early_buffer
    set leads [list branch_leads $main_clock $pins]
    if {[lindex [uplevel #0 $leads] 0] > [lindex $early_goals 0]} {
      delay_branch_at_both_corners $early_buffer/A $early_goals $leads
    } else {
      lengthen_at_both_corners $port $early_goals $leads [list $early_buffer]
    }
  }
}

# Match the other clocks to the main clock's registers
foreach clock_name $::env(CLOCK_MATCHED) {
  set port [get_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
  lengthen_branch $port 0.0 \
    [list expr "\[mean_clock_arrival $clock_name slow\] - \[mean_clock_arrival $main_clock slow\]"]
}

# Give the registers behind some outputs a shorter branch of their own
# Their outputs have a fixed delay after the mean clock arrival, and those on
# the tree's late leaves missed it by up to 0.2 ns after extraction. The
# branch starts beside the root gate and has three levels to the tree's four:
# leaves of up to eight registers, one buffer for each half of the leaves,
# and a root buffer beside the gate.
if {$::env(CLOCK_EARLY_OUTPUTS) ne ""} {
  set fanout_limit $::env(CTS_CLUSTER_SIZE)
  set registers {}
  foreach port [get_ports $::env(CLOCK_EARLY_OUTPUTS)] {
    # Walk back through buffers to the register
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL" || [set input [$inst findITerm A]] eq "NULL"} break
      set net [$input getNet]
    }
    if {$driver ne "NULL" && [$inst findITerm CLK] ne "NULL" && $inst ni $registers} { lappend registers $inst }
  }

  # Hang the registers on the gate's buffer, which drives only the SRAMs' tree
  # The gate itself slowed the whole tree by 0.1 ns with the branch's load.
  set gate_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gate_net getITerms] {
    if {[string match clock_gate_buffer* [[$iterm getInst] getName]]} { set gate_net [[[$iterm getInst] findITerm X] getNet] }
  }
  set placed {}
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gate_net
    lassign [$clock_pin getAvgXY] found x y
    lappend placed [list "[$inst getName]/CLK" $x $y]
  }
  estimate_parasitics -placement

  # Buffer them in leaves of nearby registers, then halves, then the root
  proc centroid {items} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / [llength $items]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / [llength $items]}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  proc buffer_group {items name} {
    set block [ord::get_db_block]
    lassign [centroid $items] x y
    insert_buffer -load_pins [lmap item $items { get_pins [lindex $item 0] }] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -buffer_name $name -location [list $x $y]
    lassign [split [lindex $items 0 0] /] inst_name mterm_name
    set buffer [[[[$block findInst $inst_name] findITerm $mterm_name] getNet] getFirstOutput]
    lassign [$buffer getAvgXY] found bx by
    return [list "[[$buffer getInst] getName]/A" $bx $by]
  }
  set placed [lsort -integer -index 1 $placed]
  set count [expr {([llength $placed] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $placed] + $count - 1) / $count}]
  set leaves {}
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    lappend leaves [buffer_group [lrange $placed $first [expr {$first + $size - 1}]] clock_early_leaf]
  }
  set half [expr {([llength $leaves] + 1) / 2}]
  set sides [list [buffer_group [lrange $leaves 0 [expr {$half - 1}]] clock_early_side]]
  if {$half < [llength $leaves]} { lappend sides [buffer_group [lrange $leaves $half end] clock_early_side] }
  set gate_box [$gate getBBox]
  insert_buffer -load_pins [lmap item $sides { get_pins [lindex $item 0] }] -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -buffer_name clock_early_root -location [list [ord::dbu_to_microns [$gate_box xMax]] [ord::dbu_to_microns [$gate_box yMin]]]
  estimate_parasitics -placement
  puts [format "cts: %d registers behind %s on a branch of %d leaves, mean arrival %.3f ns" [llength $registers] \
    $::env(CLOCK_EARLY_OUTPUTS) [llength $leaves] [mean_pin_arrival $main_clock [lmap item $placed { lindex $item 0 }]]]
}

# Give the long clock nets the clock rule
# Clock nets whose farthest load lies more than CLOCK_RULE_UM from their
# driver take twice the width on the layers that CLOCK_RULE_LAYERS names and
# twice the spacing on those of CLOCK_RULE_SPACED_LAYERS, and the global
# router keeps clock nets to CLOCK_ROUTING_LAYERS. Routed like signals, the top's long clock nets took
# Metal2 and Metal3 in part, and extraction read them 1.3 to 1.8 times
# slower than this stage's Metal4 estimate. The estimate of clock wires
# (flow/open.tcl) is fitted to these nets as routed.
set ruled_nets 0
if {$::env(CLOCK_RULE_UM) ne ""} {
  set widths {}
  set spacings {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {$name in $::env(CLOCK_RULE_LAYERS)} { lappend widths $name *2 } else { lappend widths $name *1 }
    if {$name in $::env(CLOCK_RULE_SPACED_LAYERS)} { lappend spacings $name *2 } else { lappend spacings $name *1 }
  }
  create_ndr -name clock_wide -width $widths -spacing $spacings
  set reach [ord::microns_to_dbu $::env(CLOCK_RULE_UM)]
  foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$far <= $reach} continue
    $net setNonDefaultRule [$block findNonDefaultRule clock_wide]
    incr ruled_nets
  }
}
puts "cts: $ruled_nets clock nets reach over $::env(CLOCK_RULE_UM) um and take the clock rule"

# Report the tree
proc clock_spread {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins { lappend times [sta::time_sta_ui [dict get $corners slow]] }
  return [list [tcl::mathfunc::min {*}$times] [sta::time_sta_ui [dict get $means slow]] [tcl::mathfunc::max {*}$times] [llength $times]]
}
detailed_placement
estimate_parasitics -placement
set tree_lines {}
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  lassign [clock_spread $clock_name] early mean late count
  lappend tree_lines [format "cts: %s slow insertion %.3f ns mean, %.3f to %.3f over %d registers, skew %.3f ns" \
    $clock_name $mean $early $late $count [expr {$late - $early}]]
}
foreach branch $early_branches {
  foreach pin [lindex $branch 1] {
    lappend tree_lines [format "cts: %s slow arrival %.3f ns" $pin [mean_pin_arrival $main_clock [list $pin]]]
  }
}
set macro_pins [::loose_get_pins -quiet -of_objects [::loose_get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_CLK"]
if {[llength $macro_pins]} {
  lappend tree_lines [format "cts: SRAM clock pins slow arrival %.3f ns mean" [mean_pin_arrival $main_clock $macro_pins]]
}
set clock_slews {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew ne ""} { lappend clock_slews [list $slew [get_full_name $pin]] }
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
foreach item [lrange $clock_slews 0 4] {
  lappend tree_lines [format "cts: clock slew %.3f ns at %s" {*}$item]
}
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_)} [$inst getName]]} { incr clock_buffers }
}
lappend tree_lines "cts: $clock_buffers clock buffers and delay cells"
lappend tree_lines "cts: $ruled_nets clock nets take the clock rule (over $::env(CLOCK_RULE_UM) um)"
foreach line $tree_lines { puts $line }
lappend tree_lines [report_slack "cts: before repair"]

# Strengthen the reset trees
# The placement stage's repairs fan the synchronized resets out through
# chains of sg13g2_buf_1, and at the top one chain of 15 stages took the core
# reset 7.5 ns to its farthest register after the ECO had added more such
# cells, 0.32 ns over its recovery check. Every buffer on a path to a
# register's reset pin takes RESET_BUFFER, and the repairs from here on use
# no sg13g2_buf_1.
set reset_buffers {}
foreach inst [$block getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [set net [$reset_pin getNet]] eq "NULL"} continue
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [dict exists $reset_buffers [$buffer getName]]} break
    dict set reset_buffers [$buffer getName] [[$buffer getMaster] getName]
    set net [[$buffer findITerm A] getNet]
  }
}
set resized 0
dict for {name master} $reset_buffers {
  if {[regexp {_(\d+)$} $master found size] && $size < [regexp -inline {\d+$} $::env(RESET_BUFFER)]} {
    replace_cell [get_cells [string map {\\ {}} $name]] $::env(RESET_BUFFER)
    incr resized
  }
}
lappend tree_lines "cts: $resized of [dict size $reset_buffers] buffers on the reset trees now $::env(RESET_BUFFER)"
puts [lindex $tree_lines end]
set_dont_use $::env(REPAIR_DONT_USE)
estimate_parasitics -placement

# Repair setup, then hold at both corners
# Setup is repaired by sizing only: with buffering it strung dozens of
# rebuffers on side paths, which legalisation then spread apart.
# Slew and capacitance keep REPAIR_MARGIN_PCT in hand (flow/common.mk).
repair_design -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $::env(SETUP_MARGIN_NS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent 30

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing
estimate_parasitics -placement
lappend tree_lines [report_slack "cts: after repair"]
set handle [open $reports/8_cts_summary.txt w]
puts $handle [join $tree_lines \n]
close $handle
set report $reports/8_cts_timing.txt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_design_area >> $report

save_stage
