# Placement estimates for flat timing

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out/layout $out/parasitics

# Read the views of the corner
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# Open the placed level
read_db $::env(FLAT_ODB)
source $::env(RC_TCL)

# Write its netlist
write_verilog $out/layout/final.v
puts "estimate: wrote $out/layout/final.v"

# Estimate the wires from the placement
# The estimates go through the same SPEF reader as the extracted parasitics
# later, so that both runs take one path through the timing script.
estimate_parasitics -placement -spef_file $out/parasitics/$corner.spef
puts "estimate: wrote $out/parasitics/$corner.spef"
