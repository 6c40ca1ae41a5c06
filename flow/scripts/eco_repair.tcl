# Setup and hold repair on the routed layout at the slow and fast corner
define_corners slow fast
foreach corner {slow fast} {
    set name [string toupper $corner]
    foreach lib $::env(ECO_LIBS_$name) {
        read_liberty -corner $corner $lib
    }
    # Views for one kind of arrival, such as a lane's crosstalk views
    foreach {kind option} {LATE -max EARLY -min} {
        set variable ECO_LIBS_${name}_$kind
        foreach lib [expr {[info exists ::env($variable)] ? $::env($variable) : ""}] {
            read_liberty -corner $corner $option $lib
        }
    }
}
read_db $::env(ECO_DB)
# With early parasitics given, the first file of each corner times late arrivals and the second
# early ones, as the crosstalk check reads them.
if {[info exists ::env(ECO_SPEF_SLOW_EARLY)]} {
    read_spef -corner slow -max $::env(ECO_SPEF_SLOW)
    read_spef -corner slow -min $::env(ECO_SPEF_SLOW_EARLY)
    read_spef -corner fast -max $::env(ECO_SPEF_FAST)
    read_spef -corner fast -min $::env(ECO_SPEF_FAST_EARLY)
} else {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set fill_cells $::env(ECO_FILL_CELLS)

# Wire of a net as text, to tell afterwards whether the router changed it
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text {}
    set op [$decoder next]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 1 - 2 - 3 { lappend text [list $op [[$decoder getLayer] getName] [$decoder getWireType]] }
            4 { lappend text [$decoder getPoint] }
            5 { lappend text [$decoder getPoint_ext] }
            6 { lappend text [[$decoder getVia] getName] }
            7 { lappend text [[$decoder getTechVia] getName] }
            8 { lappend text [$decoder getRect] }
            11 { lappend text rule }
        }
        set op [$decoder next]
    }
    return $text
}

# Clock network
# The tree, the trunk under its rule and every cell on a clock net stay as they are, so that the
# clock arrivals, the trunk's widths and the registers' clock pins are those of the routed layout.
# Data nets under the spacing rule of flow/scripts/signal_spacing.tcl are no part of it.
proc clock_rule {net} {
    set rule [$net getNonDefaultRule]
    expr {$rule ne "NULL" && [$rule getName] ne "signal_spacing"}
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [clock_rule $net]} {
        lappend clock_nets $net
    }
}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set net [sta::sta_to_db_net $net]
            if {$net ni $clock_nets} {
                lappend clock_nets $net
            }
        }
    }
}
set clock_cells {}
set trunk_wires [dict create]
foreach net $clock_nets {
    set_dont_touch [get_nets [$net getName]]
    if {[clock_rule $net]} {
        dict set trunk_wires [$net getName] [wire_text $net]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $clock_cells [$inst getName]] < 0} {
            lappend clock_cells [$inst getName]
        }
    }
}
set_dont_touch [get_cells $clock_cells]
puts "eco: [llength $clock_nets] clock nets ([dict size $trunk_wires] under a non-default rule) and [llength $clock_cells] cells on them kept"

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
report_tns -digits 4

# Repair
# ECO_REPAIR_ARGS holds options of the layout tool's own for the hold repair.
remove_fillers
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -start_incremental
# Transition and capacitance first, against the late copies: the constraints' transition limit
# holds under the crosstalk check's parasitics too, and a stronger driver on a long net also takes
# its delay down before the setup repair looks at it.
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose {*}$::env(ECO_REPAIR_ARGS)

# New, resized and moved cells
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $before $name] master location orient status
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $inst
    }
}
set removed [expr {[dict size $before] + [llength $added] - [llength [$block getInsts]]}]
puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed, [llength $moved] moved by the repair"

# Lane input diodes
# A hold buffer in front of a lane input takes the lane pin onto a net of its own and leaves the
# pin's diode on the driver's side, where the lane's gate area no longer needs it. Each such diode
# moves to the lane pin's new net, and stays where it stands beside the pin.
set diodes_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgc_lane"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [clock_rule $net]} {
            continue
        }
        set guarded 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                set guarded 1
            }
        }
        if {$guarded} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getName] ni [lmap added_inst $added {$added_inst getName}]} {
            continue
        }
        set input [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        foreach other [[$input getNet] getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                $other disconnect
                $other connect $net
                incr diodes_moved
                break
            }
        }
    }
}
puts "eco: $diodes_moved lane input diodes moved onto the lane pins' new nets"

# Unchanged cells go back to where they stood, and are locked while the new and resized cells are
# legalized around them.
foreach inst $moved {
    lassign [dict get $before [$inst getName]] master location orient status
    $inst setOrient $orient
    $inst setLocation {*}$location
}
set changed [concat $added $resized]
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $changed || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
    }
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Nets whose pins were added, resized or moved are routed again
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $rerouted} {
            continue
        }
        if {$net in $clock_nets} {
            utl::error FLW 931 "eco: [$inst getName] on clock net [$net getName] was changed"
        }
        lappend rerouted $net
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas on the new wires
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} {
        break
    }
    repair_antennas
    detailed_route {*}$route_args
}

# Trunk after routing
# The router writes some trunk nets anew where it fixes rules around the new wires, and narrows
# them to the default width at the pins again. The level's own script after detailed routing
# takes them back to the rule's width, as in the flow.
set rewritten [lmap name [dict keys $trunk_wires] {expr {[wire_text [$block findNet $name]] eq [dict get $trunk_wires $name] ? [continue] : $name}}]
puts "eco: the router wrote [llength $rewritten] of [dict size $trunk_wires] nets under a non-default rule anew [join $rewritten {, }]"
if {$::env(ECO_POST_ROUTE_TCL) ne ""} {
    set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
    set ::all_args $route_args
    source $::env(ECO_POST_ROUTE_TCL)
}
set before_paths 0
set after_paths 0
set narrowed {}
dict for {name text} $trunk_wires {
    set count [llength [lsearch -all $text rule]]
    set now [llength [lsearch -all [wire_text [$block findNet $name]] rule]]
    incr before_paths $count
    incr after_paths $now
    if {$now < $count} {
        lappend narrowed "$name ($count to $now)"
    }
}
puts "eco: $before_paths wire paths under a non-default rule before the ECO and $after_paths after"
if {[llength $narrowed]} {
    puts "eco: fewer paths under the rule on [join $narrowed {, }]"
}

# Fill and supply
filler_placement $fill_cells
global_connect
check_placement -verbose

report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
write_db $::env(ECO_OUT)/6_1_fill.odb
puts "eco: [llength $added] cells added and [llength $resized] resized by the repair, $removed removed"
