include = "signoff/noise_mitigation.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/noise_mitigation.v"
def = "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/noise_mitigation/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
