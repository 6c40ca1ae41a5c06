# Top layout with its metal fill and the filled lanes: drc with the kit's density rules, and lvs
include = "signoff/rgc_top.limits.toml"
design = "designs/rgc_top.json"
name = "rgc_top-fill"
patience = 4

[vars]
lane_views = "build/lane/views"
lane_filled = "build/decks/fill/rgc_lane.gds"
lane_report = "build/decks/fill_lane/report.json"
top_synth = "build/top/synth/rgc_top.v"
top_results = "build/top/layout/results/ihp-sg13g2/rgc_top/eco"
top_filled = "build/decks/fill/rgc_top.gds"

[files]
synth = "$top_synth"
def = "$top_results/6_final.def"
gds = "$top_filled"

# Macros
# Each lane is a black box, accepted on the drc and lvs run of the filled lane's own GDS.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rgc_sram_model.sv"]

[[macro]]
name = "rgc_lane"
lef = "$lane_views/rgc_lane.lef"
gds = "$lane_filled"
report = "$lane_report"
lib = { slow = "$lane_views/rgc_lane_slow.lib", typical = "$lane_views/rgc_lane_typ.lib", fast = "$lane_views/rgc_lane_fast.lib" }

# Decks
[decks]
density = true
extra_rules = false
