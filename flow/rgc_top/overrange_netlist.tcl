# Overrange ECO on the synthesized top: the join alone, for the netlist that the layout is compared with
foreach lib $::env(JOIN_LIBS) {
    read_liberty $lib
}
foreach lef $::env(JOIN_LEFS) {
    read_lef $lef
}
read_verilog $::env(JOIN_NETLIST)
link_design rgc_top

source [file join [file dirname [info script]] overrange_join.tcl]

write_verilog $::env(JOIN_OUT)
