# rgc_top scan shift, both clocks from the tester at 25 MHz
set core_period 40.0
set register_period 40.0

# Test inputs
# Shift holds scan enable and test mode high, so only the chains and the clock gates' test path are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rgc_top.sdc]

# Reset bypass
# In test mode each reset also reaches its domain's reset pins through the bypass around its
# synchronizer. Those paths are as asynchronous as the synchronizer's own, and are bounded alike.

# both resets through the bypass, within one core period
set_max_delay 7.3 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# both resets through the bypass, no hold check on the asynchronous edge
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
