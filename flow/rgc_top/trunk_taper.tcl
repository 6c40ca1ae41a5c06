# Clock trunk at the rule's width down to its pins

# The router narrows a wire under a non-default rule to the default width where it enters a pin.
# On the trunk those tapers carry the whole clock current, so each tapered path is given the trunk
# rule again wherever the wider wire breaks no rule. A first round takes up the signal nets that
# the wider trunk meets and has the router route them again around it; the later rounds only
# widen, and leave tapered the paths that the router's check finds at fault.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Data nets under the spacing rule of flow/scripts/signal_spacing.tcl keep the router's wires.
set trunk [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"
    || [[$net getNonDefaultRule] getName] eq "signal_spacing" ? [continue] : $net}}]
set report $::env(REPORTS_DIR)/5_route_trunk_drc.rpt

# The net's wire as a list of decoded steps. The step codes are the decoder's: 0 path, 1 junction,
# 2 short, 3 virtual wire, 4 point, 5 extended point, 6 via, 7 technology via, 8 rectangle,
# 9 instance pin, 10 port, 11 layer rule.
proc wire_steps {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set steps {}
    set op [$decoder next]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
        set step [list $op]
        switch $op {
            0 { lappend step [$decoder getLayer] [$decoder getWireType] -1 }
            1 - 2 - 3 { lappend step [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue] }
            4 { lappend step [$decoder getPoint] [$decoder getJunctionId] }
            5 { lappend step [$decoder getPoint_ext] [$decoder getJunctionId] }
            6 { lappend step [$decoder getVia] [$decoder getJunctionId] }
            7 { lappend step [$decoder getTechVia] [$decoder getJunctionId] }
            8 { lappend step [$decoder getRect] }
            9 { lappend step [$decoder getITerm] }
            10 { lappend step [$decoder getBTerm] }
            11 { lappend step [$decoder getRule] }
        }
        lappend steps $step
        set op [$decoder next]
    }
    return $steps
}

# Writes the net's wire again from its steps, every tapered path under the rule unless it lies
# within one of the boxes kept, and returns how many paths were widened and how many kept.
proc write_steps {net steps kept} {
    set rule [$net getNonDefaultRule]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    set widened 0
    set tapered 0
    set count [llength $steps]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $steps $i] op first second third
        switch $op {
            0 - 1 - 2 - 3 {
                set layer_rule "NULL"
                if {[lindex $steps [expr {$i + 1}] 0] == 11} {
                    set layer_rule [lindex $steps [expr {$i + 1}] 1]
                    incr i
                } elseif {[$rule getLayerRule $first] ne "NULL"} {
                    set points {}
                    for {set j [expr {$i + 1}]} {$j < $count && [lindex $steps $j 0] ni {0 1 2 3}} {incr j} {
                        if {[lindex $steps $j 0] in {4 5}} {
                            lappend points [lrange [lindex $steps $j 1] 0 1]
                        }
                    }
                    set near 0
                    foreach box $kept {
                        lassign $box x1 y1 x2 y2
                        foreach point $points {
                            lassign $point x y
                            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                                set near 1
                            }
                        }
                    }
                    if {$near} {
                        incr tapered
                    } else {
                        set layer_rule [$rule getLayerRule $first]
                        incr widened
                    }
                }
                set path_args [list $second]
                if {$layer_rule ne "NULL"} {
                    lappend path_args $layer_rule
                }
                set from [expr {$third >= 0 ? [dict get $junctions $third] : -1}]
                switch $op {
                    0 { $encoder newPath $first {*}$path_args }
                    1 { $encoder newPath $from {*}$path_args }
                    2 { $encoder newPathShort $from $first {*}$path_args }
                    3 { $encoder newPathVirtualWire $from $first {*}$path_args }
                }
            }
            4 - 5 { dict set junctions $second [$encoder addPoint {*}$first] }
            6 { dict set junctions $second [$encoder addVia $first] }
            7 { dict set junctions $second [$encoder addTechVia $first] }
            8 { $encoder addRect {*}$first }
            9 { $encoder addITerm $first }
            10 { $encoder addBTerm $first }
        }
    }
    $encoder end
    return [list $widened $tapered]
}

# The router's check of the whole layout: the boxes of its violations, grown by 0.5 um, and the
# nets other than the trunk that they name
proc check_faults {report dbu trunk} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set text [read $file]
    close $file
    set boxes {}
    set margin 0.5
    foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
            expr {round($value * $dbu)}
        }]
    }
    set names [lmap net $trunk {$net getName}]
    set others {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        set name [string map {\\ {}} $name]
        if {$name ni $names && $name ni $others} {
            lappend others $name
        }
    }
    return [list $boxes $others]
}

# Round with the router
# The other nets that the wider trunk meets are taken up and routed again around it.
set widened 0
foreach net $trunk {
    incr widened [lindex [write_steps $net [wire_steps $net] {}] 0]
}
lassign [check_faults $report $dbu $trunk] faults others
puts "Clock trunk: $widened tapered paths on [llength $trunk] nets given the rule, [llength $faults] violations"
if {[llength $faults]} {
    foreach name $others {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Clock trunk: [llength $others] other nets routed again: [join $others {, }]"
    detailed_route {*}$::all_args -first_nets [lmap net $trunk {$net getName}]
}

# Rounds that only widen
set routed [dict create]
foreach net $trunk {
    dict set routed $net [wire_steps $net]
}
set kept {}
for {set round 1} {$round <= 5} {incr round} {
    set widened 0
    set tapered 0
    dict for {net steps} $routed {
        lassign [write_steps $net $steps $kept] net_widened net_tapered
        incr widened $net_widened
        incr tapered $net_tapered
    }
    set faults [lindex [check_faults $report $dbu $trunk] 0]
    puts "Clock trunk: round $round, $widened tapered paths given the rule, $tapered left, [llength $faults] violations"
    if {![llength $faults]} {
        break
    }
    lappend kept {*}$faults
}

# The router's own wires stand where the rounds did not settle
if {[llength $faults]} {
    dict for {net steps} $routed {
        write_steps $net $steps {{-2147483648 -2147483648 2147483647 2147483647}}
    }
    puts "Clock trunk: the router's tapers kept, since widening left [llength $faults] violations"
}
