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

# Map the generic netlist
yosys synth -top $level -flatten -booth -run :fine
yosys opt -full
yosys synth -top $level -run fine:check
yosys check -assert

# Map flip-flops and logic at the slow corner
yosys dfflibmap -liberty $slow_lib {*}$dont_use
yosys opt -undriven
set constr $::env(STAGE_DIR)/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
puts "synth: ABC maps for $::env(ABC_PERIOD_PS) ps"
yosys abc -D $::env(ABC_PERIOD_PS) -liberty $slow_lib -constr $constr {*}$dont_use {*}$::env(ABC_ARGS)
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
