# Weakened clock tree and repair buffers

# Give every buffer of the clock tree and of the repairs the weakest drive
set weakened 0
foreach cell [get_cells -quiet {clkbuf_* place*}] {
  if {![string match sg13g2_buf_* [get_property $cell ref_name]]} continue
  replace_cell $cell sg13g2_buf_1
  incr weakened
}
puts "slew_bad: $weakened buffers now sg13g2_buf_1"
