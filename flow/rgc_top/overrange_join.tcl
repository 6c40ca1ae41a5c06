# Overrange ECO: the counter and the read override joined to the top's nets
# The same join runs on the synthesized netlist and on the routed layout. Every existing net is
# found by query, from the registers and ports that the RTL names. New cells and nets are named
# after their module's instance in the new RTL, so that the counter's registers keep the names
# that a synthesis of the new RTL gives them.
set block [ord::get_db_block]
set ::overrange_new_insts {}
set ::overrange_touched_nets {}

# Cells of a gate netlist as {master name {pin net ...}}
# Only cell instances are expected. A constant, an assign or a line of another kind stops the
# join, since it would be left out silently.
proc netlist_cells {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    regsub {\mendmodule\M.*$} $text {} text
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(module|input|output|wire)\M} $statement]} {
            continue
        }
        if {![regexp {^(sg13g2_\w+)\s+\\?(\S+)\s*\((.*)\)$} $statement -> master name body]} {
            error "overrange join: unread statement in $file: [string range $statement 0 80]"
        }
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s\)]*)\s*\)} $body] {
            if {$net eq "" || [regexp {'} $net]} {
                error "overrange join: $name pin $pin is open or constant in $file"
            }
            lappend pins $pin $net
        }
        lappend cells [list $master $name $pins]
    }
    return $cells
}

# Names as the database keeps them, with the brackets of a flat name escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Registers by their RTL name, which is the instance name up to the mapping suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> register]} {
        dict set registers $register $inst
    }
}

proc register_net {registers name pin} {
    if {![dict exists $registers $name]} {
        error "overrange join: no register $name"
    }
    set net [[[dict get $registers $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "overrange join: $name has nothing on $pin"
    }
    return $net
}

proc cell_net {block name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "overrange join: no cell $name"
    }
    return [[$inst findITerm $pin] getNet]
}

proc new_net {block name} {
    set name [db_name $name]
    if {[$block findNet $name] ne "NULL"} {
        error "overrange join: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

proc touch {net} {
    if {$net ni $::overrange_touched_nets} {
        lappend ::overrange_touched_nets $net
    }
}

# One module's cells, made under the instance prefix; ports maps each port bit to a net.
proc join_module {block file prefix ports} {
    foreach cell [netlist_cells $file] {
        lassign $cell master_name name pins
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "overrange join: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master [db_name "$prefix.$name"]]
        lappend ::overrange_new_insts $inst
        foreach {pin net_name} $pins {
            if {[dict exists $ports $net_name]} {
                set net [dict get $ports $net_name]
            } else {
                set net [$block findNet [db_name "$prefix.$net_name"]]
                if {$net eq "NULL"} {
                    set net [new_net $block "$prefix.$net_name"]
                }
            }
            [$inst findITerm $pin] connect $net
            touch $net
        }
    }
}

# Clock, reset and scan enable
# The counter takes the clock and reset of the res_valid port register and the scan enable of the
# register file's clock gate. On a layout these are leaves of their trees, and the layout ECO moves
# each new pin to the leaf of its nearest register afterwards.
set clock_net [register_net $registers res_valid CLK]
set reset_net [register_net $registers res_valid RESET_B]
set scan_enable_net [cell_net $block u_reg_file.u_register_gate.u_cell SCE]

# Counter
# It reads the res_ port registers' outputs, as the port does.
set ports [dict create clk $clock_net rst_n $reset_net scan_en $scan_enable_net]
dict set ports res_valid [register_net $registers res_valid Q]
for {set bit 0} {$bit < 112} {incr bit} {
    dict set ports "res_data\[$bit\]" [register_net $registers "res_data\[$bit\]" Q]
}
set count_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
    set net [new_net $block "u_overrange.count\[$bit\]"]
    dict set ports "count\[$bit\]" $net
    lappend count_nets $net
}
join_module $block $::env(OVERRANGE_COUNTER_NETLIST) u_overrange $ports

# Read override
# It stands between the read data flops and the logic that drove them, which becomes its read_in.
set ports [dict create access_write [register_net $registers u_reg_file.access_write Q]]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set ports "access_addr\[$bit\]" [register_net $registers "u_reg_file.access_addr\[$bit\]" Q]
}
set read_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    dict set ports "overrange\[$bit\]" [lindex $count_nets $bit]
    set flop [dict get $registers "u_reg_file.response_rdata\[$bit\]"]
    set data_pin [$flop findITerm D]
    set old_net [$data_pin getNet]
    dict set ports "read_in\[$bit\]" $old_net
    dict set ports "read_out\[$bit\]" [new_net $block "u_overrange_read.read_out\[$bit\]"]
    lappend read_flops $data_pin $old_net
}
join_module $block $::env(OVERRANGE_READ_NETLIST) u_overrange_read $ports
for {set bit 0} {$bit < 32} {incr bit} {
    set data_pin [lindex $read_flops [expr {2 * $bit}]]
    $data_pin disconnect
    $data_pin connect [dict get $ports "read_out\[$bit\]"]
    touch [lindex $read_flops [expr {2 * $bit + 1}]]
}

puts "overrange join: [llength $::overrange_new_insts] cells added, [llength $::overrange_touched_nets] nets made or joined"
