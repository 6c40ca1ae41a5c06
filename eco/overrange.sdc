# Overrange ECO modules, synthesized on their own
# The new cells go into free sites between the base cells, with longer wires than a placement of
# their own would give, so they are built for half the core period.
create_clock -name clk -period 3.662 [get_ports -quiet clk]
set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [get_ports -quiet clk]]
set_output_delay 0.5 -clock clk [all_outputs]
