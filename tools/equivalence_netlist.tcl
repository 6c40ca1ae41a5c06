# Netlist of a layout for the equivalence check, without the scan outputs
# The chains end on these ports, which the RTL ties low.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match $::env(SCAN_OUT_PATTERN) [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(CHECK_NETLIST)
