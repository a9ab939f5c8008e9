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
