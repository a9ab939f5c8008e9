# Worst setup paths with their logic depth

proc report_worst_paths {count file} {
  set handle [open $file w]
  puts $handle [format "%-8s %-6s %-60s %s" slack levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pins [[$path_end path] pins]
    set drivers 0
    foreach pin $pins {
      if {[get_property $pin direction] eq "output"} { incr drivers }
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set sources [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set start [get_full_name [lindex $pins end]]
    if {$start in $sources} { set start [get_full_name [lindex $pins end-1]] }
    set end [get_full_name [lindex $pins 0]]
    puts $handle [format "%-8.3f %-6d %-60s %s" $slack [expr {max($drivers - 1, 0)}] $start $end]
  }
  close $handle
  puts "place: worst paths in [file tail $file]"
}
