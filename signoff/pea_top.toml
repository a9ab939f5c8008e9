# pea_top sign-off configuration

include = "signoff/pea_top.limits.toml"
design = "design.json"

[files]
synth = "build/pea_top/1_synth.v"
odb = "build/pea_top/final.odb"
gds = "build/pea_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "pea_part"
lef = "build/pea_part/pea_part.lef"
gds = "build/pea_part/final.gds"
lib = { slow = "build/pea_part/pea_part_slow.lib", typical = "build/pea_part/pea_part_typ.lib", fast = "build/pea_part/pea_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pea_top.sdc"]
vars = { PEA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pea_top.sdc"]
vars = { PEA_MODE = "shift" }

# Scan ports in the functional mode, where the limits give no budget: they
# carry no function there, and get the registered ports' half period.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.255]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.255]
