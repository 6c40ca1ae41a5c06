# rgc_top constraints shared by every mode
source /opt/signoff/sdc.tcl

if {![info exists core_period]} {
    set core_period 7.324
}
if {![info exists register_period]} {
    set register_period 20.0
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
# The timing views are written without the driving cell, since a driver here would be counted into
# every arc of the view.
if {![info exists top_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Transition limit
# Every net's edge stays within 1.0 ns at the slow corner, also with its coupling at twice its
# value, as the crosstalk check times late arrivals (doc/flow.rst derives the figure). The kit's
# own limit of 2.5 ns would let one weakly driven long net take a third of the period.
set_max_transition 1.0 [current_design]

# Sample ports
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.3 [get_ports {ds_valid ds_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {ds_valid ds_data[*]}]
set_input_delay {*}$core_outside -max 2.9 [get_ports {us_valid us_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {us_valid us_data[*]}]
set_output_delay {*}$core_outside -max 3.7 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data[*]}]

# Register port
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 9.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 9.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Test ports
# Chains 0 to 10 shift on clk and chain 11 on reg_clk, so each scan port takes its own chain's clock.
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$register_outside -max [expr {0.25 * $register_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$register_outside -max [expr {0.25 * $register_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[11]}]

# Register port crossings
# The request level crosses into clk through a two-flop synchronizer, and the clk registers that
# copy the held request fields load only once that synchronizer has seen the level, a cycle or more
# after the fields settled. The acknowledge returns to reg_clk the same way, and reg_rdata's register
# loads the held read data only on the synchronized acknowledge. No other path between the clocks
# is expected, so any other one stays timed on the clocks' own edges.
set request_level [get_pins {u_reg_file.u_request_sync.meta*/D}]
set request_fields [get_pins {u_reg_file.access_write*/D u_reg_file.access_addr*/D u_reg_file.access_wdata*/D}]
set acknowledge_level [get_pins {u_reg_port.u_acknowledge_sync.meta*/D}]
set response_fields [get_pins {u_reg_port.reg_rdata*/D}]

# request level, within one core period of the synchronizer
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_level
# request level, no hold check on the asynchronous edge
set_false_path -hold -from [get_clocks reg_clk] -to $request_level
# held request fields, settled before the synchronized level takes them
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_fields
# held request fields, no hold check since they stay put
set_false_path -hold -from [get_clocks reg_clk] -to $request_fields
# acknowledge level, within one core period of the synchronizer
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_level
# acknowledge level, no hold check on the asynchronous edge
set_false_path -hold -from [get_clocks clk] -to $acknowledge_level
# held read data, settled before the synchronized acknowledge takes it
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk] -to $response_fields
# held read data, no hold check since it stays put
set_false_path -hold -from [get_clocks clk] -to $response_fields

# Asynchronous resets
# Each reset asserts asynchronously and reaches its domain through the first flop of its own reset
# synchronizer. A zero input delay on each reset's own clock gives that path a start.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$register_outside 0.0 [get_ports reg_rst_n]
set core_reset_first [get_pins {u_core_reset.meta*/D}]
set port_reset_first [get_pins {u_port_reset.meta*/D}]

# core reset into its synchronizer, within one core period
set_max_delay 7.3 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
# core reset, no hold check on the asynchronous edge
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first
# register port reset into its synchronizer, within one core period
set_max_delay 7.3 -ignore_clock_latency -from [get_ports reg_rst_n] -to $port_reset_first
# register port reset, no hold check on the asynchronous edge
set_false_path -hold -from [get_ports reg_rst_n] -to $port_reset_first
