# Extraction of a routed database, as sign-off extracts it
# Reads STAGE_IN and writes the nominal SPEF to STAGE_OUT. Run in a session
# of its own: extraction rewrites the routed wires of its session, after
# which detailed_route stops (DRT-1010).

read_db $::env(STAGE_IN)

# The database holds the estimates' via resistance, so the cuts get the
# technology LEF's values first
set handle [open $::env(TECH_LEF)]
set layer_name ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line found layer_name]} { set type ""; continue }
  regexp {^\s*TYPE\s+(\w+)} $line found type
  if {$layer_name ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line found ohms]} {
    [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
  }
  if {[regexp {^\s*END\s+(\S+)} $line found ended] && $ended eq $layer_name} { set layer_name "" }
}
close $handle
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT)
