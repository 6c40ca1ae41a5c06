# Regrowth canceller, top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # top's own logic, lanes as hardened blocks; estimate 16,000

[limits]
ir_drop_pct = 1.2                  # top's share at peak; with the lane's 0.3, 1.875% at 1.25 x peak of the 2%

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.3                 # crossings and asynchronous inputs within one core period

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.324                  # 546.13 Msps / 4
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["us_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["ds_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_residuals_per_clock"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_updates_per_clock"
min = 1.0

# Outline fixed at RTL freeze: 3,160 x 2,230.2 um, the die that four lanes, the band at 52%
# starting utilization, 40 um channels and 40 um margins give.
[[goal]]
figure = "die_area_um2"
min = 7047000
max = 7048000
