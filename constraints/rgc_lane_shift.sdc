# rgc_lane scan shift
set lane_period 40.0

# Test inputs
# Shift holds scan enable and test mode high, so only the chains and the clock gates' test path are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rgc_lane.sdc]
