# rgc_top functional mode with the register of ds_data[41] clocked 1.5 ns late, for the crosstalk check's bad case
source [file join [file dirname [info script]] ../../constraints/rgc_top_func.sdc]

# The wire into the register's clock pin takes 1.5 ns in place of its extracted delay.
set late_clock [get_pins {ds_port_data[41]$_DFF_P_/CLK}]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_clock] -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to $late_clock 1.5
