# Abstract and netlist of the routed lane
set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(VIEW_DB)

# Netlist without fill
write_verilog -remove_cells $::env(VIEW_FILL_CELLS) $views/rgc_lane.v

# Abstract
# Each layer in use is blocked over the whole outline, so the top routes over the lane on TopMetal2
# alone. The TopMetal1 straps stay the supply pins.
write_abstract_lef -bloat_occupied_layers $views/rgc_lane.lef
puts "lane abstract: $views/rgc_lane.lef and rgc_lane.v written"
