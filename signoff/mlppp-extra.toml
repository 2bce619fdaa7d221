# ==============================================================================
# mlppp-extra.toml  The kit's extra DRC rules on the block's GDS
# ==============================================================================

# The whole run leaves these rules out at this size, as a release does. They
# run here alone (--only drc) on one core, in over an hour.

include = ["signoff/mlppp.limits.toml", "signoff/mlppp.feed.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_axil"]]
patience = 3

[files]
synth = "build/synth/synth.v"
def = "build/place/9_eco.def"
gds = "build/place/handoff/mlppp.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[decks]
extra_rules = true
