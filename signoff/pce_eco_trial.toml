# Trial metal-only change, not released

# The layout that make metal-eco writes into build/eco_trial, and the copy of
# its base that the stage read there. Run the frozen, routing, drc and lvs
# checks alone, each with an --out of its own; -D eco=FOLDER points them at
# another run of the stage.
include = ["signoff/pce.limits.toml"]
name = "pce-eco-trial"
design = "design.json"

[vars]
eco = "build/eco_trial"

[files]
def = "$eco/pce.def"
gds = "$eco/pce.gds"

[frozen]
start = "$eco/base.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: cells, fill, places, pins and outline stay as the base has them"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
