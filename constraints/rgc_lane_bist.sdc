# rgc_lane memory BIST at core rate
set lane_period 7.324

# Test inputs
# BIST runs with scan off, so the shift paths through the scan flops' SI pins are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rgc_lane.sdc]
