# Clock-tree slew, load margins and the clock trees as built

set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set mode $::env(PEA_MODE)
set fraction $::env(SLEW_FRACTION)
set label "$level $mode $corner"
set failures 0
proc fail {item text} {
  puts "FAIL $item: $text"
  incr ::failures
}

# Read the level at one corner, with the constraints' limits for that corner
set ::env(SIGNOFF_ROLE) $corner
define_corners $corner
foreach lib $::env(SLEW_LIBS) { read_liberty $lib }
read_verilog $::env(SLEW_NETLIST)
link_design $level
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
if {![info exists ::clock_transition_limit]} {
  fail clock_slew "$label: the constraints give no clock-path limit"
  set ::clock_transition_limit 0.0
}
set clock_limit $::clock_transition_limit
if {[info exists ::env(SLEW_DAMAGE)] && $::env(SLEW_DAMAGE) ne ""} {
  puts "slew: $label: applying $::env(SLEW_DAMAGE)"
  source $::env(SLEW_DAMAGE)
}
report_checks -path_delay max -format end -group_path_count 1 > /dev/null

# Every checked pin with its limit, worst slack first
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 10000000 -no_line_splits -digits 4
set report [sta::redirect_string_end]
set section ""
set slews {}
set loads {}
foreach line [split $report \n] {
  if {[regexp {^max slew} $line]} { set section slew; continue }
  if {[regexp {^max capacitance} $line]} { set section load; continue }
  if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} continue
  if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line found pin limit value slack]} {
    fail parse "$label: unread line '$line'"
    continue
  }
  if {$section eq "slew"} {
    dict set slews $pin [list $limit $value]
  } elseif {$section eq "load"} {
    dict set loads $pin [list $limit $value]
  } else {
    fail parse "$label: a limit line outside a section"
  }
}
if {![dict size $slews] || ![dict size $loads]} { fail parse "$label: no slew or load checks in the report" }

# Slew at every pin of the clock trees against the clock-path limit
set clock_pins 0
set worst_clock {0 "" 0}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set name [get_full_name $pin]
  incr clock_pins
  if {![dict exists $slews $name]} {
    fail clock_slew "$label: $name has no slew check"
    continue
  }
  # The timer holds clock pins to the data limit, so the clock-path limit
  # from the constraints is applied here
  lassign [dict get $slews $name] limit slew
  set limit [expr {min($limit, $clock_limit)}]
  dict set slews $name [list $limit $slew]
  if {$slew > $limit} { fail clock_slew [format "%s: %s at %.3f ns against %.3f ns" $label $name $slew $limit] }
  if {$slew > [lindex $worst_clock 0]} { set worst_clock [list $slew $name $limit] }
}
if {!$clock_pins} { fail clock_slew "$label: no clock-tree pins" }
lassign $worst_clock slew name limit
puts [format "slew: %s: %d clock-tree pins, worst %.3f ns at %s against %.3f ns" $label $clock_pins $slew $name $limit]

# Worst share of its limit at any pin: data slew and load against the
# margin, the clock-tree pins' slew reported beside them, since the clock
# check above holds those to the limit itself
set clock_names {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { dict set clock_names [get_full_name $pin] 1 }
}
set clock_slews {}
set data_slews {}
dict for {name item} $slews {
  if {[dict exists $clock_names $name]} { dict set clock_slews $name $item } else { dict set data_slews $name $item }
}
foreach kind {clock_slew slew load} {
  set worst {0 ""}
  dict for {name item} [dict get [dict create clock_slew $clock_slews slew $data_slews load $loads] $kind] {
    lassign $item limit value
    if {$limit <= 0} continue
    set ratio [expr {$value / $limit}]
    if {$ratio > [lindex $worst 0]} { set worst [list $ratio $name $value $limit] }
  }
  lassign $worst ratio name value limit
  puts [format "slew: %s: worst %s ratio %.3f at %s (%.4f of %.4f)" $label $kind $ratio $name $value $limit]
  if {$kind ne "clock_slew" && $ratio > $fraction} { fail load_margin [format "%s: %s at %s is %.3f of its limit, over %.2f" $label $kind $name $ratio $fraction] }
}

# Clock trees as built: arrival by clock, by gated branch and by unit
if {[info exists ::env(SLEW_TREE)] && $::env(SLEW_TREE) ne ""} {
  set handle [open $::env(SLEW_TREE) w]
  puts $handle "clock\tbranch\tunit\tregisters\tlevels\tearliest_ns\tmean_ns\tlatest_ns"
  set buffers {}
  set groups {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [::clock_arrival::measure $clock_name] found pins means
    dict for {pin corners} $pins {
      set arrival [sta::time_sta_ui [lindex [dict values $corners] 0]]
      set pin_name [get_full_name $pin]
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      set levels 0
      set branch ""
      while {$branch eq ""} {
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} { set branch [get_name [get_ports -quiet -of_objects $net]]; break }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} { set branch [get_name $cell]; break }
        dict set buffers [get_name $cell] 1
        incr levels
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      }
      # Group by unit, the SRAMs and partitions apart from the registers
      set unit [lindex [split $pin_name ./] 0]
      if {![string match u_* $unit] && ![string match g_* $unit]} { set unit top }
      if {[string match RM_IHPSG13_* $ref]} { set unit sram }
      if {$ref eq "pea_part"} { set unit partition_pin }
      dict lappend groups [list $clock_name $branch $unit] [list $arrival $levels]
    }
  }
  dict for {key items} $groups {
    set times [lmap item $items { lindex $item 0 }]
    set levels [tcl::mathfunc::max {*}[lmap item $items { lindex $item 1 }]]
    puts $handle [format "%s\t%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.3f" {*}$key [llength $times] $levels \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set times {}
    dict for {key items} $groups {
      if {[lindex $key 0] eq $clock_name && [lindex $key 2] ni {sram partition_pin}} {
        lappend times {*}[lmap item $items { lindex $item 0 }]
      }
    }
    if {![llength $times]} { fail tree "$label: $clock_name reaches no register"; continue }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "tree: %s: %s %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $label $clock_name \
      [llength $times] $earliest $latest [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$latest - $earliest}]]
  }
  puts "tree: $label: [dict size $buffers] buffers and inverters on the paths to the registers"
  close $handle
}

if {$failures} {
  puts "slew: $label: $failures failures"
  exit 1
}
puts "slew: $label: pass"
