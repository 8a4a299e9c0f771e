include = "signoff/dcc_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/dcc_chip/1_synth.v"
odb = "build/flow/dcc_chip/6_final.odb"
gds = "build/flow/dcc_chip/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dcc_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_chip.shift.sdc"]
