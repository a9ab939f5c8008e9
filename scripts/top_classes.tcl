# Top paths by class on sign-off's layout

set out $::env(CLASSES_OUT)
set signoff_dir $::env(CLASSES_SIGNOFF)
set part_dir $::env(CLASSES_PART)

# Read the views of the slow corner, as sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set file $platform/${sram}_slow_1p08V_125C.lib
  if {![file exists $file]} { set file $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }
  read_liberty $file
}
read_liberty $part_dir/pea_part_slow.lib

# Read the layout, its slow parasitics and the functional constraints
read_db $signoff_dir/layout/final.odb
set spefs [glob -nocomplain -directory $signoff_dir/parasitics slow*.spef]
if {[llength $spefs] != 1} { error "top_classes: expected one slow SPEF in $signoff_dir/parasitics, found [llength $spefs]" }
read_spef [lindex $spefs 0]
set ::env(PEA_MODE) func
set ::clock_tree_built 1
read_sdc constraints/pea_top.sdc

# Write the worst path of each class
set ::level pea_top
source flow/worst_paths.tcl
report_classes top_classes $out
puts [read [open $out]]
