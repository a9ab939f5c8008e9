# Scan stitching

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock domain, by level
set chain_plan [dict get {
  pea_part {clk {0 1 2 3}}
  pea_top {clk {16 17 18} lite_clk {19}}
} $level]

# Follow a net back through buffers, inverters and, if asked, clock gates
# Returns the kind of source (port, pin or none), its name and the inversion.
proc net_source {net {through_gates 0}} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {$through_gates && [regexp {^sg13g2_slgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list pin $driver $inverted]
    }
  }
  return [list none "" $inverted]
}

proc net_name {net} { expr {$net eq "NULL" ? "(none)" : [$net getName]} }

# Sort the scan flops into clock domains
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] in $::env(SCAN_CELLS)} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]} {
    lappend unscanned $inst
  }
}
if {[llength $unscanned]} {
  error "scan: [llength $unscanned] registers have no scan twin, first [[lindex $unscanned 0] getName]"
}
set domain [dict create]
foreach flop $flops {
  lassign [net_source [[$flop findITerm CLK] getNet] 1] kind root inverted
  if {$kind ne "port" || $inverted} {
    error "scan: [$flop getName] is not clocked on a rising port clock"
  }
  if {![dict exists $chain_plan $root]} { error "scan: [$flop getName] is on $root, which has no chains" }
  dict set domain $flop $root
}
puts "scan: [llength $flops] scan flops"

# Keep each synchronizer's first stage directly ahead of its second
# A flop that takes a port or another domain and feeds only one flop of its
# own domain is a first stage. Its successor must follow it on the chain,
# because any other load on the first stage fails the crossings check.
set successor [dict create]
set first_stages {}
foreach flop $flops {
  lassign [net_source [[$flop findITerm D] getNet]] kind source
  if {$kind eq "pin"} {
    set driver [$source getInst]
    if {![dict exists $domain $driver] || [dict get $domain $driver] eq [dict get $domain $flop]} continue
  } elseif {$kind ne "port"} {
    continue
  }
  set q_net [[$flop findITerm Q] getNet]
  if {[llength [$q_net getBTerms]]} continue
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isOutputSignal] || ([$iterm getInst] eq $flop && [[$iterm getMTerm] getName] eq "SCD")} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1} continue
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![dict exists $domain $next]} continue
  if {[dict get $domain $next] ne [dict get $domain $flop]} continue
  dict set successor $flop $next
  lappend first_stages $flop
}
puts "scan: [llength $first_stages] flops stay directly ahead of the one flop that they feed"

# Group flops into units that stay together, placed at their mean location
set has_predecessor [dict create]
dict for {flop next} $successor { dict set has_predecessor $next 1 }
set units {}
foreach flop $flops {
  if {[dict exists $has_predecessor $flop]} continue
  set members [list $flop]
  while {[dict exists $successor [lindex $members end]]} {
    lappend members [dict get $successor [lindex $members end]]
  }
  set x 0.0
  set y 0.0
  foreach member $members {
    set box [$member getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength $members]
  lappend units [list [expr {$x / $count}] [expr {$y / $count}] $members]
}
set placed 0
foreach unit $units { incr placed [llength [lindex $unit 2]] }
if {$placed != [llength $flops]} { error "scan: a loop among the synchronizer stages" }

# Order units in columns, alternately up and down, from west to east
proc serpentine {units east} {
  if {![llength $units]} { return {} }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x0) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  # Columns about 1.7 times the mean spacing keep a serpentine shortest.
  set width [expr {max(5.0, 1.7 * sqrt($area / [llength $units]))}]
  set columns [dict create]
  foreach unit $units {
    dict lappend columns [expr {int(([lindex $unit 0] - $x0) / $width)}] $unit
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  expr {$east ? $order : [lreverse $order]}
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[$bterm getBlock] getDbUnitsPerMicron]}
}

proc unit_flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 2]] }
  return $count
}

# Split each domain into bands of equal flop count, south to north
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set chains [dict create]
dict for {clock numbers} $chain_plan {
  set domain_units [lmap unit $units {
    if {[dict get $domain [lindex $unit 2 0]] ne $clock} continue
    set unit
  }]
  set total [unit_flop_count $domain_units]
  set bands [lrepeat [llength $numbers] {}]
  set sum 0
  foreach unit [lsort -real -index 1 $domain_units] {
    set size [llength [lindex $unit 2]]
    set band [expr {min([llength $numbers] - 1, int(($sum + $size / 2.0) * [llength $numbers] / $total))}]
    lset bands $band [concat [lindex $bands $band] [list $unit]]
    incr sum $size
  }

  foreach number $numbers band $bands {
    set x_in [pin_x [$block findBTerm "scan_in\[$number\]"]]
    set x_out [pin_x [$block findBTerm "scan_out\[$number\]"]]
    if {abs($x_in - $x_out) < 0.25 * $die_width} {
      # Pins side by side: out along the southern half, back along the northern
      set middle [expr {[llength $band] / 2}]
      set sorted [lsort -real -index 1 $band]
      set east [expr {$x_in < $die_width / 2}]
      set order [concat [serpentine [lrange $sorted 0 $middle-1] $east] \
        [serpentine [lrange $sorted $middle end] [expr {!$east}]]]
    } else {
      # Pins apart: one sweep from the input pin's side to the output pin's
      set order [serpentine $band [expr {$x_in < $x_out}]]
    }
    set chain [concat {*}[lmap unit $order { lindex $unit 2 }]]

    # Swap an end flop that already drives a port for the nearest one that does not
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
      set flop [lindex $chain $index]
      set q_net [[$flop findITerm Q] getNet]
      if {![llength [$q_net getBTerms]] && ![dict exists $successor $flop]} break
    }
    if {$index < 0} { error "scan: chain $number has no flop that can drive scan_out\[$number\]" }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    dict set chains $number $chain
  }
}

# Remove a net once nothing reads it, with the ties and buffers that drove only it
proc sweep_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^sg13g2_(tie|buf)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { sweep_net $input }
  }
}

# Stitch each chain from its input port to its output port
set ties 0
dict for {number chain} $chains {
  set in_port [$block findBTerm "scan_in\[$number\]"]
  set out_port [$block findBTerm "scan_out\[$number\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $in_port connect $net
  }
  foreach flop $chain {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm Q] getNet]
  }

  # Free the output port from its tie-off
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$old ne "NULL"} {
    # The tie net can keep other loads, so it gives up the port's name
    if {[$old getName] eq [$out_port getName]} { $old rename "scan_tie_$number" }
    sweep_net $old
    incr ties
  }
}
puts "scan: [dict size $chains] chains stitched, $ties output ports freed from their tie-off"

# Walk every chain from port to port
# Each net on the way must hold exactly one scan input, or the output port.
set scan_enable [$block findBTerm scan_en]
set on_chain [dict create]
set report {}
dict for {number planned} $chains {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set walked {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $domain [$iterm getInst]]} { lappend next [$iterm getInst] }
    }
    set out_ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? [$bterm getName] : [continue]} }]
    if {[llength $out_ports] && ![llength $next]} break
    if {[llength $next] != 1 || [llength $walked] > [llength $flops]} {
      error "scan: chain $number is broken at net [net_name $net] ([llength $next] scan inputs, ports $out_ports)"
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain $flop]} { error "scan: [$flop getName] is on chains [dict get $on_chain $flop] and $number" }
    dict set on_chain $flop $number
    lappend walked $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$out_ports ne [list "scan_out\[$number\]"]} { error "scan: chain $number ends on $out_ports" }
  if {[llength $walked] != [llength $planned]} { error "scan: chain $number holds [llength $walked] flops, planned [llength $planned]" }
  if {[lindex $walked end] in $first_stages} { error "scan: chain $number ends on the first stage [[lindex $walked end] getName]" }

  # Check the clock and the scan enable of every flop
  set clock [dict get $domain [lindex $walked 0]]
  foreach flop $walked {
    if {[dict get $domain $flop] ne $clock} { error "scan: chain $number mixes $clock and [dict get $domain $flop]" }
    lassign [net_source [[$flop findITerm SCE] getNet]] kind root
    if {$kind ne "port" || $root ne "scan_en"} { error "scan: [$flop getName] takes its scan enable from elsewhere" }
  }
  dict set report $number [list $clock $walked]
}
foreach flop $flops {
  if {![dict exists $on_chain $flop]} { error "scan: [$flop getName] is on no chain" }
}
foreach flop $first_stages {
  set loads [lmap iterm [[[$flop findITerm Q] getNet] getITerms] {
    expr {[$iterm isOutputSignal] || [$iterm getInst] eq [dict get $successor $flop] ? [continue] : [$iterm getInst]}
  }]
  if {[llength $loads]} { error "scan: the first stage [$flop getName] feeds [[lindex $loads 0] getName]" }
}

# Check the chains through partitions, from the top's ports to their pins
set through {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number] || [dict exists $chains $number]} continue
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  while {[llength $loads] == 1 && [regexp {^sg13g2_buf} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    error "scan: scan_in\[$number\] reaches [llength $loads] pins, not one pin of a partition"
  }
  set entry [lindex $loads 0]
  lassign [net_source [[$block findBTerm "scan_out\[$number\]"] getNet]] kind exit
  if {$kind ne "pin" || [$exit getInst] ne [$entry getInst]} {
    error "scan: scan_out\[$number\] is not driven by the partition of scan_in\[$number\]"
  }
  lappend through [list $number [[$entry getInst] getName] [[$entry getMTerm] getName] [[$exit getMTerm] getName]]
}

# Measure the stitching wire from port to port
proc location {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set wire 0
set longest 0
dict for {number entry} $report {
  set points [list [location [$block findBTerm "scan_in\[$number\]"]]]
  foreach flop [lindex $entry 1] { lappend points [location $flop] }
  lappend points [location [$block findBTerm "scan_out\[$number\]"]]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set hop [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    incr wire $hop
    set longest [expr {max($longest, $hop)}]
  }
}

# Write the chain lists
set handle [open $reports/scan_chains.txt w]
puts $handle "# chain clock length, then the flops from scan_in to scan_out"
foreach item [lsort -integer -index 0 $through] {
  lassign $item number inst entry exit
  puts $handle "through $number $inst $entry $exit"
}
foreach number [lsort -integer [dict keys $report]] {
  lassign [dict get $report $number] clock walked
  puts $handle "chain $number $clock [llength $walked]"
  foreach flop $walked { puts $handle "  [$flop getName]" }
}
close $handle
set lengths [lmap number [lsort -integer [dict keys $report]] { llength [lindex [dict get $report $number] 1] }]
puts [format "scan: chains %s hold %s flops, %.0f um of stitching wire (Manhattan), longest hop %.0f um" \
  [lsort -integer [dict keys $report]] $lengths [expr {$wire / double($dbu)}] [expr {$longest / double($dbu)}]]
if {[llength $through]} { puts "scan: [llength $through] chains run through partitions" }

save_stage
