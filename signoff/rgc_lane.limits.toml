# Regrowth canceller, lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # estimate 17,000

[limits]
ir_drop_pct = 0.3                  # lane's share at peak; with the top's 1.2, 1.875% at 1.25 x peak of the 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.3

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.324
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline fixed at RTL freeze: 1,520 x 824.04 um, the lane at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 1252000
max = 1253000
