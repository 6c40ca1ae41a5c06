include = "signoff/rgc_lane.limits.toml"
design = "designs/rgc_lane.json"

[vars]
lane_synth = "build/lane/synth/rgc_lane.v"
lane_results = "build/lane/layout/results/ihp-sg13g2/rgc_lane/eco"
stimulus = "stress"

[files]
synth = "$lane_synth"
def = "$lane_results/6_final.def"
gds = "$lane_results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rgc_sram_model.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rgc_lane_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rgc_lane_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgc_lane_shift.sdc"]

# Port budgets
# Every lane port meets a register of the top across one wire, so each side takes half the period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into two chains after global placement; the RTL ties scan_out low"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer or other logic that test mode bypasses; the pin keeps the lane's test ports equal to the top's"

# Peak load, as at the top: the workload run with the stimulus that draws the most, over its window
# of full traffic
[power]
workload = "test=workload +stimulus=$stimulus"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Decks
# A release run of a design over 10,000 cells leaves the kit's extra rules out, and this run does
# the same. signoff/rgc_lane_decks.toml runs them in a run of its own (make decks-lane).
[decks]
extra_rules = false

# The lane's own bench, which drives its ports apart from the top: valids in reset and in BIST,
# and table loads while mbist_start is still high. The reset run starts from random flop values.
[[extra_bench]]
top = "rgc_lane_tb"
files = ["model/rgc_model.sv", "tb/rgc_lane_tb.sv"]
plusargs = ["+test=traffic", "+test=reset +verilator+rand+reset+2", "+test=bist"]
