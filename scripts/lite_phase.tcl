# Phase margin of lite_clk against clk on sign-off's layout

set out $::env(PHASE_OUT)
set signoff_dir $::env(PHASE_SIGNOFF)
set part_dir $::env(PHASE_PART)
set corner $::env(PHASE_CORNER)

# Read the views of one corner, as sign-off reads them
set corner_file [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_file [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/sg13g2_stdcell_$corner_file.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set file $platform/${sram}_$sram_file.lib
  if {![file exists $file]} { set file $kit/sg13g2_sram/lib/${sram}_$sram_file.lib }
  read_liberty $file
}
read_liberty $part_dir/pea_part_$corner.lib

# Read the layout, this corner's parasitics and the functional constraints
read_db $signoff_dir/layout/final.odb
set spefs [glob -nocomplain -directory $signoff_dir/parasitics $corner*.spef]
if {[llength $spefs] != 1} { error "lite_phase: expected one $corner SPEF in $signoff_dir/parasitics, found [llength $spefs]" }
read_spef [lindex $spefs 0]
set ::env(PEA_MODE) func
set ::clock_tree_built 1
read_sdc constraints/pea_top.sdc

# Report the worst setup and hold slack of each direction between the clocks
set handle [open $out w]
foreach {from to} {lite_clk clk clk lite_clk} {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
    if {![llength $paths]} { error "lite_phase: no $check path from $from to $to at $corner" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set line [format "%s %s %s %s %.3f %s %s" $corner $from $to $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $handle $line
    puts "lite phase: $line"
  }
}
close $handle
