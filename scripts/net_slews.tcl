# Fastest transition of every net's driver in one mode, for the noise check
foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(SLEW_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SLEW_DESIGN)
read_spef $::env(SLEW_SPEF)

set clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# Drivers: cell outputs and input ports
# A driver with no transition in this mode (a tie cell, or logic that the mode's case analysis
# holds) is written as none, so that another mode can give its transition.
set out [open $::env(SLEW_OUT) w]
set drivers 0
set timed 0
proc write_slew {driver net} {
    global out drivers timed
    if {$net eq "" || $net eq "NULL"} {
        return
    }
    incr drivers
    set rise [get_property $driver slew_min_rise]
    set fall [get_property $driver slew_min_fall]
    set slew none
    if {[string is double -strict $rise] && [string is double -strict $fall] && $rise < 1e10 && $fall < 1e10
        && min($rise, $fall) > 0} {
        set slew [expr {min($rise, $fall)}]
        incr timed
    }
    puts $out "[get_full_name $net] $slew"
}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    write_slew $pin [get_nets -quiet -of_objects $pin]
}
foreach port [get_ports -filter "direction == input" *] {
    write_slew $port [get_nets -quiet [get_full_name $port]]
}
close $out
puts "net slews: $timed of $drivers drivers timed in $::env(SLEW_SDC)"
