# Core reset into the lite_clk domain

# Read the placed top with the partition's slow view
read_lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_{1P_512x64,2P_512x32}_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_liberty build/pea_part/pea_part_slow.lib
read_db build/pea_top/6_place.odb

# Time the functional mode on estimated wires
set ::env(PEA_MODE) func
read_sdc constraints/pea_top.sdc
source /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Report paths from each reset synchronizer into the other clock
report_checks -path_delay max -from [get_pins u_rst_core.*/Q] -to [get_clocks lite_clk] -format summary -group_path_count 5
report_checks -path_delay max -from [get_pins u_rst_core.*/Q] -to [get_clocks lite_clk] -fields {slew cap} -group_path_count 1
report_checks -path_delay min -from [get_pins u_rst_core.*/Q] -to [get_clocks lite_clk] -format summary -group_path_count 3
report_checks -path_delay max -from [get_pins u_rst_lite.*/Q] -to [get_clocks clk] -format summary -group_path_count 3
report_checks -path_delay min -from [get_pins u_rst_lite.*/Q] -to [get_clocks clk] -format summary -group_path_count 3
