# Synthesis

set level $::env(LEVEL)
set out $::env(STAGE_OUT)
set slow_lib $::env(LIB_SLOW)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }

# Read cells and macros as black boxes
yosys read_liberty -lib -ignore_miss_func $slow_lib
foreach lib $::env(SRAM_LIBS_SLOW) { yosys read_liberty -lib $lib }

# Read hardened levels as black boxes with their ports
foreach block $::env(SYNTH_BLACKBOXES) {
  puts "synth: $block is kept as its own level"
  yosys read_slang --top $block {*}$::env(BLACKBOX_RTL_FILES)
  yosys blackbox $block
}

# Elaborate the level
puts "synth: reading [llength $::env(RTL_FILES)] RTL files for $level"
yosys read_slang --top $level {*}$::env(RTL_FILES)
yosys hierarchy -check -top $level

# Drop the RTL assertions, which the testbench runs
yosys chformal -remove
yosys delete t:\$check

# Keep the listed modules apart until logic is mapped
# The mapper relaxes every path of a module to the module's longest one, so
# a datapath that is short there but long in the level gets its own run.
set kept {}
if {[info exists ::env(SYNTH_KEEP_MODULES)]} { set kept $::env(SYNTH_KEEP_MODULES) }
foreach module $kept {
  puts "synth: $module is mapped on its own"
  yosys setattr -mod -set keep_hierarchy 1 $module
}

# Map the generic netlist
# With a mapping script of its own, the generic mapper is left out: it turned
# the parallel-prefix adders into ripple chains before the cell mapper saw them.
set abc_script {}
set generic_abc {}
if {[info exists ::env(ABC_SCRIPT)] && $::env(ABC_SCRIPT) ne ""} {
  set generic_abc -noabc
}
yosys synth -top $level -flatten -booth -run :fine
yosys opt -full
yosys synth -top $level {*}$generic_abc -run fine:check
yosys check -assert

# Name each flip-flop after the register it holds
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flip-flops and logic at the slow corner
yosys dfflibmap -liberty $slow_lib {*}$dont_use
yosys opt -undriven
set constr $::env(STAGE_DIR)/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
if {$generic_abc ne ""} {
  set script_file $::env(STAGE_DIR)/abc.script
  set handle [open $script_file w]
  puts $handle $::env(ABC_SCRIPT)
  close $handle
  set abc_script [list -script $script_file]
  puts "synth: ABC runs $::env(ABC_SCRIPT)"
} else {
  puts "synth: ABC maps for $::env(ABC_PERIOD_PS) ps"
}
yosys abc -D $::env(ABC_PERIOD_PS) {*}$abc_script -liberty $slow_lib -constr $constr {*}$dont_use {*}$::env(ABC_ARGS)
yosys opt_clean -purge

# Flatten the kept modules into the level
foreach module $kept {
  yosys setattr -mod -unset keep_hierarchy $module
}
yosys flatten
yosys opt_clean -purge

# Tie constants and split nets
yosys setundef -zero
yosys hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
yosys insbuf -buf {*}$::env(MIN_BUFFER_PORTS)
yosys opt_clean -purge
yosys check -assert -noinit -mapped

# Report and write
yosys tee -o $::env(STAGE_DIR)/synth_stat.txt stat -liberty $slow_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $out
puts "synth: wrote $out"
