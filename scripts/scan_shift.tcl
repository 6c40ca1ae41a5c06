# Scan chains traced through a final netlist, for the shift simulation
set out_dir $::env(SCAN_OUT)
file mkdir $out_dir

foreach lib $::env(SCAN_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(SCAN_TOP)

set buffer_cells {sg13g2_buf_* sg13g2_dlygate* sg13g2_dlyb*}
set inverter_cells {sg13g2_inv_*}
set faults 0

proc fault {text} {
    incr ::faults
    puts "FAIL $text"
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc output_pin {inst} {
    set found {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            lappend found $pin
        }
    }
    return $found
}

# Scan inputs and scan_out ports reached from one driver pin, as {pin inverted} pairs
# Repair may have put buffers, delay cells and inverters between a flop's Q and the next SCD.
proc scan_loads {driver} {
    set targets {}
    set queue [list [list $driver 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry from inverted
        set pins [$from connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {$pin eq $from || [dict exists $seen $pin]} {
                continue
            }
            dict set seen $pin 1
            if {[$pin is_top_level_port]} {
                set port [get_ports [get_full_name $pin]]
                if {[get_property $port direction] eq "output" && [string match {scan_out\[*\]} [get_full_name $pin]]} {
                    lappend targets [list $pin $inverted]
                }
                continue
            }
            if {![$pin is_leaf] || ![$pin is_load]} {
                continue
            }
            set inst [$pin instance]
            set cell [get_property $inst ref_name]
            if {[$pin port_name] eq "SCD"} {
                lappend targets [list $pin $inverted]
            } elseif {[$pin port_name] eq "A" && [matches $cell $::buffer_cells]} {
                lappend queue [list [output_pin $inst] $inverted]
            } elseif {[$pin port_name] eq "A" && [matches $cell $::inverter_cells]} {
                lappend queue [list [output_pin $inst] [expr {!$inverted}]]
            }
        }
        $pins finish
    }
    return $targets
}

# Every scan flop of the design, and every register without a scan input
set scan_flops [dict create]
foreach pin [get_pins -hierarchical */SCD] {
    dict set scan_flops [get_full_name [$pin instance]] 0
}
set plain {}
foreach inst [all_registers -cells -edge_triggered] {
    if {[get_property [get_lib_cells -of_objects $inst] is_memory]} {
        continue
    }
    if {![dict exists $scan_flops [get_full_name $inst]]} {
        lappend plain "[get_full_name $inst] ([get_property $inst ref_name])"
    }
}
if {[llength $plain]} {
    fault "[llength $plain] registers have no scan input, such as [join [lrange $plain 0 4] {, }]"
}

# Chains
set chain_count [llength [get_ports -quiet {scan_in[*]}]]
if {!$chain_count} {
    fault "no scan_in port"
}
set lengths {}
set inversions {}
set listing [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set driver [sta::find_pin "scan_in\[$chain\]"]
    set inverted 0
    set flops {}
    set end ""
    while {1} {
        set targets [scan_loads $driver]
        if {[llength $targets] != 1} {
            set names [lmap target $targets {get_full_name [lindex $target 0]}]
            fault "chain $chain: after [llength $flops] flops, [get_full_name $driver] reaches [llength $targets] scan inputs ([join [lrange $names 0 3] {, }])"
            break
        }
        lassign [lindex $targets 0] pin flip
        set inverted [expr {$inverted ^ $flip}]
        if {[$pin is_top_level_port]} {
            set end [get_full_name $pin]
            break
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            fault "chain $chain: $name is reached a second time"
            break
        }
        dict set scan_flops $name [expr {$chain + 1}]
        lappend flops $name
        set driver [sta::find_pin "$name/Q"]
        if {$driver eq "NULL"} {
            fault "chain $chain: $name has no Q pin"
            break
        }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        fault "chain $chain: ends at $end"
    }
    puts [format "chain %2d: %4d flops, scan_in\[%d\] to %s, %s, first %s, last %s" $chain [llength $flops] $chain \
        [expr {$end eq "" ? "nowhere" : $end}] [expr {$inverted ? "inverted" : "not inverted"}] \
        [lindex $flops 0] [lindex $flops end]]
    puts $listing "chain $chain [llength $flops] [expr {$end eq "" ? "-" : $end}] $inverted"
    foreach flop $flops {
        puts $listing "  $flop"
    }
    lappend lengths [llength $flops]
    lappend inversions $inverted
}
close $listing

# Flops on no chain
set missed [lmap {name chain} $scan_flops {expr {$chain ? [continue] : $name}}]
if {[llength $missed]} {
    fault "[llength $missed] of [dict size $scan_flops] scan flops are on no chain, such as [join [lrange $missed 0 4] {, }]"
}
puts "scan chains: $chain_count chains, [tcl::mathop::+ 0 {*}$lengths] of [dict size $scan_flops] scan flops"

# Chain table for the testbench
set table [open $out_dir/chains.svh w]
puts $table "localparam int CHAINS = $chain_count;"
puts $table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $table

if {$faults} {
    puts "scan chains: $faults faults"
    exit 1
}
