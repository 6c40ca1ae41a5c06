include = "signoff/rgc_top.limits.toml"
design = "designs/rgc_top.json"
patience = 4

[vars]
lane_views = "build/lane/views"
lane_gds = "build/lane/layout/results/ihp-sg13g2/rgc_lane/eco/6_final.gds"
top_build = "build/top"
top_results = "build/top/layout/results/ihp-sg13g2/rgc_top/eco"
stimulus = "stress"

[files]
synth = "$top_build/synth/rgc_top.v"
def = "$top_results/6_final.def"
gds = "$top_results/6_final.gds"

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/rgc_sram_model.sv"]

[[macro]]
name = "rgc_lane"
lef = "$lane_views/rgc_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/rgc_lane_slow.lib", typical = "$lane_views/rgc_lane_typ.lib", fast = "$lane_views/rgc_lane_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rgc_top_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rgc_top_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgc_top_shift.sdc"]

# Port budgets in shift mode
# The sample and residual ports keep their budgets while the chains shift.
[[timing.port]]
name = ["us_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["ds_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 3.7]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "request level into clk through u_reg_file.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "request fields held from before the request level rises; copied on the synchronized level"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge"]
reason = "acknowledge level into reg_clk through u_reg_port.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.response_rdata"]
reason = "read data held from before the acknowledge rises; loaded into reg_rdata on the synchronized acknowledge"

# Resets
# In test mode the reset synchronizers are bypassed, so the resets reach the flops through the
# bypass muxes and are driven by the tester like any other input.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester holds both resets high while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous resets, each taken in by a two-flop synchronizer of its own clock"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains 8 to 11 after global placement; the RTL ties those scan outputs low"

# Supply taps
# Five taps a rail on TopMetal2, three on the north edge and two on the south edge. Each point lies
# within the outer bus's height from the die edge, which every tap crosses whichever rail that bus
# carries.
[power]
mode = "func"
# Peak load: the workload run with the stimulus that draws the most (bins swept so that every entry
# is read and written, random full-scale upstream samples, the smallest MU shift), over its window
# of full traffic, which leaves out the start, the table clears and the drain.
workload = "test=workload +stimulus=$stimulus"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["TopMetal2", 770.0, 8.5], ["TopMetal2", 2350.0, 8.5], ["TopMetal2", 506.67, 2221.7], ["TopMetal2", 1560.0, 2221.7], ["TopMetal2", 2613.33, 2221.7]]
sources.VSS = [["TopMetal2", 810.0, 8.5], ["TopMetal2", 2390.0, 8.5], ["TopMetal2", 546.67, 2221.7], ["TopMetal2", 1600.0, 2221.7], ["TopMetal2", 2653.33, 2221.7]]

# Decks
# As a release run of a design over 10,000 cells does, this run leaves the kit's extra rules out.
# signoff/rgc_top_decks.toml runs them in a run of its own (make decks-top).
[decks]
extra_rules = false
