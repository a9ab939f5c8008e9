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
# The reader flattens the design unless told otherwise, and then no module is
# left to keep apart. With modules to keep, every instance is read as a module
# of its own (named module$instance) and the rest is flattened below.
set kept {}
if {[info exists ::env(SYNTH_KEEP_MODULES)]} { set kept $::env(SYNTH_KEEP_MODULES) }
set hierarchy {}
if {[llength $kept]} { set hierarchy --keep-hierarchy }
puts "synth: reading [llength $::env(RTL_FILES)] RTL files for $level"
yosys read_slang --top $level {*}$hierarchy {*}$::env(RTL_FILES)
yosys hierarchy -check -top $level

# Drop the RTL assertions, which the testbench runs
yosys chformal -remove
yosys delete t:\$check

# Keep the listed modules apart until logic is mapped
# The mapper relaxes every path of a module to the module's longest one, so
# a datapath that is short there but long in the level gets its own run.
set kept_selection {}
foreach module $kept {
  lappend kept_selection $module "$module\$*"
}
if {[llength $kept]} {
  yosys select -assert-min 1 {*}$kept_selection
  yosys setattr -mod -set keep_hierarchy 1 {*}$kept_selection
  puts "synth: [join $kept {, }] mapped on their own"
}

# Split the logic between the two mappers
# The mapping script, if any, takes the kept modules, or the whole level when
# none is kept. The rest gets the generic mapper and a delay target.
set script_selection {}
set rest_selection $level
if {[info exists ::env(ABC_SCRIPT)] && $::env(ABC_SCRIPT) ne ""} {
  if {[llength $kept]} {
    set script_selection $kept_selection
  } else {
    set script_selection $level
    set rest_selection {}
  }
}

# Map the generic netlist
# The generic mapper is left out of the script's share: it turned the
# parallel-prefix adders into ripple chains before the cell mapper saw them.
yosys synth -top $level -flatten -booth -run :fine
yosys opt -full

# Move the wide adders of the level into a kept module of their own
# The rest is mapped as ripple chains, which were too slow for an accumulator.
if {[info exists ::env(SYNTH_KEEP_ADDERS)] && $::env(SYNTH_KEEP_ADDERS) ne ""} {
  set adders "$level/t:\$alu r:Y_WIDTH>=$::env(SYNTH_KEEP_ADDERS) %i"
  yosys select -assert-min 1 {*}$adders
  yosys setattr -set submod {"adders"} {*}$adders
  # Name the adders' wires before they become ports
  # submod numbers the ports of private wires in the order of the wires'
  # memory addresses, which moved with the size of the environment, so two
  # builds of one netlist named the adders' outputs differently and placed
  # the partition differently from there on.
  yosys autoname {*}$adders %x w:* %i
  yosys submod
  yosys setattr -mod -set keep_hierarchy 1 ${level}_adders
  lappend kept ${level}_adders
  lappend kept_selection ${level}_adders
  if {[llength $script_selection]} { lappend script_selection ${level}_adders }
}
yosys synth -top $level -noabc -run fine:check
if {[llength $rest_selection]} {
  yosys abc {*}$rest_selection
  yosys opt -fast {*}$rest_selection
}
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

# Map with the script, each kept module for its own delay target
# A target is in the mapper's own estimate, which counts a wire load: the
# multiplier reads 9.2 ns there and 4.0 ns after sizing. {D} in the script
# takes it, and a module without a target is mapped for the shortest delay.
set targets {}
if {[info exists ::env(ABC_TARGETS)]} { set targets $::env(ABC_TARGETS) }
set script_runs {}
if {[llength $kept] && [llength $script_selection]} {
  foreach module $kept {
    lappend script_runs $module [list $module "$module\$*"]
  }
} elseif {[llength $script_selection]} {
  lappend script_runs $level $script_selection
}
foreach {name selection} $script_runs {
  set target {}
  if {[dict exists $targets $name]} { set target "-D [dict get $targets $name]" }
  set script [string map [list "{D}" $target] $::env(ABC_SCRIPT)]
  set script_file $::env(STAGE_DIR)/abc_$name.script
  set handle [open $script_file w]
  puts $handle $script
  close $handle
  puts "synth: ABC runs $script on $name"
  yosys abc -script $script_file -liberty $slow_lib -constr $constr {*}$dont_use {*}$::env(ABC_ARGS) {*}$selection
}

# Map the rest for the clock period
# The script is the stock one less its buffering. Its 800 or so buffers in the
# partition only did what the fanout repair at placement does again.
if {[llength $rest_selection]} {
  set script [string map [list "{D}" "-D $::env(ABC_PERIOD_PS)"] $::env(ABC_PERIOD_SCRIPT)]
  set script_file $::env(STAGE_DIR)/abc_period.script
  set handle [open $script_file w]
  puts $handle $script
  close $handle
  puts "synth: ABC maps $rest_selection for $::env(ABC_PERIOD_PS) ps"
  yosys abc -D $::env(ABC_PERIOD_PS) -script $script_file -liberty $slow_lib -constr $constr {*}$dont_use {*}$::env(ABC_ARGS) {*}$rest_selection
}
yosys opt_clean -purge

# Flatten the kept modules into the level
if {[llength $kept]} {
  yosys setattr -mod -unset keep_hierarchy {*}$kept_selection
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
