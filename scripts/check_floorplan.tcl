# Lane floorplan and scan targets against the placed design and the flow settings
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

# Utilization at the start
# Cells after the scan swap, plus the SRAMs, over the core that the settings give.
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [setting CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - 52.0) > 1.0} {
    fault [format "utilization at the start is %.1f%%, the target is 52%%" $utilization]
} else {
    pass [format "utilization at the start %.1f%%" $utilization]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# Placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
    expr {$value / double($::dbu)}
}

if {[list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] != [lmap v [setting DIE_AREA] {expr {double($v)}}]} {
    fault "die area differs from DIE_AREA"
}

# SRAMs: two rows of two along the north edge, pins facing south, a gap of 80 um or more in the near row
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting LANE_SRAM]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 4} {
    fault "[llength $srams] SRAMs placed, 4 expected"
}
foreach inst $srams {
    set box [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend pin_y [[$iterm getBBox] yMin]
        }
    }
    set lowest [tcl::mathfunc::min {*}$pin_y]
    set highest [tcl::mathfunc::max {*}$pin_y]
    if {$highest - [$box yMin] > 0.05 * ([$box yMax] - [$box yMin])} {
        fault "[$inst getName] ([$inst getOrient]) has pins away from its south edge"
    } else {
        pass "[$inst getName] faces south ([$inst getOrient])"
    }
}
if {[llength $srams] == 4} {
    set rows [lsort -integer -unique [lmap inst $srams {[$inst getBBox] yMin}]]
    set top [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMax}]]
    if {[llength $rows] != 2 || [um [expr {$core_y1 * $dbu - $top}]] > 10.0} {
        fault "SRAMs do not stand in two rows along the north edge"
    } else {
        set near_row [lmap inst $srams {expr {[[$inst getBBox] yMin] == [lindex $rows 0] ? $inst : [continue]}}]
        set near_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $near_row]
        set west [lindex $near_row 0]
        set east [lindex $near_row end]
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        set strip [um [expr {[lindex $rows 1] - [[$west getBBox] yMax]}]]
        if {$gap < 80.0} {
            fault [format "gap between the near-row SRAMs is %.1f um, 80 um or more expected" $gap]
        } else {
            pass [format "two SRAM rows, strip %.1f um, near-row gap %.1f um" $strip $gap]
        }
    }
}

# Keep-outs: the settings' halo, at least 10 um, and no cell inside it
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
if {$halo_x < 10.0 || $halo_y < 10.0} {
    fault "macro halo $halo_x x $halo_y um is under 10 um"
}
set intruders 0
foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x * $dbu}]
    set y0 [expr {[$box yMin] - $halo_y * $dbu}]
    set x1 [expr {[$box xMax] + $halo_x * $dbu}]
    set y1 [expr {[$box yMax] + $halo_y * $dbu}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set b [$cell getBBox]
        if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
            incr intruders
        }
    }
}
if {$intruders > 0} {
    fault "$intruders cells inside SRAM halos"
} else {
    pass "no cell inside the $halo_x um SRAM halos"
}

# Ports: south edge, within 450 um of the south-east corner
set strays {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin] || [um [expr {[$die xMax] - [$box xMin]}]] > 450.0} {
        lappend strays [$bterm getName]
    }
}
if {[llength $strays] > 0} {
    fault "[llength $strays] ports off the south edge's corner group, first [lindex $strays 0]"
} else {
    pass "ports on the south edge within 450 um of the south-east corner"
}

# Routing layers: Metal1 to TopMetal1, supply pins on TopMetal1
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal1]
if {[setting MAX_ROUTING_LAYER] ne "TopMetal1" || [setting MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
    fault "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], Metal1 to TopMetal1 expected"
}
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend high [$bterm getName]
            }
            if {[$bterm getSigType] in {POWER GROUND} && $layer ne $top_layer} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend high [$net getName]
            }
        }
    }
}
if {[llength $high] > 0} {
    fault "shapes off Metal1 to TopMetal1 or supply pins off TopMetal1: [lsort -unique $high]"
} else {
    pass "layers within Metal1 to TopMetal1, supply pins on TopMetal1"
}

# Scan chains
# Each chain is traced from its scan input through the SCD pins to its scan output, across the
# buffers that placement adds.
set scan_masters [lmap {plain scan} [setting SCAN_FLOP_MAP] {set scan}]
set plain_masters [lmap {plain scan} [setting SCAN_FLOP_MAP] {set plain}]
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        dict set flops [$inst getName] 0
    } elseif {$master in $plain_masters} {
        fault "flop [$inst getName] was not swapped"
    }
}

# Input pins that a net reaches, through buffers.
proc loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match *_buf_* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The net that drives a port, before any buffer.
proc source_net {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match *_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set lengths {}
set chains [setting SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "[setting SCAN_IN_PORT]\[$chain\]"]
    set out_port [$block findBTerm "[setting SCAN_OUT_PORT]\[$chain\]"]
    if {$port eq "NULL" || $out_port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "chain $chain has no scan ports"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
        set next "NULL"
        foreach load [loads $net] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                set inst [$load getInst]
                if {[dict get $flops [$inst getName]]} {
                    fault "flop [$inst getName] is in a chain twice"
                    break
                }
                dict set flops [$inst getName] 1
                incr length
                set last [$inst getName]
                set next [[$inst findITerm Q] getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    if {$net ne [source_net $out_port]} {
        fault "chain $chain does not end on [$out_port getName]"
    }
    if {[dict exists $settings SCAN_END_AVOID] && [string match [dict get $settings SCAN_END_AVOID] $last]} {
        fault "chain $chain ends on synchronizer stage $last"
    }
    lappend lengths $length
}
set missed [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
if {$missed > 0} {
    fault "$missed scan flops are in no chain"
}
if {[llength $lengths] != 2} {
    fault "[llength $lengths] chains, 2 expected"
} elseif {[tcl::mathfunc::min {*}$lengths] == 0 || [tcl::mathfunc::max {*}$lengths] > 1.10 * [tcl::mathfunc::min {*}$lengths]} {
    fault "chains of [join $lengths {, }] flops are not balanced within 10%"
} else {
    pass "chains of [join $lengths {, }] flops"
}

# Scan enable reaches every flop through buffers only
set reached 0
set enable [$block findBTerm [setting SCAN_ENABLE_PORT]]
set enable_loads [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? {} : [loads [$enable getNet]]}]
foreach load $enable_loads {
    if {[[$load getMTerm] getName] eq "SCE"
        && [[[$load getInst] getMaster] getName] in $scan_masters} {
        incr reached
    }
}
if {$reached != [dict size $flops]} {
    fault "scan enable reaches $reached of [dict size $flops] scan flops"
} else {
    pass "scan enable reaches all $reached scan flops"
}

if {[llength $faults] > 0} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: pass"
