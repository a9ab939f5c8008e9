# Clock wires: the tree stage's estimate beside sign-off's extraction
#
# Opens a routed level (STAGE_IN) with the flow's wire estimates, takes the
# CLOCK_ESTIMATE_NETS clock nets that reach farthest from their driver, and
# gives for each the slew and arrival at its farthest load and the delay
# from its driver's input to that load at slow, first on the tree stage's
# placement estimate, then on sign-off's slow SPEF (CLOCK_ESTIMATE_SPEF). The
# table goes to CLOCK_ESTIMATE_OUT. With CLOCK_ESTIMATE_LIMITS (arrival,
# driver-to-load delay and slew, in percent) it fails where a figure is over
# its limit; it also fails when an input is missing or a pin has no slew or
# arrival.

proc fail {text} {
  puts "FAIL clock_estimate: $text"
  exit 1
}
foreach name {STAGE_IN CLOCK_ESTIMATE_SPEF CLOCK_ESTIMATE_OUT CLOCK_ESTIMATE_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {STAGE_IN CLOCK_ESTIMATE_SPEF} {
  if {![file exists $::env($name)]} { fail "missing $::env($name)" }
}
source [file dirname [info script]]/../flow/open.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# The clock nets that reach farthest, each with its farthest load
set nets {}
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far 0
  set far_pin ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far} {
      set far $distance
      set far_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$far_pin eq ""} continue
  set rule [$net getNonDefaultRule]
  lappend nets [list [$net getName] [ord::dbu_to_microns $far] "[[$driver getInst] getName]/A" $far_pin \
    [expr {$rule eq "NULL" ? "default" : [$rule getName]}]]
}
set nets [lrange [lsort -real -decreasing -index 1 $nets] 0 [expr {$::env(CLOCK_ESTIMATE_NETS) - 1}]]
if {![llength $nets]} { fail "no clock net with a buffer driver in $::env(STAGE_IN)" }

# Slew, arrival and the driver-to-load delay at each net's farthest load
proc pin_arrival {name} {
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin $name" }
  foreach {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    return [sta::time_sta_ui [lindex $corners 1]]
  }
  fail "no clock arrival at $name"
}
proc measure {nets} {
  sta::worst_slack_cmd max
  set values {}
  foreach item $nets {
    lassign $item net_name reach driver_pin load_pin
    set slew [get_property [get_pins [string map {\\ {}} $load_pin]] slew_max]
    if {$slew eq ""} { fail "no slew at $load_pin" }
    set arrival [pin_arrival $load_pin]
    lappend values [list $slew $arrival [expr {$arrival - [pin_arrival $driver_pin]}]]
  }
  return $values
}
estimate_parasitics -placement
set estimates [measure $nets]

# With CLOCK_ESTIMATE_FIT ("horizontal and vertical capacitance in fF/um,
# then resistances in ohm/um to try"), the estimate is also taken with each
# resistance, for the fit below
set trials {}
if {[info exists ::env(CLOCK_ESTIMATE_FIT)] && $::env(CLOCK_ESTIMATE_FIT) ne ""} {
  set fit_values $::env(CLOCK_ESTIMATE_FIT)
  lassign $fit_values h_cap v_cap
  foreach resistance [lrange $fit_values 2 end] {
    set_wire_rc -clock -h_resistance [expr {$resistance * 1e-3}] -v_resistance [expr {$resistance * 1e-3}] \
      -h_capacitance [expr {$h_cap * 1e-3}] -v_capacitance [expr {$v_cap * 1e-3}]
    estimate_parasitics -placement
    lappend trials $resistance [measure $nets]
  }
}
read_spef $::env(CLOCK_ESTIMATE_SPEF)
set extracted [measure $nets]

# The resistance whose estimate comes nearest extraction: the least mean
# square of the logarithms of the slew and delay ratios over the nets
foreach {resistance values} $trials {
  set sum 0.0
  foreach estimate $values extraction $extracted {
    foreach index {0 2} {
      set sum [expr {$sum + log([lindex $extraction $index] / max([lindex $estimate $index], 1e-6)) ** 2}]
    }
  }
  set error [expr {sqrt($sum / (2 * [llength $values]))}]
  puts [format "clock_estimate: fit: %.3f ohm/um with %.4f and %.4f fF/um: rms error %.1f%%" $resistance $h_cap $v_cap [expr {100 * $error}]]
}

# Table and summary
set handle [open $::env(CLOCK_ESTIMATE_OUT) w]
puts $handle [join {net rule reach_um load est_slew_ns ext_slew_ns slew_ratio est_arrival_ns ext_arrival_ns est_delay_ns ext_delay_ns delay_ratio} \t]
set worst_slew 0.0
set worst_delay 0.0
set worst_arrival 0.0
foreach item $nets estimate $estimates extraction $extracted {
  lassign $item net_name reach driver_pin load_pin rule
  lassign $estimate est_slew est_arrival est_delay
  lassign $extraction ext_slew ext_arrival ext_delay
  set slew_ratio [expr {$ext_slew / $est_slew}]
  set delay_ratio [expr {$ext_delay / max($est_delay, 1e-6)}]
  set worst_slew [expr {max($worst_slew, abs($slew_ratio - 1))}]
  set worst_delay [expr {max($worst_delay, abs($delay_ratio - 1))}]
  set worst_arrival [expr {max($worst_arrival, abs($ext_arrival / $est_arrival - 1))}]
  puts $handle [format "%s\t%s\t%.0f\t%s\t%.4f\t%.4f\t%.3f\t%.4f\t%.4f\t%.4f\t%.4f\t%.3f" [string map {\\ {}} $net_name] $rule \
    $reach $load_pin $est_slew $ext_slew $slew_ratio $est_arrival $ext_arrival $est_delay $ext_delay $delay_ratio]
}
close $handle
puts [format "clock_estimate: %s: %d longest clock nets (reach %.0f to %.0f um): extraction against the estimate, slew at the farthest load up to %.1f%% off, arrival there up to %.1f%%, driver-to-load delay up to %.1f%%" \
  $level [llength $nets] [lindex $nets end 1] [lindex $nets 0 1] [expr {100 * $worst_slew}] [expr {100 * $worst_arrival}] [expr {100 * $worst_delay}]]

# Judge the figures against the level's limits
if {[info exists ::env(CLOCK_ESTIMATE_LIMITS)] && $::env(CLOCK_ESTIMATE_LIMITS) ne ""} {
  if {[llength $::env(CLOCK_ESTIMATE_LIMITS)] != 3} { fail "CLOCK_ESTIMATE_LIMITS is not three figures" }
  set over 0
  foreach figure {arrival delay slew} worst [list $worst_arrival $worst_delay $worst_slew] \
      limit $::env(CLOCK_ESTIMATE_LIMITS) {
    set percent [expr {100 * $worst}]
    if {[format %.1f $percent] > $limit} {
      puts [format "FAIL clock_estimate/%s/%s: %.1f%% off, over %.1f%%" $level $figure $percent $limit]
      incr over
    } else {
      puts [format "PASS clock_estimate/%s/%s: %.1f%% off, at most %.1f%%" $level $figure $percent $limit]
    }
  }
  if {$over} { exit 1 }
}
