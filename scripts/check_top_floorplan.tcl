# Top floorplan targets against the placed design and the flow settings
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}

# Flow settings
set settings {}
set text [read [open $::env(FLOW_SETTINGS)]]
foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        fault "setting $name is missing"
        return ""
    }
    dict get $::settings $name
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The band between the lane rows, {low high} in um, from the lanes' edges.
proc band {} {
    set block [ord::get_db_block]
    set middle [expr {[[$block getDieArea] yMax] / 2}]
    set low 0
    set high [um [[$block getDieArea] yMax]]
    foreach inst [instances_of rgc_lane] {
        set box [$inst getBBox]
        if {[$box yMax] <= $middle} {
            set low [expr {max($low, [um [$box yMax]])}]
        } elseif {[$box yMin] >= $middle} {
            set high [expr {min($high, [um [$box yMin]])}]
        }
    }
    list $low $high
}

# Utilization at the start
# The band is the top's own partition: its cells after the scan swap, plus the master SRAMs, over
# the band's area.
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [band] band_low band_high
set band_area [expr {[um [[$block getDieArea] dx]] * ($band_high - $band_low)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rgc_lane" || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {100.0 * $cell_area / $band_area}]
if {abs($utilization - 52.0) > 1.0} {
    fault [format "band utilization at the start is %.1f%%, the target is 52%%" $utilization]
} else {
    pass [format "band utilization at the start %.1f%%" $utilization]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# Placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {[list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] != [lmap v [setting DIE_AREA] {expr {double($v)}}]} {
    fault "die area differs from DIE_AREA"
} else {
    pass [format "die %.2f x %.2f um" $die_width $die_height]
}
lassign [band] band_low band_high

# Lanes: lane 0 unflipped in the north-west, the others mirrored so that each port group lies on
# the edge that faces the band, within 450 um of the die's vertical centre line
set expected {u_lane0 {R0 west north} u_lane1 {MY east north} u_lane2 {MX west south} u_lane3 {R180 east south}}
set lanes [instances_of rgc_lane]
if {[llength $lanes] != 4} {
    fault "[llength $lanes] lanes placed, 4 expected"
}
foreach inst $lanes {
    set name [$inst getName]
    if {![dict exists $expected $name]} {
        fault "lane $name is not one of u_lane0 to u_lane3"
        continue
    }
    lassign [dict get $expected $name] orient side row
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= [$die xMax] / 2}]
    set north [expr {[$box yMin] >= [$die yMax] / 2}]
    if {[$inst getOrient] ne $orient} {
        fault "$name is [$inst getOrient], $orient expected"
    } elseif {$west != ($side eq "west") || $north != ($row eq "north")} {
        fault "$name is not in the $row-$side quarter"
    } else {
        pass "$name $orient in the $row-$side quarter"
    }
    set edge [expr {$north ? [$box yMin] : [$box yMax]}]
    set strays 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set on_edge [expr {[$pin yMin] <= $edge && [$pin yMax] >= $edge}]
        set off_centre [expr {abs(([$pin xMin] + [$pin xMax]) / 2.0 - [$die xMax] / 2.0)}]
        if {!$on_edge || [um $off_centre] > 450.0} {
            incr strays
        }
    }
    if {$strays > 0} {
        fault "$name has $strays ports off its band edge or over 450 um from the die centre"
    } else {
        pass "$name ports face the band within 450 um of the die centre"
    }
}

# Margins and channels: 40 um at the west, north, south and east die edges, and at most 40 um
# between neighbouring lanes
if {[llength $lanes] == 4} {
    set boxes [lmap inst $lanes {$inst getBBox}]
    set margins [list \
        west [um [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]] \
        east [um [expr {[$die xMax] - [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]}]] \
        south [um [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]] \
        north [um [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]}]]]
    foreach {side margin} $margins {
        if {abs($margin - 40.0) > 0.01} {
            fault [format "%s margin %.2f um, 40 um expected" $side $margin]
        } else {
            pass [format "%s margin %.2f um" $side $margin]
        }
    }
    foreach {a b} {0 1 2 3} {
        set gap [um [expr {[[lindex $boxes $b] xMin] - [[lindex $boxes $a] xMax]}]]
        if {$gap < 0 || $gap > 40.0 + 0.001} {
            fault [format "channel between u_lane%d and u_lane%d is %.2f um, 0 to 40 um expected" $a $b $gap]
        } else {
            pass [format "channel between u_lane%d and u_lane%d %.2f um" $a $b $gap]
        }
    }
    pass [format "band %.2f to %.2f um, %.2f um high" $band_low $band_high [expr {$band_high - $band_low}]]
}

# Master SRAMs: two stacked pairs either side of the hub, each pair's pins facing the strip
# between them, and none behind a lane's port group
set srams [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $srams] != 4} {
    fault "[llength $srams] master SRAMs placed, 4 expected"
}
set pairs {}
foreach inst $srams {
    dict lappend pairs [[$inst getBBox] xMin] $inst
}
dict for {x pair} $pairs {
    if {[llength $pair] != 2} {
        fault "master SRAMs at x [um $x] are not a stacked pair"
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair] lower upper
    set strip [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    foreach inst [list $lower $upper] facing [list up down] {
        set box [$inst getBBox]
        set edge [expr {$facing eq "up" ? [$box yMax] : [$box yMin]}]
        set away 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {abs(([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2 - $edge) > 0.05 * [$box dy]} {
                incr away
            }
        }
        if {$away > 0} {
            fault "[$inst getName] ([$inst getOrient]) has $away pins away from the strip"
        } else {
            pass "[$inst getName] ([$inst getOrient]) faces $facing onto the strip"
        }
    }
    if {$strip < 140.0 || $strip > 160.0} {
        fault [format "strip of the pair at x %.2f um is %.2f um, 140 to 160 um expected" [um $x] $strip]
    } else {
        pass [format "strip of the pair at x %.2f um %.2f um" [um $x] $strip]
    }
}
set port_span [list [expr {[$die xMax] / 2.0 - 450 * $dbu}] [expr {[$die xMax] / 2.0 + 450 * $dbu}]]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $port_span 0] && [$box xMin] < [lindex $port_span 1]} {
        fault "[$inst getName] lies behind a lane port group"
    }
}

# Keep-outs: every cell in the band, and none in the slivers between a master SRAM and a lane
set outside 0
set slivers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[um [$box yMin]] < $band_low || [um [$box yMax]] > $band_high} {
        incr outside
        continue
    }
    foreach sram $srams {
        set macro [$sram getBBox]
        if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] &&
            ([$box yMax] <= [$macro yMin] && [um [$box yMin]] >= $band_low && [um [$macro yMin]] - $band_low < 20.0 ||
             [$box yMin] >= [$macro yMax] && [um [$box yMax]] <= $band_high && $band_high - [um [$macro yMax]] < 20.0)} {
            incr slivers
        }
    }
}
if {$outside > 0} {
    fault "$outside cells outside the band"
} else {
    pass "all cells in the band"
}
if {$slivers > 0} {
    fault "$slivers cells between a master SRAM and a lane"
} else {
    pass "no cell between a master SRAM and a lane"
}

# Pins: samples on the band's west edge, residuals on its east edge, clk in the west margin of the
# south edge, register and test ports on the south edge within 450 um of the south-west corner
proc side {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set strays 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set in_band [expr {$y >= $band_low && $y <= $band_high}]
    if {[string match ds_* $name] || [string match us_* $name]} {
        set good [expr {[side $bterm] eq "west" && $in_band}]
        set want "the west edge of the band"
    } elseif {[string match res_* $name]} {
        set good [expr {[side $bterm] eq "east" && $in_band}]
        set want "the east edge of the band"
    } elseif {$name eq "clk"} {
        set good [expr {[side $bterm] eq "south" && $x <= 40.0}]
        set want "the south edge in the west margin"
    } else {
        set good [expr {[side $bterm] eq "south" && $x <= 450.0}]
        set want "the south edge near the south-west corner"
    }
    if {!$good} {
        incr strays
        fault [format "%s is on the %s edge at %.2f %.2f um, %s expected" $name [side $bterm] $x $y $want]
    }
}
if {$strays == 0} {
    pass "signal pins on their edges"
}

# Supply taps: five a rail on TopMetal2, three on the north edge at 1/6, 1/2 and 5/6 of the width
# and two on the south edge at 1/4 and 3/4, VDD 20 um west and VSS 20 um east of each point, each
# at least 10 um wide
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal2]
foreach net {VDD VSS} shift {-20.0 20.0} {
    set bterm [$block findBTerm $net]
    set found {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $top_layer} {
                    fault "$net pin on [[$box getTechLayer] getName], TopMetal2 expected"
                    continue
                }
                set edge [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "")}]
                if {$edge eq ""} {
                    continue
                }
                lappend found [list $edge [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box dx]]]
            }
        }
    }
    set wanted [concat \
        [lmap share {0.1666667 0.5 0.8333333} {list north [expr {$share * $die_width + $shift}]}] \
        [lmap share {0.25 0.75} {list south [expr {$share * $die_width + $shift}]}]]
    set missing 0
    foreach want $wanted {
        lassign $want edge x
        set hit 0
        foreach tap $found {
            if {[lindex $tap 0] eq $edge && abs([lindex $tap 1] - $x) < 1.0 && [lindex $tap 2] >= 10.0} {
                set hit 1
            }
        }
        if {!$hit} {
            incr missing
            fault [format "%s has no tap of 10 um or more on the %s edge at %.2f um" $net $edge $x]
        }
    }
    if {$missing == 0 && [llength $found] == 5} {
        pass "$net taps: [join [lmap tap $found {format {%s %.2f (%.0f um)} {*}$tap}] {, }]"
    } elseif {[llength $found] != 5} {
        fault "$net has [llength $found] taps on the die edge, 5 expected"
    }
}

# Routing layers: from Metal1 or Metal2 up to TopMetal1 or TopMetal2, the top's highest
if {[setting MAX_ROUTING_LAYER] ni {TopMetal1 TopMetal2} || [setting MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
    fault "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], up to TopMetal1 or TopMetal2 expected"
} else {
    pass "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}

if {[llength $faults] > 0} {
    puts "check_top_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_top_floorplan: pass"
