include = "signoff/pce.limits.toml"
design = "design.json"

[files]
synth = "build/pce/synth/pce.v"
def = "build/pce/final/pce.def"
gds = "build/pce/final/pce.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "WIDE"
sdc = ["constraints/pce_wide.sdc"]

[[mode]]
name = "PREC"
sdc = ["constraints/pce_prec.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/pce_shift.sdc"]

[[mode]]
name = "CAPTURE"
sdc = ["constraints/pce_capture.sdc"]
