# Top layout against the kit's full DRC deck, extra rules included
include = "signoff/rgc_top.limits.toml"
design = "designs/rgc_top.json"
name = "rgc_top-decks"
patience = 4

[vars]
lane_views = "build/lane/views"
lane_gds = "build/lane/layout/results/ihp-sg13g2/rgc_lane/eco/6_final.gds"
lane_report = "build/signoff/rgc_lane/report.json"
top_synth = "build/top/synth/rgc_top.v"
top_results = "build/top/layout/results/ihp-sg13g2/rgc_top/eco"

[files]
synth = "$top_synth"
def = "$top_results/6_final.def"
gds = "$top_results/6_final.gds"

# Macros
# Each lane is a black box here, accepted on the lane's own sign-off run of the same GDS. The lane's
# extra rules are judged by its own run of this kind.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rgc_sram_model.sv"]

[[macro]]
name = "rgc_lane"
lef = "$lane_views/rgc_lane.lef"
gds = "$lane_gds"
report = "$lane_report"
lib = { slow = "$lane_views/rgc_lane_slow.lib", typical = "$lane_views/rgc_lane_typ.lib", fast = "$lane_views/rgc_lane_fast.lib" }

# Decks
[decks]
extra_rules = true
