# pea_top constraints

if {![info exists ::env(PEA_MODE)]} { set ::env(PEA_MODE) func }
set mode $::env(PEA_MODE)
set test_free [expr {[info exists ::env(PEA_TEST_FREE)] && $::env(PEA_TEST_FREE)}]

# clk and lite_clk
# lite_clk is clk divided by two outside the block, with its rising edges on
# every second rising edge of clk, so the two are declared with aligned
# waveforms and timed as related clocks.
set period [dict get {func 8.51 shift 50.0} $mode]
set lite_period [dict get {func 17.02 shift 50.0} $mode]
create_clock -name clk -period $period [get_ports clk]
create_clock -name lite_clk -period $lite_period -waveform [list 0 [expr {$lite_period / 2}]] [get_ports lite_clk]
set setup_uncertainty 0.255
set hold_uncertainty 0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Partition check arcs
# A partition's timing view gives each input's setup and hold as one figure,
# without the 5% that flat timing puts on the paths inside the partition, so
# the partitions' check arcs are derated here. Setup takes the late factor.
# Hold takes the early factor, and the hold figures that bind (the
# broadcast, mover and control inputs, whose first register is near the pin)
# are positive, so that factor is above one too.
# Two more differences were measured against flat timing on release 1.1's
# layout. The view's setup arc subtracts the receiving partition's clock
# insertion at the late factor, where flat timing takes it at the early one,
# 0.10 of the insertion to the receiving registers (0.9 to 1.05 ns) less 5%
# of the setup time, so the partitions' clock pins carry 0.08 ns more setup
# uncertainty. The views' output arcs see a lumped load, where flat timing
# follows the slew of the partition's output buffer down the top's wire, and
# one 2.65 ns arc into 1.1 mm of wire read 0.06 ns short, so the partitions'
# arcs take a late factor of 1.07.
# Flat timing links the partitions' netlists, and their cells keep their own
# derates there, so only partitions seen through their views are derated.
set partitions {}
foreach cell [get_cells -quiet -filter "ref_name == pea_part" *] {
  if {![get_property $cell is_hierarchical]} { lappend partitions $cell }
}
if {[llength $partitions]} {
  set_timing_derate -late -cell_check 1.05 $partitions
  set_timing_derate -early -cell_check 1.05 $partitions
  set_timing_derate -late -cell_delay 1.07 $partitions
  # An uncertainty set on a pin replaces the clock's at that pin for setup
  # and hold alike, so the pins are given both: the setup figure above and
  # the clocks' hold figure.
  set partition_clock_pins [get_pins -of_objects $partitions -filter "name == clk"]
  set_clock_uncertainty -setup [expr {$setup_uncertainty + 0.08}] $partition_clock_pins
  set_clock_uncertainty -hold $hold_uncertainty $partition_clock_pins
}

# Mode pins
# Hold the test pins at their mode's values. The implementation flow leaves
# them free instead, so that one run closes both modes.
if {!$test_free} {
  set test_value [dict get {func 0 shift 1} $mode]
  set_case_analysis $test_value [get_ports test_mode]
  set_case_analysis $test_value [get_ports scan_en]
}

# Drivers and loads
if {![info exists ::env(PEA_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Transition limits
# Clock-path and data-path limits for each corner, derived in the
# specification (Timing budgets). Sign-off names its corner, and the flow,
# which times both corners in one session, takes the slow limits, the corner
# at which they bind. The timer does not apply the clock-path limit to the
# tree's pins, so the value is also kept in ::clock_transition_limit for the
# project's slew check (scripts/slew_check.tcl).
set limit_corner [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
set ::clock_transition_limit [dict get {slow 0.25 typical 0.25 fast 0.25} $limit_corner]
set_max_transition -clock_path $::clock_transition_limit [all_clocks]
set_max_transition 1.5 [current_design]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]
set stream_in [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast m_axis_res_tready}]
set stream_out [get_ports {s_axis_pix_tready m_axis_res_tdata[*] m_axis_res_tvalid m_axis_res_tlast}]
set lite_in [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rresp[*] s_axil_rdata[*]}]
set core_scan_in [get_ports [lmap chain [lsearch -all -exact [lrepeat 19 x] x] { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain [lsearch -all -exact [lrepeat 19 x] x] { format {scan_out[%d]} $chain }]]

if {$mode eq "func"} {
  # Pixel and result streams
  set_input_delay {*}$core -max 3.8 $stream_in
  set_input_delay {*}$core -min 0.0 $stream_in
  set_output_delay {*}$core -max 3.8 $stream_out
  set_output_delay {*}$core -min 0.0 $stream_out

  # Control port
  set_input_delay {*}$lite -max 6.8 $lite_in
  set_input_delay {*}$lite -min 0.0 $lite_in
  set_output_delay {*}$lite -max 6.8 $lite_out
  set_output_delay {*}$lite -min 0.0 $lite_out

  # Interrupt
  set_output_delay {*}$core -max 4.3 [get_ports irq]
  set_output_delay {*}$core -min 0.0 [get_ports irq]

  # Scan ports, functional paths only
  set scan_budget [expr {0.5 * $period}]
  set lite_scan_budget [expr {0.5 * $lite_period}]
} else {
  # Every port: 10 ns of the shift period outside
  set_input_delay {*}$core -max 10.0 $stream_in
  set_input_delay {*}$core -min 0.0 $stream_in
  set_output_delay {*}$core -max 10.0 $stream_out
  set_output_delay {*}$core -min 0.0 $stream_out
  set_output_delay {*}$core -max 10.0 [get_ports irq]
  set_output_delay {*}$core -min 0.0 [get_ports irq]
  set_input_delay {*}$lite -max 10.0 $lite_in
  set_input_delay {*}$lite -min 0.0 $lite_in
  set_output_delay {*}$lite -max 10.0 $lite_out
  set_output_delay {*}$lite -min 0.0 $lite_out
  set scan_budget 10.0
  set lite_scan_budget 10.0
}

# Scan chains, the last one on lite_clk
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$lite -max $lite_scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$lite -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$lite -max $lite_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$lite -min 0.0 [get_ports {scan_out[19]}]

# Partition scan outputs
# A partition whose chains are not stitched yet ties scan_out low, and its
# view then has no arc to those pins. Hold such pins at 0, so that the top's
# scan outputs that they drive are not left unconstrained. A view with
# stitched chains has the arcs, and nothing is held.
foreach cell [get_lib_cells -quiet */pea_part] {
  set timed_outputs {}
  foreach arc_set [$cell timing_arc_sets] { lappend timed_outputs [get_name [$arc_set to]] }
  foreach pin [get_pins -quiet -filter "direction == output" -of_objects [get_cells -filter "ref_name == pea_part" *]] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![string match scan_out* $port] || $port in $timed_outputs} continue
    # Hold the untimed scan output at its tied value
    set_case_analysis 0 $pin
  }
}

# Test pins while the flow leaves them free
# They are held low in functional use and change only between scan shifts,
# so their paths are bounded to half of the 50 ns scan period, 25 ns,
# instead of one core period.
if {$test_free} {
  set test_pins [get_ports {test_mode scan_en}]
  set_input_delay -clock clk 0.0 $test_pins
  set_max_delay -ignore_clock_latency -from $test_pins 25.0
  # Drop their hold check, since they are static within any functional run.
  set_false_path -hold -from $test_pins
}

# Resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock lite_clk 0.0 [get_ports lite_rst_n]
# rst_n and lite_rst_n are asynchronous to both clocks and enter through
# two-stage synchronizers, or in test mode straight to the reset pins. Their
# wires are bounded to half the core period. While the flow leaves the test
# pins free, the ports also reach every reset pin through the test bypass,
# which is used only under the 50 ns scan clock, so the bound is then half
# the scan period.
set reset_bound [expr {$test_free ? 25.0 : 0.5 * $period}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}] $reset_bound

# Drop the hold check, which a signal from outside the clock domains cannot meet.
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
