# Scan chains stitched by location
# Without SCAN_DOMAINS every scan flop joins SCAN_CHAINS chains. With it, each clock port named
# there takes its own chains, and a flop belongs to the port that its clock comes from, through
# buffers and clock gates. A domain's flops are cut into slices of equal count from west to east.
# Each chain runs north through the west half of its slice and back south through the east half,
# row band by row band, so that both of its ends lie near the ports on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]
set band [expr {round($::env(SCAN_BAND_UM) * $dbu)}]

# The clock port behind a clock pin, found by walking back through the cells that drive it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set hops 0} {$hops < 64} {incr hops} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inputs {}
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "scan stitch: no way back through [$driver getName] to a clock port"
        }
    }
    error "scan stitch: clock of [[$iterm getInst] getName] is over 64 cells deep"
}

# Domains and their chains
if {[info exists ::env(SCAN_DOMAINS)] && $::env(SCAN_DOMAINS) ne ""} {
    set domains [dict create {*}$::env(SCAN_DOMAINS)]
} else {
    set chains {}
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        lappend chains $chain
    }
    set domains [dict create * $chains]
}

set flops [dict create]
set scan_count 0
foreach domain [dict keys $domains] {
    dict set flops $domain {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[dict exists $domains *]} {
        set domain *
    } else {
        set domain [clock_port [$inst findITerm CLK]]
        if {![dict exists $domains $domain]} {
            error "scan stitch: [$inst getName] is clocked from '$domain', which has no chain"
        }
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y [list $inst]]
    incr scan_count
}

# Synchronizers
# A synchronizer's first stage goes right before the flop that it feeds, so that in shift mode too
# it feeds that flop and nothing else, and no chain ends on it.
set first_stages {}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    set first_stages $::env(SCAN_SYNC_FIRST)
}
dict for {domain items} $flops {
    set partner [dict create]
    foreach item $items {
        set inst [lindex $item 2 0]
        set name [$inst getName]
        set first 0
        foreach pattern $first_stages {
            if {[string match $pattern $name]} {
                set first 1
            }
        }
        if {!$first} {
            continue
        }
        set next {}
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_masters} {
                    lappend next [$load getInst]
                }
            }
        }
        if {[llength $next] != 1} {
            error "scan stitch: synchronizer stage $name feeds [llength $next] flops, not one"
        }
        dict set partner [lindex $next 0] $inst
    }
    set paired {}
    foreach item $items {
        lassign $item x y insts
        set inst [lindex $insts 0]
        if {[lsearch -exact [dict values $partner] $inst] >= 0} {
            continue
        }
        if {[dict exists $partner $inst]} {
            set insts [list [dict get $partner $inst] $inst]
        }
        lappend paired [list $x $y $insts]
    }
    dict set flops $domain $paired
}

# Items of one half slice, snaking along row bands, north or south.
proc snake {items band north} {
    set keyed {}
    foreach item $items {
        lassign $item x y insts
        set row [expr {$y / $band}]
        lappend keyed [list [expr {$north ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $insts]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $entry 2]
    }
    return $order
}

# Net on an instance pin, made if the pin has none.
proc pin_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Net on a port, made if the port has none.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# An output port moves to the chain's last net. The buffers and tie cell that held it constant go,
# as far back as they drive nothing else.
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
    }
    $bterm connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        set iterms [$old getITerms]
        set source "NULL"
        if {[llength $iterms] == 1} {
            set inst [[lindex $iterms 0] getInst]
            set inputs {}
            set outputs 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                } elseif {[$iterm isOutputSignal]} {
                    incr outputs
                }
            }
            if {![[lindex $iterms 0] isOutputSignal] || $outputs != 1 || [llength $inputs] > 1} {
                break
            }
            if {[llength $inputs] == 1} {
                set source [[lindex $inputs 0] getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
        set old $source
    }
}

set lengths {}
set stitched 0
dict for {domain chains} $domains {
    set items [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $domain]]]
    set count 0
    foreach item $items {
        incr count [llength [lindex $item 2]]
    }
    if {$count < [llength $chains]} {
        error "scan stitch: $count flops in domain $domain for [llength $chains] chains"
    }

    # Slices of equal flop count; a synchronizer pair stays in one slice.
    set slices [lrepeat [llength $chains] {}]
    set position 0
    set slice 0
    foreach item $items {
        while {$slice < [llength $chains] - 1 && $position >= ($slice + 1) * $count / [llength $chains]} {
            incr slice
        }
        lset slices $slice [concat [lindex $slices $slice] [list $item]]
        incr position [llength [lindex $item 2]]
    }

    foreach chain $chains slice_items $slices {
        set middle [expr {[llength $slice_items] / 2}]
        set order [concat \
            [snake [lrange $slice_items 0 [expr {$middle - 1}]] $band 1] \
            [snake [lrange $slice_items $middle end] $band 0]]

        set net [port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [pin_net $block [$inst findITerm Q]]
        }
        drive_port $block "$::env(SCAN_OUT_PORT)\[$chain\]" $net
        lappend lengths "$chain [llength $order]"
        incr stitched [llength $order]
    }
}

if {$stitched != $scan_count} {
    error "scan stitch: $stitched of $scan_count scan flops stitched"
}
puts "scan stitch: [llength $lengths] chains, [join [lmap entry $lengths {format {chain %d %d flops} {*}$entry}] {, }]"
