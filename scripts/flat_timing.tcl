# Flat timing of pea_top

set mode [expr {[info exists ::env(PEA_MODE)] ? $::env(PEA_MODE) : "func"}]
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP_DIR)
set part_dir $::env(FLAT_PART_DIR)
set estimates [expr {[info exists ::env(FLAT_ESTIMATES)] && $::env(FLAT_ESTIMATES) eq "placement"}]
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED)] ? $::env(FLAT_UNANNOTATED) : 0.001}]
set parts {u_part0 u_part1 u_part2 u_part3}
set tag $mode/$corner
set failed 0
set items 0

proc judge {item ok text} {
  incr ::items
  if {!$ok} { set ::failed 1 }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item/$::tag: $text"
}

proc finish {} {
  puts "flat: $::tag: $::items items, [expr {$::failed ? "some failed" : "all passed"}]"
  exit $::failed
}

proc ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# Check the inputs
puts "flat: $tag from $top_dir and $part_dir"
if {$estimates} { puts "flat: parasitics are placement estimates, clocks are ideal" }
set netlists [list pea_top $top_dir/layout/final.v pea_part $part_dir/layout/final.v]
# Sign-off names its SPEF by corner and conditions (slow_1p08V_125C.spef)
proc corner_spef {dir} {
  set files [glob -nocomplain -directory $dir/parasitics $::corner*.spef]
  if {[llength $files] == 1} { return [lindex $files 0] }
  return "$dir/parasitics/$::corner*.spef ([llength $files] files)"
}
set spefs [list pea_top [corner_spef $top_dir] pea_part [corner_spef $part_dir]]
dict for {level file} $netlists {
  judge input/netlist/$level [expr {[file isfile $file] && [file size $file] > 0}] $file
}
if {$failed} finish
dict for {level file} $spefs {
  judge input/spef/$level [expr {[file isfile $file] && [file size $file] > 0}] $file
}

# Read the views of the corner
# The cells are timed from the same Liberty files that the sign-off command
# reads (the flow platform's copies, revision 0.1.3). The PDK's own files
# (revision 0.1.4) are about 2% slower at slow, and flat timing on them
# differed from each level's sign-off by that much on paths that lie wholly
# in one level.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set file $platform/${sram}_$sram_corner.lib
  if {![file exists $file]} { set file $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib }
  read_liberty $file
}

# Link the top with the partition's netlist
read_verilog [dict get $netlists pea_part]
read_verilog [dict get $netlists pea_top]
link_design pea_top
foreach part $parts {
  set cell [get_cells -quiet $part]
  set linked [expr {[llength $cell] == 1 && [get_property $cell is_hierarchical]}]
  judge link/$part $linked [expr {$linked ? "pea_part netlist" : "not linked to the partition's netlist"}]
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [[$cell cell] liberty_cell] eq "NULL"} { lappend black_boxes [get_full_name $cell] }
}
judge link/cells [expr {![llength $black_boxes]}] \
  "[llength $black_boxes] instances without a timing view [lrange $black_boxes 0 4]"
if {$failed} finish

# Read the constraints
set ::env(PEA_MODE) $mode
set ::clock_tree_built [expr {!$estimates}]
read_sdc $::env(FLAT_SDC)

# Read the parasitics, the partition's once for each copy
if {[catch {
  read_spef [dict get $spefs pea_top]
  foreach part $parts { read_spef -path $part [dict get $spefs pea_part] }
} message]} {
  judge input/spef_read 0 $message
  finish
}

# Count the drivers of loaded nets that have no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] \n]
set missing {}
set partial 0
foreach line $lines {
  if {[regexp {^Found \d+ partially} $line]} { set partial 1; continue }
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL"} { judge annotation/read 0 "unknown pin $name in the annotation report"; continue }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
  if {$partial || ($net ne "NULL" && [llength [sta::net_load_pins $net]])} { lappend missing $name }
}
set drivers 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {![get_property $pin is_hierarchical]} { incr drivers }
}
set share [expr {$drivers ? double([llength $missing]) / $drivers : 1.0}]
judge annotation [expr {$share <= $unannotated_limit}] \
  [format "%d of %d drivers of loaded nets unannotated (%.4f%%, limit %.4f%%) %s" \
    [llength $missing] $drivers [expr {100 * $share}] [expr {100 * $unannotated_limit}] [lrange $missing 0 2]]

# Find the worst path of a set, as {slack skew text}
# The next search frees the path ends, so the figures are copied at once.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  foreach other $ends { if {[$other slack] < [$end slack]} { set end $other } }
  set start [get_full_name [get_property $end startpoint]]
  set text "[ns [$end slack]] ns from $start to [get_full_name [get_property $end endpoint]]"
  return [list [$end slack] [expr {[$end target_clk_delay] - [$end source_clk_latency]}] $text]
}

# Judge the worst path of a set
proc judge_paths {item side args} {
  set path [worst $side {*}$args]
  if {![llength $path]} {
    judge $item 0 "no timed path"
    return
  }
  judge $item [expr {[lindex $path 0] >= 0}] [lindex $path 2]
}

# Judge the whole design
puts "flat: $tag: worst paths"
judge_paths setup max
judge_paths hold min

# Judge the wrap and the shift between neighbours
# Each receiving pin has exactly one sender, so one -through names the path.
# Two -through points on one wire, as between abutting partition pins, match
# no path in OpenSTA.
puts "flat: $tag: wrap and neighbour shift"
foreach side {max min} check {setup hold} {
  judge_paths wrap/u_part3_to_u_part0/$check $side -through [get_pins u_part0/shw_in*]
  judge_paths wrap/u_part0_to_u_part3/$check $side -through [get_pins u_part3/she_in*]
}
# Split the wrap's worst setup paths into the shares of the shift split
# The sender runs from the launching register's clock pin to the last pin
# inside the sending partition, the wire from there to the first pin inside
# the receiving one, and the receiver from there to the capture register's
# data pin. The delays carry the 5% late derate, which the shares leave out,
# so each is divided by 1.05 before it is held to its share.
if {$corner eq "slow" && $mode eq "func"} {
  package require json
  puts "flat: $tag: wrap segments"
  foreach sender {u_part3 u_part0} receiver {u_part0 u_part3} pins {u_part0/shw_in* u_part3/she_in*} {
    sta::redirect_string_begin
    report_checks -path_delay max -through [get_pins $pins] -format json -digits 6
    set text [sta::redirect_string_end]
    set item wrap_segments/${sender}_to_$receiver
    if {[catch {set data [json::json2dict $text]} message] || ![dict exists $data checks]} {
      judge $item 0 "the path report could not be read: [string range $message 0 80]"
      continue
    }
    set steps [dict get [lindex [dict get $data checks] 0] source_path]
    set launch [dict get [lindex $steps 0] arrival]
    set last_sender {}
    set first_receiver {}
    foreach step $steps {
      set pin [dict get $step pin]
      if {[string match $sender/* $pin]} { set last_sender [dict get $step arrival] }
      if {$first_receiver eq "" && [string match $receiver/* $pin]} { set first_receiver [dict get $step arrival] }
    }
    set capture [dict get [lindex $steps end] arrival]
    if {$last_sender eq "" || $first_receiver eq ""} {
      judge $item 0 "the path does not run from $sender to $receiver"
      continue
    }
    set shares {}
    set ok 1
    foreach name {sender wire receiver} from [list $launch $last_sender $first_receiver] to [list $last_sender $first_receiver $capture] \
      share {0.8 1.8 4.0} {
      set delay [expr {($to - $from) * 1e9 / 1.05}]
      if {$delay > $share} { set ok 0 }
      lappend shares [format "%s %.3f ns (share %.1f)" $name $delay $share]
    }
    judge $item $ok [join $shares ", "]
  }
}

# Write the wrap's worst paths in full where a report file is named
if {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS) ne ""} {
  set handle [open $::env(FLAT_PATHS) w]
  foreach side {max min} {
    foreach pins [list [get_pins u_part0/shw_in*] [get_pins u_part3/she_in*]] {
      sta::redirect_string_begin
      report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {slew cap fanout} -digits 3
      puts $handle [sta::redirect_string_end]
    }
  }
  close $handle
}
foreach west [lrange $parts 0 end-1] east [lrange $parts 1 end] {
  foreach side {max min} check {setup hold} {
    judge_paths shift/${west}_to_$east/$check $side -through [get_pins $east/shw_in*]
    judge_paths shift/${east}_to_$west/$check $side -through [get_pins $west/she_in*]
  }
}

# Report the worst path of each class of paths
# These lines are figures only; the judged items above and below decide.
puts "flat: $tag: worst path of each class"
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -quiet -of_objects $srams -filter "direction == output"]
set part_pins {}
foreach part $parts {
  lappend part_pins {*}[get_pins [lmap port {bc_* fill_* drain_* cg_en bist_*} { string cat $part/ $port }]]
}
set classes [list \
  wrap [list -through [concat [get_pins u_part0/shw_in*] [get_pins u_part3/she_in*]]] \
  partition_boundary [list -through $part_pins] \
  stream_inputs [list -from [get_ports {s_axis_pix_* m_axis_res_tready}]] \
  stream_outputs [list -to [get_ports {m_axis_res_tdata* m_axis_res_tvalid m_axis_res_tlast s_axis_pix_tready}]] \
  control_inputs [list -from [get_ports {s_axil_*} -filter "direction == input"]] \
  control_outputs [list -to [get_ports {s_axil_* irq} -filter "direction == output"]] \
  sram_inputs [list -to $sram_inputs] \
  sram_outputs [list -from $sram_outputs]]
set class_paths {}
foreach {class selection} $classes {
  foreach side {max min} check {setup hold} {
    set path [worst $side {*}$selection]
    if {![llength $path]} {
      puts "class $class/$check/$tag: no timed path"
      continue
    }
    puts "class $class/$check/$tag: [lindex $path 2]"
    lappend class_paths [list $side $selection]
  }
}
if {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS) ne ""} {
  set handle [open [file rootname $::env(FLAT_PATHS)]_classes.rpt w]
  foreach item $class_paths {
    lassign $item side selection
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$selection -format full_clock_expanded -fields {slew cap fanout} -digits 3
    puts $handle [sta::redirect_string_end]
  }
  close $handle
}

# Judge hold across each boundary of every partition
puts "flat: $tag: hold at the partition boundaries"
set boundaries {
  broadcast {bc_*}
  fill {fill_*}
  drain {drain_en* drain_sel* drain_addr* drain_data*}
  shift {shw_in* she_in*}
  control {cg_en bist_start bist_done bist_fail rst_n}
}
foreach part $parts {
  dict for {boundary ports} $boundaries {
    set pins [get_pins [lmap port $ports { string cat $part/ $port }]]
    judge_paths hold/$boundary/$part min -through $pins
  }
}

# Measure the skew at the crossings in pea_ctrl
puts "flat: $tag: clocks"
foreach from {clk lite_clk} to {lite_clk clk} {
  set item clock/crossing/${from}_to_$to
  set setup [worst max -from [get_clocks $from] -to [get_clocks $to]]
  set hold [worst min -from [get_clocks $from] -to [get_clocks $to]]
  if {![llength $setup] || ![llength $hold]} {
    judge $item 0 "no timed crossing"
    continue
  }
  set skew [expr {max(abs([lindex $setup 1]), abs([lindex $hold 1]))}]
  set ok [expr {!$estimates && [lindex $setup 0] >= 0 && [lindex $hold 0] >= 0}]
  set note [expr {$estimates ? "ideal clocks, " : ""}]
  judge $item $ok "${note}skew [ns $skew] ns, setup [lindex $setup 2], hold [lindex $hold 2]"
}

# Compare the clock arrival at each partition with the top's registers
# The partition's insertion delay in place, from its clock pin to the mean of
# its registers, is 1.23 +/- 0.1 ns at slow. The top's tree reaches each
# partition's clock pin ahead of its own registers by that insertion, within
# 0.05 ns at every corner, so the registers of both levels are clocked
# within 0.05 ns of each other.
if {$estimates} {
  foreach part $parts { judge clock/arrival/$part 0 "ideal clocks: no tree to measure" }
  finish
}
set latencies [dict get [::clock_arrival::latencies] clk]
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
proc latency {pin} { lindex [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] 1 }
set top_times {}
set part_times [dict create]
dict for {pin corners} $latencies {
  set name [get_full_name $pin]
  set part [lindex [split $name /] 0]
  if {$part in $parts} { dict lappend part_times $part [lindex $corners 1] } else { lappend top_times [lindex $corners 1] }
}
set top_mean [mean $top_times]
foreach part $parts {
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $part/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    lappend entry [latency $pin]
  }
  if {![llength $entry] || ![dict exists $part_times $part]} {
    judge clock/arrival/$part 0 "no clock arrival at the partition"
    continue
  }
  set entry [tcl::mathfunc::min {*}$entry]
  set part_mean [mean [dict get $part_times $part]]
  set lead [expr {$top_mean - $entry}]
  set insertion [expr {$part_mean - $entry}]
  set offset [expr {$part_mean - $top_mean}]
  set ok [expr {abs($offset) <= 0.05e-9}]
  if {$corner eq "slow"} {
    set ok [expr {$ok && abs($insertion - 1.23e-9) <= 0.1e-9}]
  }
  judge clock/arrival/$part $ok \
    "pin [ns $entry] ns, top registers [ns $top_mean] ns (lead [ns $lead]), partition registers [ns $part_mean] ns (insertion [ns $insertion], offset [ns $offset])"
}
finish
