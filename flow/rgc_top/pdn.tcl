# Top power grid: TopMetal2 straps over the lanes' TopMetal1 straps, buses and taps in the north and
# south margins, the band's own rails and straps, and a macro grid for the master SRAMs

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Supply nets
# The SRAMs' periphery and array supplies both take VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lane straps
# Every TopMetal1 supply strap of every lane, as {net x1 x2 overhang} in die coordinates, where
# overhang is how far the TopMetal2 strap above it reaches past it on each side. Lanes above and
# below the band share their x positions, so each strap runs the whole height of the die. Each
# lane's whole current reaches it along the straps from both margins. The TopMetal2 straps over the
# lanes are 20 um wide: the top's share of the drop allows 16 um, and TopMetal2's global density
# stays near 53%, which leaves the chip's own TopMetal2 room (floorplan document). The pair in the
# channel between lanes, fed straight from the north taps above it, is 10 um wide, so that it draws
# no more of the hub's current along the hub's top rows than the lane straps beside it. Those in the
# west and east margins are 10 um.
set lane_overhang 8.0
set gap_overhang 3.0
set lane_straps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgc_lane"} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "TopMetal1"} continue
            set strap [list $net [um [$rect xMin]] [um [$rect xMax]] $lane_overhang]
            if {$strap ni $lane_straps} {
                lappend lane_straps $strap
            }
        }
    }
}
if {![llength $lane_straps]} {
    utl::error FLW 911 "no TopMetal1 supply straps found on the lanes"
}

# Gap straps
# The west and east margins and the channel between lanes get a VDD and VSS pair of their own, so
# that the ends of the band and the middle of the hub lie close to a strap of each net.
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rgc_lane"} {
        lappend covered [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
    }
}
set covered [lsort -unique -real -index 0 $covered]
set gap_start [um [$die xMin]]
foreach span [concat $covered [list [list [um [$die xMax]] [um [$die xMax]]]]] {
    lassign $span x1 x2
    if {$x1 - $gap_start >= 30.0} {
        set centre [expr {($gap_start + $x1) / 2}]
        if {$gap_start > [um [$die xMin]] && $x1 < [um [$die xMax]]} {
            lappend lane_straps [list VDD [expr {$centre - 12.5}] [expr {$centre - 8.5}] $gap_overhang]
            lappend lane_straps [list VSS [expr {$centre + 8.5}] [expr {$centre + 12.5}] $gap_overhang]
        } else {
            lappend lane_straps [list VDD [expr {$centre - 10.0}] [expr {$centre - 6.0}] 3.0]
            lappend lane_straps [list VSS [expr {$centre + 6.0}] [expr {$centre + 10.0}] 3.0]
        }
    }
    set gap_start [expr {max($gap_start, $x2)}]
}
set lane_straps [lsort -real -index 1 $lane_straps]
puts "Power grid: [llength $lane_straps] straps, [join [lmap s $lane_straps {format {%s %.2f} {*}[lrange $s 0 1]}] {, }]"

set band_strap_width 4.0

# Band feeds
# In the band the Metal1 rails are fed only where a TopMetal1 strap crosses them. With one strap
# of each net every 78 um a rail segment carried the current of up to 42 um of the densest logic
# in the hub (81.5% of the derated limit), and feeds at half that pitch still left 77 to 100% near
# the die centre. So feed straps go between the lane straps: every 16 um of each net over the span
# of the lanes' port groups, where the hub's logic is densest, every 20 um elsewhere in the hub and
# every 40 um elsewhere in the band. They are 2.4 um wide, so that their via stacks close
# fewer Metal2 to Metal4 tracks at each rail, while their TopVia1 still takes the two cuts that the
# LEF's MINIMUMCUT asks of a Metal5 pad over 1.4 um wide. They keep 4 um from the edge of every
# other strap: closer than about 3.5 um the grid generator leaves a strap out without a message.
# They have no TopMetal2 above them. The TopMetal1 straps along the band's rails take their place
# and join their via stacks to the TopMetal2 straps (see below).
set feed_width 2.4
set feed_space 4.0
set band_low [um [$core yMin]]
set band_high [um [$core yMax]]
set srams {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "rgc_lane"} {
        if {[um [$box yMax]] <= [um [$die dy]] / 2} {
            set band_low [expr {max($band_low, [um [$box yMax]])}]
        } else {
            set band_high [expr {min($band_high, [um [$box yMin]])}]
        }
    } elseif {[[$inst getMaster] isBlock]} {
        lappend srams [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
if {[llength $srams] != 4} {
    utl::error FLW 914 "found [llength $srams] master SRAMs, not 4"
}

# The lanes' port groups face each other across the band next to the die centre, and the hub's
# densest logic lies between them.
set ports_low [um [$die xMax]]
set ports_high [um [$die xMin]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgc_lane"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            set ports_low [expr {min($ports_low, [um [$rect xMin]])}]
            set ports_high [expr {max($ports_high, [um [$rect xMax]])}]
        }
    }
}
if {$ports_low >= $ports_high} {
    utl::error FLW 915 "no signal pins found on the lanes"
}

# The hub lies between the two SRAM pairs.
set hub_low [tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 2 }]]
set hub_high [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 0 }]]
set hub_low [tcl::mathfunc::max $hub_low {*}[lmap sram $srams { expr {[lindex $sram 2] < [um [$die dx]] / 2 ? [lindex $sram 2] : 0} }]]
set hub_high [tcl::mathfunc::min $hub_high {*}[lmap sram $srams { expr {[lindex $sram 0] > [um [$die dx]] / 2 ? [lindex $sram 0] : [um [$die dx]]} }]]

set occupied [lmap strap $lane_straps { list [expr {([lindex $strap 1] + [lindex $strap 2]) / 2}] [expr {([lindex $strap 2] - [lindex $strap 1]) / 2}] }]
set feeds {}
foreach net {VDD VSS} {
    set own [lsort -real [lmap strap $lane_straps { if {[lindex $strap 0] ne $net} continue; expr {([lindex $strap 1] + [lindex $strap 2]) / 2} }]]
    foreach left [lrange $own 0 end-1] right [lrange $own 1 end] {
        set middle [expr {($left + $right) / 2}]
        if {$middle > $ports_low && $middle < $ports_high} {
            set target 16.0
        } elseif {$middle > $hub_low && $middle < $hub_high} {
            set target 20.0
        } else {
            set target 40.0
        }
        set count [expr {int(ceil(($right - $left) / $target)) - 1}]
        for {set index 1} {$index <= $count} {incr index} {
            # tried outward from the ideal place, on a 0.5 um grid that keeps the edges on the
            # manufacturing grid
            set ideal [expr {round(2 * ($left + $index * ($right - $left) / ($count + 1))) / 2.0}]
            for {set step 0} {$step <= 40} {incr step} {
                set centre [expr {$ideal + ($step % 2 ? 0.5 : -0.5) * (($step + 1) / 2)}]
                set clear 1
                foreach other $occupied {
                    lassign $other other_centre other_half
                    if {abs($centre - $other_centre) < $other_half + $feed_width / 2 + $feed_space} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    lappend feeds [list $net $centre]
                    lappend occupied [list $centre [expr {$feed_width / 2}]]
                    break
                }
            }
        }
    }
}
puts "Power grid: [llength $feeds] band feed straps, hub from [format {%.2f to %.2f} $hub_low $hub_high] um,\
    port groups from [format {%.2f to %.2f} $ports_low $ports_high] um"

# Band straps
# Between the master SRAM pairs the band's rows carry the grid's sideways current as well as their
# own cells'. The TopMetal2 straps' potentials in the middle of the die differ along its width (VDD
# by 0.8 mV at peak over 440 um of the hub, on the second placement of run grid-r2), and the rows
# join them. The drop analysis joins the rail nodes under each cell's supply pin through the cell,
# so a row of wide cells conducts better than its rail does, and the short rail pieces between
# cells carried up to 96.0% of the derated limit even with a 2 um Metal5 tie on every rail (same
# run). So TopMetal1 runs along the rows instead: a 2 um strap over every rail of the band, of the
# rail's net and 1.78 um from the next, joined by a TopVia2 array to each TopMetal2 strap of its net
# that it crosses. It conducts five times as well as a Metal5 tie of that width, and carries the
# sideways current in place of the rows. The via stacks at the feed and lane strap positions join
# it to its rail.
# The straps run the whole length of every rail, not only across the hub. Where they stopped at the
# hub's ends, the rows that run on past a master pair (its strip, and the rows between the pair and
# the lanes) drew their cells' current along the rails from the straps' ends: up to 69.6% of the
# derated limit where the hub's straps began, and 124.3% above the east pair once the strips had
# straps of their own (run grid-r5, grids A and B). The Metal5 ties that joined the rows outside
# the hub before are left out, since these straps do their work. The upright TopMetal1 straps and their TopVia2
# arrays are cut out of the band wherever a rail runs, and keep their parts over the master SRAMs,
# which join the SRAMs' own grid. Hardly any signal took TopMetal1 in the band (136 um of 20,197 um
# over the port groups' span in release 1.3). taps.tcl builds the straps once the grid is built.
set ::band_box [list $band_low $band_high]
set ::rail_strap_width 2.0

# Rail ties at the port groups
# The rows next to each lane's port group hold the buffers and diodes of the lane inputs, whose
# broadcast changes on every beat, packed at the pins' 0.96 um pitch. With a via stack every
# 15.5 um of each net there, the rails between two stacks carried that block's current at up to
# 78.5% of the derated limit, on a cell pin, and the worst row moved with the placement (run
# grid-r5, grids D and E). taps.tcl adds a stack halfway between each two stacks of a rail over
# the port groups' span, on the ten rails nearest each lane edge.
set ::tie_span [list $ports_low $ports_high]
set ::tie_rails 10

# The grid generator lays straps along a layer's preferred direction, and TopMetal2 prefers
# horizontal, so the layer is turned upright while the grid is defined and built. The flow builds
# it right after this script, and taps.tcl turns the layer back.
set top_layer [$tech findLayer TopMetal2]
$top_layer setDirection VERTICAL

# Core grid
# TopMetal2 straps lie over the lane straps and the gap straps, and TopMetal1 straps run under them
# through the band, where the rails join them by via stacks. Those straps are 4 um wide, because
# the generator finds no via stack from the rails to a TopMetal1 strap of 8 um or more. taps.tcl
# keeps their parts over the master SRAMs and in the margins, and the straps along the rails take
# the rest.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
foreach strap $lane_straps {
    lassign $strap net x1 x2 overhang
    set center [expr {($x1 + $x2) / 2 - [um [$core xMin]]}]
    add_pdn_stripe -grid top -layer TopMetal1 -width $band_strap_width -offset $center \
        -pitch [um [$core dx]] -number_of_straps 1 -nets $net
    add_pdn_stripe -grid top -layer TopMetal2 -width [expr {$x2 - $x1 + 2 * $overhang}] -offset $center \
        -pitch [um [$core dx]] -number_of_straps 1 -nets $net
}
foreach feed $feeds {
    lassign $feed net centre
    add_pdn_stripe -grid top -layer TopMetal1 -width $feed_width -offset [expr {$centre - [um [$core xMin]]}] \
        -pitch [um [$core dx]] -number_of_straps 1 -nets $net
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Lanes
# Each lane strap is joined to the TopMetal2 strap above it along its whole length.
define_pdn_grid -name lanes -macro -cells rgc_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Master SRAMs
# Metal5 straps cross the macros' upright Metal4 supply pins: VSS and VDD over the lower 47 um,
# where VDD! lies, and one more VDD just above 53.41 um for VDDARRAY!. They stay next to the pin
# edge, so the far side of each macro keeps its Metal5 for the signals between the port columns
# and the hub. Flipped macros take the same straps measured from their top edge.
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_height [um [[[ord::get_db] findMaster $sram] getHeight]]
set sram_straps {{VSS 10.0} {VDD 30.0} {VDD 56.0}}
set sram_strap_width 4.0
foreach {name orients flipped} {sram_pins_down {R0 MY} 0 sram_pins_up {MX R180} 1} {
    define_pdn_grid -name $name -macro -cells $sram -orient $orients -grid_over_boundary
    foreach strap $sram_straps {
        lassign $strap net offset
        if {$flipped} {
            set offset [expr {$sram_height - $offset - $sram_strap_width}]
        }
        add_pdn_stripe -grid $name -layer Metal5 -width $sram_strap_width -offset $offset \
            -pitch $sram_height -number_of_straps 1 -nets $net
    }
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

# Buses and taps
# Each margin holds two buses, TopMetal1 and TopMetal2 stacked: the outer one along the die edge and
# the inner one next to the lanes. A strap of the outer net crosses the inner bus through a gap in its
# TopMetal2, and a tap of the inner net crosses the outer bus the same way, while the TopMetal1 below
# runs on. A crossing strap that would meet a crossing tap stops at the core edge and is fed from the
# other margin and through the lanes.
set bus_width 16.0
set bus_space 5.0
set edge_space 1.0
set tap_width 12.0
set tap_pair 40.0
set die_width [um [$die dx]]
set die_height [um [$die dy]]
# Tap points are rounded to 0.01 um, which keeps their edges on the manufacturing grid.
set north_taps [lmap sixths {1 3 5} { expr {round($sixths * $die_width * 100 / 6) / 100.0} }]
set south_taps [lmap quarters {1 3} { expr {round($quarters * $die_width * 100 / 4) / 100.0} }]

proc tap_spans {centers net} {
    upvar tap_pair tap_pair tap_width tap_width
    set shift [expr {$net eq "VDD" ? -$tap_pair / 2 : $tap_pair / 2}]
    return [lmap center $centers { list [expr {$center + $shift - $tap_width / 2}] [expr {$center + $shift + $tap_width / 2}] }]
}

proc strap_spans {straps net} {
    set spans {}
    foreach strap $straps {
        lassign $strap strap_net x1 x2 overhang
        if {$strap_net eq $net} {
            lappend spans [list [expr {$x1 - $overhang}] [expr {$x2 + $overhang}]]
        }
    }
    return $spans
}

# The spans of first that come within space of a span of second.
proc clashing {first second space} {
    set found {}
    foreach a $first {
        foreach b $second {
            if {[lindex $a 0] < [lindex $b 1] + $space && [lindex $b 0] < [lindex $a 1] + $space} {
                lappend found $a
                break
            }
        }
    }
    return $found
}

# Cuts the gaps out of the span x1..x2 and returns what is left.
proc span_minus {x1 x2 gaps space} {
    set pieces {}
    set start $x1
    foreach gap [lsort -real -index 0 $gaps] {
        lassign $gap g1 g2
        set g1 [expr {$g1 - $space}]
        set g2 [expr {$g2 + $space}]
        if {$g2 <= $start || $g1 >= $x2} continue
        if {$g1 > $start} {
            lappend pieces [list $start $g1]
        }
        set start [expr {max($start, $g2)}]
    }
    if {$start < $x2} {
        lappend pieces [list $start $x2]
    }
    return $pieces
}

proc add_rect {net layer x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set db_net [$block findNet $net]
    set wires [$db_net getSWires]
    if {[llength $wires]} {
        set wire [lindex $wires 0]
    } else {
        set wire [odb::dbSWire_create $db_net ROUTED]
    }
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    odb::dbSBox_create $wire $tech_layer [dbu [expr {min($x1, $x2)}]] [dbu [expr {min($y1, $y2)}]] \
        [dbu [expr {max($x1, $x2)}]] [dbu [expr {max($y1, $y2)}]] STRIPE
}

foreach {margin centers} [list south $south_taps north $north_taps] {
    # edge is the die edge of this margin, and inward points towards the core
    if {$margin eq "south"} {
        set edge 0.0
        set inward 1.0
        set core_edge [um [$core yMin]]
    } else {
        set edge $die_height
        set inward -1.0
        set core_edge [um [$core yMax]]
    }
    # The inner bus's TopMetal2 is cut at every strap of the outer net, so each net is the inner one
    # in one margin: VSS in the south, VDD in the north.
    set inner [expr {$margin eq "south" ? "VSS" : "VDD"}]
    set outer [expr {$inner eq "VDD" ? "VSS" : "VDD"}]
    set blocked [clashing [strap_spans $lane_straps $outer] [tap_spans $centers $inner] $bus_space]
    set outer_near [expr {$edge + $inward * $edge_space}]
    set outer_far [expr {$outer_near + $inward * $bus_width}]
    set inner_near [expr {$outer_far + $inward * $bus_space}]
    set inner_far [expr {$inner_near + $inward * $bus_width}]
    puts "Power grid: $margin margin, $outer bus at [format %.2f $outer_near] to [format %.2f $outer_far] um,\
        $inner bus at [format %.2f $inner_near] to [format %.2f $inner_far] um"

    # Buses
    add_rect $outer TopMetal1 0 $outer_near $die_width $outer_far
    add_rect $inner TopMetal1 0 $inner_near $die_width $inner_far
    foreach piece [span_minus 0 $die_width [tap_spans $centers $inner] $bus_space] {
        add_rect $outer TopMetal2 [lindex $piece 0] $outer_near [lindex $piece 1] $outer_far
    }
    set crossing [lmap span [strap_spans $lane_straps $outer] { if {$span in $blocked} continue; set span }]
    foreach piece [span_minus 0 $die_width $crossing $bus_space] {
        # a sliver between two crossings takes no via
        if {[lindex $piece 1] - [lindex $piece 0] < 10.0} continue
        add_rect $inner TopMetal2 [lindex $piece 0] $inner_near [lindex $piece 1] $inner_far
    }

    # Strap ends
    # They reach 20 um past the core edge, over the generator's straps, which it trims back to their
    # last via.
    set strap_end [expr {$core_edge + $inward * 20.0}]
    foreach span [strap_spans $lane_straps $inner] {
        add_rect $inner TopMetal2 [lindex $span 0] $inner_near [lindex $span 1] $strap_end
    }
    foreach span [strap_spans $lane_straps $outer] {
        if {$span in $blocked} {
            puts "Power grid: $margin margin, $outer strap at [format %.2f [lindex $span 0]] um stops at the core edge beside a $inner tap"
            continue
        }
        add_rect $outer TopMetal2 [lindex $span 0] $outer_near [lindex $span 1] $strap_end
    }

    # Taps
    foreach net [list $inner $outer] {
        set reach [expr {$net eq $inner ? $inner_far : $outer_far}]
        foreach span [tap_spans $centers $net] {
            add_rect $net TopMetal2 [lindex $span 0] $edge [lindex $span 1] $reach
        }
    }
}

# The margins' stacked buses are joined by TopVia2 wherever both layers of a net overlap.
define_pdn_grid -name margins -existing
add_pdn_connect -grid margins -layers {TopMetal1 TopMetal2}

