# pea_part sign-off configuration

include = "signoff/pea_part.limits.toml"
design = "designs/pea_part.json"

[files]
synth = "build/pea_part/1_synth.v"
odb = "build/pea_part/final.odb"
gds = "build/pea_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pea_part.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pea_part.sdc"]
vars = { MODE = "shift" }
