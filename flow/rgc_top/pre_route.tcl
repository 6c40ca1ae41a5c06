# Before global routing: diodes at the lane inputs, the router's capacity, corner wire estimates and spacing rules

source $::env(PROJECT_DIR)/flow/scripts/corner_rc.tcl

# Lane input buffers
# Repair drives some lane inputs of two lanes from one buffer, and the wire between the two lanes'
# pins then ran 400 um on Metal3. Sign-off counts all of it against each lane pin's gate and gives
# the diodes no credit (ratios of 208 to 275 against 200). Each lane pin on such a net gets a
# buffer of its own beside it, so that no wire below the long run joins two lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set shared {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set lane_pins [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] getName] eq "rgc_lane" && [$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $lane_pins] > 1} {
        lappend shared {*}$lane_pins
    }
}
set buffers 0
foreach iterm $shared {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    if {[$pin yMin] > $middle} {
        set y [expr {([$pin yMin] - 3 * $row_height) / double($dbu)}]
    } else {
        set y [expr {([$pin yMax] + 2 * $row_height) / double($dbu)}]
    }
    set pin_name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin_name] \
        -location [list $x $y] -buffer_name lane_input_buffer -net_name lane_input
    incr buffers
}
puts "Lane inputs: $buffers pins on nets shared by two lanes or more buffered apart"

# Lane input diodes
# The lanes' abstract gives each input pin the gate area and metal behind it, and the top's wires
# into those pins broke the antenna ratio on Metal4 and Metal5 where the repair after routing left
# them alone. So each lane input gets a diode of its own, placed in the band next to its pin. The
# clock pins get none: a diode's pin on a trunk net is reached only by a wire at the minimum width,
# and the trunk's last inverter stands within about 100 um of each clock pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgc_lane"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMin] > $middle} {
            set y [expr {[$pin yMin] - 2 * $row_height}]
        } else {
            set y [expr {[$pin yMax] + $row_height}]
        }
        set diode [odb::dbInst_create $block $diode_master "lane_diode_$diodes"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "Lane diodes: $diodes placed at lane inputs"

# Global routing capacity
# Placement keeps the flow's usual reserves, so that it spreads cells as it does in the lane. The
# router then counts more of each layer: the west margin carries the register and test ports up to
# the band between lane edges, the hub meets four lane port groups at a 0.96 um pin pitch, and over
# the master SRAMs only TopMetal1 runs north to south, between the band's supply straps.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0

# Clock and data net spacing
source $::env(PROJECT_DIR)/flow/scripts/clock_spacing.tcl
source $::env(PROJECT_DIR)/flow/scripts/signal_spacing.tcl
