# Data nets at double spacing
# Under the crosstalk check a net's neighbours take its coupling at twice its value for late
# arrivals and leave it out for early ones. A routed signal net at the top carried 0.122 fF/um of
# coupling against 0.067 fF/um to ground (release 2.1), so a net of 400 um behind a buf_4 at the
# slow corner loses about 40 ps to its neighbours, and one of 2,000 um over 0.25 ns. Two kinds of
# net are routed at twice the minimum spacing, which takes the coupling to the wires beside them
# on their own layer about in half (doc/flow.rst):
#   long nets, whose pins span more than SIGNAL_SPACING_UM (half perimeter)
#   nets on paths with less than SIGNAL_SPACING_SLACK ns of setup slack by the placement's
#   estimate, whose pins span more than SIGNAL_SPACING_CRITICAL_UM
# Clock nets, nets under a rule already and supply nets keep theirs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block findNonDefaultRule signal_spacing] eq "NULL"} {
    create_ndr -name signal_spacing -spacing {Metal3:TopMetal1 *2}
}

set long_span [expr {$::env(SIGNAL_SPACING_UM) * $dbu}]
set critical_span [expr {$::env(SIGNAL_SPACING_CRITICAL_UM) * $dbu}]
set critical_slack $::env(SIGNAL_SPACING_SLACK)

estimate_parasitics -placement
set long 0
set critical 0
set spaced_wire 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set boxes {}
    set driver ""
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
        continue
    }
    set x0 [set y0 1e18]
    set x1 [set y1 -1e18]
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set span [expr {$x1 - $x0 + $y1 - $y0}]
    if {$span <= $critical_span} {
        continue
    }
    if {$span > $long_span} {
        incr long
    } else {
        if {$driver eq ""} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $driver]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $critical_slack} {
            continue
        }
        incr critical
    }
    assign_ndr -ndr signal_spacing -net [$net getName]
    set spaced_wire [expr {$spaced_wire + $span / double($dbu)}]
}
puts [format "Signal spacing: %d long nets over %s um and %d nets under %s ns of setup slack over %s um under signal_spacing, %.0f um of half perimeter" \
    $long $::env(SIGNAL_SPACING_UM) $critical $critical_slack $::env(SIGNAL_SPACING_CRITICAL_UM) $spaced_wire]
