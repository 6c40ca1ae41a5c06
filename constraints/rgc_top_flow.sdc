# rgc_top layout flow, all modes at once
set core_period 7.324
set register_period 20.0

source [file join [file dirname [info script]] rgc_top.sdc]

# Test mode
# test_mode and scan_en stay free, so that the shift paths get hold repair and the resets' paths
# through the synchronizer bypass get repair too. test_mode itself is static: its paths into the
# reset pins of both domains are left out here, and every sign-off mode holds it constant.
set_false_path -from [get_ports test_mode]

# Scan enable into reg_clk
# scan_en is timed on clk, and the clocks share no edges, so its paths into the reg_clk flops
# and clock gates are left out here. Every sign-off mode holds scan_en constant.
set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]

# Reset bypass
# As in shift mode, each reset reaches its domain's reset pins through the bypass around its
# synchronizer, bounded like the synchronizer's own path.
set_max_delay 7.3 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Reset bypass into the lanes
# Each lane's view checks its rst_n pin against the lane's clock pin, which credits the lane's own
# clock latency (1.42 ns at the slow corner, the view's max_clock_tree_path) against the path, so
# the top's part looked 1.4 ns shorter than it is flat. The bound to the lane pins is taken down
# by that latency, and by 0.2 ns more for the flow's extraction against sign-off's, so that repair
# sizes the path for its real budget.
set_max_delay 5.7 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_lane*/rst_n}]
