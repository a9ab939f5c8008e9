# Worst setup paths with their logic depth

proc report_worst_paths {count file} {
  set handle [open $file w]
  puts $handle [format "%-8s %-6s %-50s %s" slack levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]

    # count the gates between the launching register or port and the end
    set start [get_property $path_end startpoint]
    set from_port [sta::Pin_is_top_level_port $start]
    set levels [expr {$from_port ? 0 : -1}]
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output"} { incr levels }
      if {$pin eq $start} break
    }

    # name a register by its instance, a port by itself
    set ends {}
    foreach pin [list $start [get_property $path_end endpoint]] {
      if {[sta::Pin_is_top_level_port $pin]} {
        lappend ends [get_full_name $pin]
      } else {
        lappend ends [get_full_name [$pin instance]]
      }
    }
    puts $handle [format "%-8.3f %-6d %-50s %s" $slack [expr {max($levels, 0)}] {*}$ends]
  }
  close $handle
  puts "place: worst paths in [file tail $file]"
}

# Worst setup path of each class
# Each class names the pins or cells where its paths end or pass, by level.
# A class whose objects match nothing is written as such, not left out.
proc report_classes {stage file} {
  set classes [dict get {
    pea_top {
      wrap {-to {u_part0/shw_in* u_part3/she_in*}}
      neighbour_shift {-to {u_part1/shw_in* u_part2/shw_in* u_part3/shw_in* u_part0/she_in* u_part1/she_in* u_part2/she_in*}}
      partition_inputs {-to {u_part*/bc_* u_part*/fill_* u_part*/drain_en* u_part*/drain_sel* u_part*/drain_addr* u_part*/cg_en u_part*/bist_start}}
      partition_outputs {-through {u_part*/drain_data* u_part*/bist_done u_part*/bist_fail}}
      reset_tree {-to {*/RESET_B}}
      control_port {-to {u_ctrl.*}}
      sequencer {-to {u_seq.*}}
      mover {-to {u_mover.*}}
      broadcast {-to {u_bc*}}
    }
    pea_part {
      shift_inputs {-from {shw_in* she_in*}}
      shift_outputs {-to {shw_out* she_out*}}
      reset_tree {-to {*/RESET_B}}
    }
  } $::level]
  dict set classes all {}
  foreach command {get_pins get_ports get_cells} {
    set lookup($command) [expr {[info commands ::loose_$command] ne "" ? "::loose_$command" : "::$command"}]
  }
  set handle [open $file w]
  puts $handle [format "%-18s %-8s %-50s %s" class slack startpoint endpoint]
  dict for {class query} $classes {
    set arguments {}
    foreach {option patterns} $query {
      set objects [concat [$lookup(get_pins) -quiet $patterns] [$lookup(get_ports) -quiet $patterns] \
        [$lookup(get_cells) -quiet $patterns]]
      lappend arguments $option $objects
    }
    if {[llength $arguments] && ![llength [lindex $arguments 1]]} {
      puts $handle [format "%-18s %s" $class "matches nothing"]
      continue
    }
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$arguments]
    if {![llength $ends]} {
      puts $handle [format "%-18s %s" $class "no constrained path"]
      continue
    }
    set path_end [lindex $ends 0]
    set names {}
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      lappend names [get_full_name $pin]
    }
    puts $handle [format "%-18s %-8.3f %-50s %s" $class [sta::time_sta_ui [$path_end slack]] {*}$names]
  }

  # Time the wrap's wire from pin to pin on its worst setup paths
  # The delays carry the 5% late derate, which the wire's 1.8 ns share leaves out.
  if {$::level eq "pea_top"} {
    package require json
    foreach sender {u_part3 u_part0} receiver {u_part0 u_part3} pins {u_part0/shw_in* u_part3/she_in*} {
      sta::redirect_string_begin
      report_checks -path_delay max -through [$lookup(get_pins) $pins] -format json -digits 6
      set steps [dict get [lindex [dict get [json::json2dict [sta::redirect_string_end]] checks] 0] source_path]
      set from {}
      set to {}
      foreach step $steps {
        set pin [dict get $step pin]
        if {[string match $sender/* $pin]} { set from [dict get $step arrival] }
        if {$to eq "" && [string match $receiver/* $pin]} { set to [dict get $step arrival] }
      }
      if {$from eq "" || $to eq ""} { error "$stage: the wrap path does not run from $sender to $receiver" }
      puts $handle [format "%-18s %.3f ns from %s to %s, %.3f ns without the derate" wrap_wire \
        [expr {($to - $from) * 1e9}] $sender $receiver [expr {($to - $from) * 1e9 / 1.05}]]
    }
  }
  close $handle
  puts "$stage: worst path of each class in [file tail $file]"
}
