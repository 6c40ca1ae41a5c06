# Timing view of the routed lane at one corner with its coupling at one factor
# One corner is loaded per session, and the view takes the crosstalk check's copy of the lane's
# extraction in place of the flow's. The model writer takes every clock-to-output arc from late
# arrivals, so the early view is written from the copy without coupling.
set corner $::env(VIEW_CORNER)
set view $::env(VIEW_OUT)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design rgc_lane

# Constraints without the port driver
set lane_views 1
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
read_spef $::env(VIEW_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
puts [string trim $annotation]

# Clock insertion delay
report_clock_latency -clocks clk -digits 3

# Timing view
# Source latency is zero here: the top's tree gives the lane's clock pin its arrival.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $view]] -cell_name rgc_lane $view
puts "lane crosstalk views: $view written"
