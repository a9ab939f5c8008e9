# pea_part constraints

if {![info exists ::env(PEA_MODE)]} { set ::env(PEA_MODE) func }
set mode $::env(PEA_MODE)
set test_free [expr {[info exists ::env(PEA_TEST_FREE)] && $::env(PEA_TEST_FREE)}]

# clk
set period [dict get {func 8.51 shift 50.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode pins
# Hold the test pins at their mode's values. The implementation flow leaves
# them free instead, so that one run closes both modes.
if {!$test_free} {
  set test_value [dict get {func 0 shift 1} $mode]
  set_case_analysis $test_value [get_ports test_mode]
  set_case_analysis $test_value [get_ports scan_en]
}

# Drivers and loads
# The top drives each partition's clock pin from a sg13g2_buf_4 placed beside
# it, the cell given here to every input, so the insertion delay of this
# tree holds in place. Timing views are written without drivers.
if {![info exists ::env(PEA_IDEAL_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
# In place, the shift outputs of the row's end partitions drive the wire down
# the partition's edge to the top's first wrap repeater just south of the
# corner, up to about 215 um, and that repeater's input.
set_load 0.060 [get_ports {shw_out[*] she_out[*]}]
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
set outside [at_mean_arrival clk]
set half [expr {0.5 * $period}]

if {$mode eq "func"} {
  # Shift ports
  # The receiver gets 4.0 ns of the shift split, so the input arrives at the
  # period less the uncertainty, the capture setup (0.37 ns), the 5% derate
  # on those 4.0 ns and the 4.0 ns themselves. Arriving any earlier would let
  # the receiving path take the margin that the wire between the levels needs.
  set receiver 4.0
  set shift_in [expr {$period - 0.255 - 0.37 - 0.05 * $receiver - $receiver}]
  set_input_delay {*}$outside -max $shift_in [get_ports {shw_in[*] she_in[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {shw_in[*] she_in[*]}]
  # The sender's 0.8 ns excludes the clock uncertainty, which the split counts
  # on its own, so the output delay leaves 0.8 ns after the uncertainty.
  set_output_delay {*}$outside -max [expr {$period - 0.8 - 0.255}] [get_ports {shw_out[*] she_out[*]}]
  set_output_delay {*}$outside -min 0.0 [get_ports {shw_out[*] she_out[*]}]

  # Broadcast, mover and control ports, registered at both ends
  set registered_in [get_ports {cg_en bc_* fill_* drain_en[*] drain_sel[*] drain_addr[*] bist_start}]
  set registered_out [get_ports {drain_data[*] bist_done bist_fail}]
  set_input_delay {*}$outside -max $half $registered_in
  set_input_delay {*}$outside -min 0.0 $registered_in
  set_output_delay {*}$outside -max $half $registered_out
  set_output_delay {*}$outside -min 0.0 $registered_out

  # Scan ports
  set_input_delay {*}$outside -max $half [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max $half [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
} else {
  # Every port: 10 ns of the shift period outside
  set clocked_in [get_ports {cg_en bc_* fill_* drain_en[*] drain_sel[*] drain_addr[*] bist_start shw_in[*] she_in[*] scan_in[*]}]
  set_input_delay {*}$outside -max 10.0 $clocked_in
  set_input_delay {*}$outside -min 0.0 $clocked_in
  set_output_delay {*}$outside -max 10.0 [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
}

# Test pins while the flow leaves them free
if {$test_free} {
  set_input_delay {*}$outside -max $half [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
}

# Reset
set_input_delay -clock clk 0.0 [get_ports rst_n]
# rst_n is asynchronous to clk and enters through the two-stage synchronizer,
# or in test mode straight to the reset pins. Its wire is bounded to half the
# period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $half
# Drop the hold check, which a signal from outside the clock domain cannot meet.
set_false_path -hold -from [get_ports rst_n]
