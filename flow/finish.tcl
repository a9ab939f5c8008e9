# Finish and final timing

source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Check supplies and the routing
global_connect
source [file dirname [info script]]/supply_check.tcl
check_placement -verbose
if {![design_is_routed]} { error "finish: some nets are not routed" }

# Write the final database, netlist and DEF ahead of extraction
# Extraction drops the router's patches, so the layout is written first.
save_stage
file copy -force $::env(STAGE_OUT) $build/final.odb
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v
write_def $build/final.def
puts "finish: wrote final.odb, final.v and final.def"

# Extract each corner and report timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner_name {slow fast} { read_spef -corner $corner_name $build/final.spef }
set lines [list [report_slack "finish: extracted"]]
foreach clock [get_clocks *] {
  lappend lines [format "finish: %s slow mean insertion %.3f ns" [get_name $clock] [mean_clock_arrival [get_name $clock] slow]]
}
foreach line $lines { puts $line }
set handle [open $reports/11_finish_summary.txt w]
puts $handle [join $lines \n]
close $handle
set report $reports/11_finish_timing.txt
report_checks -path_delay max -group_path_count 10 -digits 3 -corner slow > $report
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast >> $report
report_checks -path_delay min -group_path_count 10 -digits 3 -corner slow >> $report
report_design_area >> $report
