# Scan stitching

source [file dirname [info script]]/open.tcl

# Chains are not stitched yet: pass the placed database on
save_stage
