# Lane layout against the kit's full DRC deck, extra rules included
include = "signoff/rgc_lane.limits.toml"
design = "designs/rgc_lane.json"
name = "rgc_lane-decks"
patience = 3

[vars]
lane_synth = "build/lane/synth/rgc_lane.v"
lane_results = "build/lane/layout/results/ihp-sg13g2/rgc_lane/eco"

[files]
synth = "$lane_synth"
def = "$lane_results/6_final.def"
gds = "$lane_results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rgc_sram_model.sv"]

# Decks
# The main configuration leaves the extra rules out, as sign-off does at a release of over 10,000
# cells. This run takes them in, on one core.
[decks]
extra_rules = true
