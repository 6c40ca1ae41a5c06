# Abstract and netlist of the routed top
set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(VIEW_DB)

# Netlist without fill
write_verilog -remove_cells $::env(VIEW_FILL_CELLS) $views/rgc_top.v

# Abstract
# Each layer in use is blocked over the whole outline, so the die around the block routes past it.
# The supply taps on TopMetal2 stay the supply pins.
write_abstract_lef -bloat_occupied_layers $views/rgc_top.lef
puts "top abstract: $views/rgc_top.lef and rgc_top.v written"
