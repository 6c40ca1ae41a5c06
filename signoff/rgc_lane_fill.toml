# Lane layout with its metal fill: drc and lvs
include = "signoff/rgc_lane.limits.toml"
design = "designs/rgc_lane.json"
name = "rgc_lane-fill"

[vars]
lane_synth = "build/lane/synth/rgc_lane.v"
lane_results = "build/lane/layout/results/ihp-sg13g2/rgc_lane/eco"
lane_filled = "build/decks/fill/rgc_lane.gds"

[files]
synth = "$lane_synth"
def = "$lane_results/6_final.def"
gds = "$lane_filled"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rgc_sram_model.sv"]

# Decks
# The fill lies in the lane's own top cell, on the filler datatype, and is not in the DEF. The
# density rules are judged on the top, whose TopMetal2 covers the lane and whose area holds its
# Activ, so the lane's run leaves them out and make density-fill-lane gives its figures.
[decks]
density = false
extra_rules = false
