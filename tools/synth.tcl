# Synthesis of one partition, driven by the variables of tools/flow.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(NUM_CORES)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# Cells
# Every register maps to the one flop that the scan swap replaces, and tie cells come from the kit's pair.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Registers stay as written, so that equivalence and the sign-off structure checks pair them by name.
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage
report_checks -path_count 5
write_netlist $out/$top.v
