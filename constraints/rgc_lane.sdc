# rgc_lane constraints shared by every mode
source /opt/signoff/sdc.tcl

if {![info exists lane_period]} {
    set lane_period 7.324
}

# Core clock
create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
# The timing views are written without the driving cell, since a driver here would be counted into
# every arc of the view and the top times its own cell in front of each lane pin.
if {![info exists lane_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Transition limit
# Every net's edge stays within 1.0 ns at the slow corner, also with its coupling at twice its
# value, as the crosstalk check times late arrivals (doc/flow.rst derives the figure). The kit's
# own limit of 2.5 ns would let one weakly driven long net take a third of the period.
set_max_transition 1.0 [current_design]

# Port budgets
# Every lane port meets a register of the top across one wire, so the period is split evenly:
# each side gets half for its register, its buffers and its share of the wire. Both sides hold
# their own minimum delay at zero against the mean clock arrival.
set port_share 0.5
set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$port_share * $lane_period}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {$port_share * $lane_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
