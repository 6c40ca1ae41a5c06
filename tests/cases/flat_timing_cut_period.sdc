# rgc_top functional mode with the core period cut to 5 ns, which flat timing must fail
set core_period 5.0
set register_period 20.0

# Test inputs
# Scan is off in mission mode, so the shift paths through the scan flops' SI pins are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. .. constraints rgc_top.sdc]
