# Parasitics of a routed layout with every coupling capacitance kept, and its netlist with the
# antenna diodes, whose pins the extraction names
read_db $::env(COUPLING_DB)
extract_parasitics -ext_model_file $::env(COUPLING_RULES) -coupling_threshold 0
write_spef $::env(COUPLING_SPEF)
write_verilog -remove_cells $::env(COUPLING_FILL_CELLS) $::env(COUPLING_NETLIST)
